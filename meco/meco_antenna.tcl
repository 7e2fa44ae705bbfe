# =============================================================================
# meco_antenna.tcl    Antenna check of the spliced metal-only database
# =============================================================================

# Run after each splice on 6_1_fill.odb, with the check that the sign-off
# runs (check_antennas). No diode can be added in a metal-only change, so a
# gate over the rule is mended by a change of layer: its net is routed whole
# in the next attempt, and meco_route.tcl rings the gate's pin with a Metal2
# blockage, so that the gate's own Metal2 stays within a small window and the
# net reaches it on Metal3. Such a net must lie on Metal1 to Metal3 only,
# since its wire is drawn anew. Run signoff-0036 had one such gate
# (net12224 at u_cdc.request_delay RESET_B, Metal2 ratio 227 against 200),
# where the router had drawn 200 um of Metal2 between two gates that met
# their driver only on Metal3.
#
# MECO_ANTENNA_ATTEMPT counts from 0; at MECO_ANTENNA_ATTEMPTS a gate over
# the rule stops the stage. Otherwise the gates are listed for the next
# attempt in meco_antenna_pins.txt and meco_antenna_again is written.

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block   [ord::get_db_block]
set attempt $::env(MECO_ANTENNA_ATTEMPT)
set report  $::env(REPORTS_DIR)/meco_antenna_$attempt.rpt

set count [check_antennas -report_file $report]
puts "Metal-only antenna check, attempt $attempt: $count nets over the rule ($report)"

# Gates over the rule: net, pin and violated layers from the report
set gates [dict create]
set handle [open $report]
set net ""
set pin ""
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[string match {*(VIOLATED)*} $line]} {
        if {$net eq "" || $pin eq ""} {
            utl::error FLW 985 "Antenna report $report: a violation without its net or pin"
        }
        dict set gates $pin [list $net [lsort -unique [concat [expr {[dict exists $gates $pin] ? [lindex [dict get $gates $pin] 1] : {}}] $layer]]]
    }
}
close $handle
if {[dict size $gates] == 0 && $count != 0} {
    utl::error FLW 985 "Antenna report $report: $count nets over the rule, but no violated pin could be read"
}
if {[dict size $gates] == 0} {
    puts "Metal-only antenna check: pass"
    exit
}

dict for {pin entry} $gates {
    lassign $entry net layers
    puts "Antenna gate $pin on $net, over the rule on $layers"
}
if {$attempt >= $::env(MECO_ANTENNA_ATTEMPTS)} {
    utl::error FLW 986 "[dict size $gates] gates over the antenna rule after $attempt attempts (see $report)"
}

# Layers of a net's wire
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set pins_file  [open $::env(OBJECTS_DIR)/meco_antenna_pins.txt a]
set nets_file  [open $::env(OBJECTS_DIR)/meco_route_nets.txt a]
set modes_file [open $::env(OBJECTS_DIR)/meco_route_modes.txt a]
set whole [dict create]
dict for {pin entry} $gates {
    lassign $entry name layers
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 987 "Antenna net $name is not in the database"
    }
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 987 "Antenna pin $pin: no such instance"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 987 "Antenna pin $pin: no such pin"
    }
    set used [wire_layers $net]
    set upper [lsearch -all -inline -not -regexp $used {^(Metal[123]|Via[12])$}]
    if {[llength $upper]} {
        utl::error FLW 988 "Antenna net $name also runs on $upper, which a metal-only change keeps, so it cannot be drawn anew"
    }
    set box [$iterm getBBox]
    puts $pins_file [list [$net getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $whole [$net getName]]} {
        puts $nets_file [list [$net getName] whole {} {}]
        puts $modes_file "whole [$net getName]"
        dict set whole [$net getName] 1
    }
}
close $pins_file
close $nets_file
close $modes_file
close [open $::env(OBJECTS_DIR)/meco_antenna_again w]
puts "Metal-only antenna check: [dict size $gates] gates on [dict size $whole] nets go to attempt [expr {$attempt + 1}]"
