# =============================================================================
# sram_antenna.tcl    Antenna diodes at the SRAM pins before routing
# =============================================================================

source [file join [file dirname [info script]] eco_room.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The router's antenna check reads only the macro abstract, and a long wire
# into an SRAM pin can break the rule in the GDS while it passes. Every SRAM
# input and every gate that an SRAM output drives therefore gets a diode of
# its own, beside the pin, ahead of global routing.
set offset [expr {round(21.0 * $dbu)}]
set ::diode        [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_taken  [dict create]
set ::diode_count  0

# Diodes that meet at one spot stack outward, row by row
proc place_diode {net x y outward} {
    set width  [$::diode getWidth]
    set height [$::diode getHeight]
    set column [expr {int(floor($x / double($width)))}]
    set row [expr {int(floor($y / double($height)))}]
    while {[dict exists $::diode_taken "$column,$row"]} {
        incr row $outward
    }
    dict set ::diode_taken "$column,$row" 1
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "sram_diode_$::diode_count"]
    $inst setLocation [expr {$column * $width}] [expr {$row * $height}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diode_count
}

# -----------------------------------------------------------------------------
# Diodes at SRAM inputs and at the gates behind SRAM outputs
# -----------------------------------------------------------------------------

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal] || [$sink getInst] eq $macro} continue
                lassign [[$sink getInst] getLocation] x y
                place_diode $net $x $y 1
            }
        } elseif {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] < $middle} {
                place_diode $net $x [expr {[$box yMin] - $offset}] -1
            } else {
                place_diode $net $x [expr {[$box yMax] + $offset}] 1
            }
        }
    }
}
puts "SRAM antenna diodes: $::diode_count"

detailed_placement
check_placement -verbose
global_connect
