# =============================================================================
# meco_route.tcl    Changed nets routed with every other net held
# =============================================================================

# A scratch session from the patched DEF. Every net outside the change is
# made special, with its wires as special wires, so that the router keeps
# them and routes only the changed nets. Reading the database instead of
# the DEF crashes here.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_meco_patched.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# -----------------------------------------------------------------------------
# Wires as special wires
# -----------------------------------------------------------------------------

set patches [dict create]
proc meco_patch {name layer x1 y1 x2 y2} {
    dict lappend ::patches $name [list $layer $x1 $y1 $x2 $y2]
}
source $::env(OBJECTS_DIR)/meco_patches.tcl

set boxes 0
set held_layers [dict create]
proc hold_wire {net {owner ""} {skip {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set layers [dict create]
    set swire [odb::dbSWire_create [expr {$owner eq "" ? $net : $owner}] ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set points 0
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            incr points
            if {$points >= 2} {
                set shape [$wire getShape [$decoder getJunctionId]]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {![dict exists $skip $box]} {
                    odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
                    dict set layers [[$shape getTechLayer] getName] 1
                    incr ::boxes
                } else {
                    # The ends of an anchor segment stay held, or the router
                    # would see only the pin in its middle and could run
                    # another net over them
                    lassign $box x1 y1 x2 y2
                    lassign [dict get $skip $box] u1 v1 u2 v2
                    foreach end [list [list $x1 $y1 $u1 $y2] [list $u2 $y1 $x2 $y2] \
                                     [list $x1 $y1 $x2 $v1] [list $x1 $v2 $x2 $y2]] {
                        lassign $end a1 b1 a2 b2
                        if {$a2 > $a1 && $b2 > $b1} {
                            odb::dbSBox_create $swire [$shape getTechLayer] $a1 $b1 $a2 $b2 NONE
                            incr ::boxes
                        }
                    }
                }
            }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            odb::dbSBox_create $swire [$decoder getTechVia] {*}$point NONE
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
            incr ::boxes
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            odb::dbSBox_create $swire [$decoder getVia] {*}$point NONE
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
            incr ::boxes
        }
    }
    dict set ::held_layers [$net getName] [lsort [dict keys $layers]]
    if {[dict exists $::patches [$net getName]]} {
        foreach patch [dict get $::patches [$net getName]] {
            lassign $patch layer_name x1 y1 x2 y2
            odb::dbSBox_create $swire [$::tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
            incr ::boxes
        }
    }
    odb::dbWire_destroy $wire
}

# -----------------------------------------------------------------------------
# Nets of the change
# -----------------------------------------------------------------------------

# A whole net loses its wire and is routed again. A branch net's wire is
# held on a special net of its own, but for segments of each group that
# become the pins of one terminal of the net; the router then draws only the
# branches between those terminals and the net's new pins.
set changed [dict create]
set branch_count 0
set route_lines [dict create]
set handle [open $::env(OBJECTS_DIR)/meco_route_nets.txt]
while {[gets $handle line] >= 0} {
    dict set route_lines [lindex $line 0] $line
}
close $handle

# A net listed again by an earlier pass is routed whole
set modes [dict create]
foreach line [dict values $route_lines] {
    lassign $line name mode pins anchors
    set net [find_net $name]
    if {$net eq "NULL"} {
        utl::error FLW 980 "Changed net $name is not in the DEF"
    }
    dict set modes [$net getName] $mode
    dict set changed [$net getName] $net
    if {$mode eq "whole"} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    set shadow [odb::dbNet_create $block "[$net getName]_meco_held"]
    $shadow setSpecial
    set skip [dict create]
    foreach terminal $anchors {
        foreach anchor $terminal {
            dict set skip [lindex $anchor 2] [lindex $anchor 1]
        }
    }
    hold_wire $net $shadow $skip
    set keep [dict create]
    foreach pin $pins {
        dict set keep [lindex $pin 0]/[lindex $pin 1] 1
    }
    foreach iterm [$net getITerms] {
        if {![dict exists $keep [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    # The anchors of one group of the held wire are the shapes of one pin
    # (the router takes a single pin on a terminal)
    set number 0
    foreach terminal $anchors {
        set bterm [odb::dbBTerm_create $net "[$net getName]_meco_anchor_[incr number]"]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach anchor $terminal {
            lassign $anchor layer_name box
            odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
        }
        $bpin setPlacementStatus FIRM
    }
    incr branch_count
}

set top_layer $::env(MECO_TOP_LAYER)
puts "Changed nets: [dict size $changed], $branch_count of them as branches, routed on Metal1 to $top_layer"

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} continue
    hold_wire $net
    $net setSpecial
    incr held
}
puts "Held nets: $held, special boxes: $boxes"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Antenna guards
# -----------------------------------------------------------------------------

# A gate that broke the antenna rule in an earlier attempt (meco_antenna.tcl)
# gets a ring of Metal2 blockage around a window over its pin. Its net is
# routed whole, so the router reaches the pin through the window and must
# leave it on Metal3; the gate's own Metal2 is then a few square microns.
set guards 0
if {[file exists $::env(OBJECTS_DIR)/meco_antenna_pins.txt]} {
    set window [expr {int($::env(MECO_ANTENNA_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
    set ring   [expr {int($::env(MECO_ANTENNA_RING_UM) * [$block getDbUnitsPerMicron])}]
    set metal2 [$tech findLayer Metal2]
    set handle [open $::env(OBJECTS_DIR)/meco_antenna_pins.txt]
    while {[gets $handle line] >= 0} {
        lassign $line name pin x1 y1 x2 y2
        set u1 [expr {$x1 - $window}]
        set v1 [expr {$y1 - $window}]
        set u2 [expr {$x2 + $window}]
        set v2 [expr {$y2 + $window}]
        foreach box [list [list [expr {$u1 - $ring}] [expr {$v1 - $ring}] $u1 [expr {$v2 + $ring}]] \
                          [list $u2 [expr {$v1 - $ring}] [expr {$u2 + $ring}] [expr {$v2 + $ring}]] \
                          [list $u1 [expr {$v1 - $ring}] $u2 $v1] \
                          [list $u1 $v2 $u2 [expr {$v2 + $ring}]]] {
            odb::dbObstruction_create $block $metal2 {*}$box
        }
        if {![dict exists $changed [[find_net $name] getName]] || [dict get $modes [[find_net $name] getName]] ne "whole"} {
            utl::error FLW 989 "Antenna gate $pin: its net $name is not routed whole"
        }
        puts "Antenna guard: Metal2 ring around $pin on $name"
        incr guards
    }
    close $handle
}

set_routing_layers -signal Metal1-$top_layer
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_meco_route_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(MECO_ROUTE_ITERATIONS) -verbose 1

set unrouted {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    utl::error FLW 981 "Changed nets left without a wire: $unrouted"
}
# Markers between a branch net and its own held wire on a metal layer are no
# fault, since both are one net once spliced. Beside any other marker, a
# held net whose wire lies on Metal1 to Metal3 only is released whole, and
# the next pass routes it again. A held wire that also runs on Via3 or above
# is released only around the marker: meco_release.tcl cuts its pieces on
# Metal1 to Metal2 there, with the branches left dangling below Via3, and the
# next pass routes the net's branches between what remains and its pins. A
# marker with nothing to release stops the stage.
set release_margin [expr {int($::env(MECO_RELEASE_UM) * [$block getDbUnitsPerMicron])}]
set faults 0
set own 0
set release [dict create]
set local [dict create]
proc upper_layers {layers} {
    return [llength [lsearch -all -inline -not -regexp $layers {^(Metal[123]|Via[12])$}]]
}
proc release_local {net type box} {
    lassign $box x1 y1 x2 y2
    set m $::release_margin
    dict lappend ::local [$net getName] [list $type [expr {$x1 - $m}] [expr {$y1 - $m}] [expr {$x2 + $m}] [expr {$y2 + $m}]]
}
set handle [open $::env(REPORTS_DIR)/5_meco_route_drc.rpt]
set text [read $handle]
close $handle
set dbu [$block getDbUnitsPerMicron]
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)}
set markers [regexp -all -inline $pattern $text]
if {[llength $markers] / 8 != [regexp -all {violation type:} $text]} {
    utl::error FLW 984 "Not every marker of 5_meco_route_drc.rpt could be read"
}
foreach {all type sources bx1 by1 bx2 by2 marker_layer} $markers {
    set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}]
    set names [regexp -all -inline {net:(\S+)} $sources]
    set nets [lmap {all name} $names {set name}]
    if {[llength $nets] == 2 && ([lindex $nets 0] eq "[lindex $nets 1]_meco_held" || [lindex $nets 1] eq "[lindex $nets 0]_meco_held")} {
        set net [find_net [lindex [lsort $nets] 0]]
        set layers [expr {$net ne "NULL" && [dict exists $held_layers [$net getName]] ?
                          [dict get $held_layers [$net getName]] : {Metal4}}]
        if {[upper_layers $layers]} {
            # A short on a metal layer joins the branch to its own wire. Any
            # other such marker can still leave two overlapping cuts or a
            # notch in the one net (run msign-2325: a Via1 cut short and
            # V1.a), so the held wire is released around it.
            if {($type eq "Short" && [string match Metal* $marker_layer]) || $net eq "NULL"} {
                incr own
                continue
            }
            incr faults
            release_local $net "$type on own held wire" $box
            continue
        }
        # A branch net on Metal1 to Metal3 is routed whole in the next pass
        incr faults
        dict set release [$net getName] [list "$type on own held wire" $layers]
        continue
    }
    incr faults
    foreach name $nets {
        if {[string match *_meco_held $name]} {
            set name [string range $name 0 end-10]
        }
        set net [find_net $name]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {CLOCK POWER GROUND} || [string match clknet* [$net getName]]} continue
        set layers [expr {[dict exists $held_layers [$net getName]] ? [dict get $held_layers [$net getName]] : {}}]
        if {![llength $layers]} continue
        if {[dict exists $changed [$net getName]]} {
            # A changed net has a held wire only as a branch net
            if {[dict get $modes [$net getName]] ne "branch"} continue
        }
        if {[upper_layers $layers]} {
            release_local $net $type $box
        } else {
            dict set release [$net getName] [list $type $layers]
        }
    }
}
puts "Router markers: $faults, and $own shorts between branch nets and their own held wires"
write_db $::env(RESULTS_DIR)/5_meco_routed.odb
if {$faults && [dict size $release] + [dict size $local] && $::env(MECO_ROUTE_PASS) < $::env(MECO_ROUTE_PASSES)} {
    set nets_file  [open $::env(OBJECTS_DIR)/meco_route_nets.txt a]
    set modes_file [open $::env(OBJECTS_DIR)/meco_route_modes.txt a]
    set report     [open $::env(REPORTS_DIR)/meco_released.rpt a]
    dict for {name entry} $release {
        puts $nets_file [list $name whole {} {}]
        puts $modes_file "whole $name"
        puts $report [format "pass %d  %-50s %-6s %-30s %s" $::env(MECO_ROUTE_PASS) $name whole [lindex $entry 0] [lindex $entry 1]]
    }
    close $nets_file
    close $modes_file
    close $report
    # Requests for meco_release.tcl: net, reason and box (database units)
    set requests [open $::env(OBJECTS_DIR)/meco_release.txt w]
    puts $requests "# Written by meco/meco_route.tcl, pass $::env(MECO_ROUTE_PASS): held wires to release around markers"
    puts $requests "# whole [dict size $release]"
    dict for {name entries} $local {
        if {[dict exists $release $name]} continue
        foreach entry $entries {
            puts $requests [list $name {*}$entry]
        }
    }
    close $requests
    set again [open $::env(OBJECTS_DIR)/meco_route_again w]
    close $again
    utl::error FLW 983 "The router left $faults markers; [dict size $release] held nets beside them are released\
 whole and [dict size $local] around the markers for the next pass"
}
if {$faults} {
    utl::error FLW 982 "The router left $faults markers, listed in 5_meco_route_drc.rpt"
}
