# =============================================================================
# meco_release.tcl    Held wires released around router markers
# =============================================================================

# Run between two routing passes on the patched database. meco_route.tcl
# lists, for each router marker beside a held wire that also runs on Via3 or
# above, the net and the marker's box. Such a net cannot be routed whole,
# since its upper layers are frozen; its pieces on Metal1, Via1 and Metal2
# near the marker go instead, with the branches that this leaves dangling
# below Via3, and the net becomes a branch net: the next pass routes only
# between the remaining groups of its wire and the pins that they no longer
# reach. A Metal2 segment that runs through the marker's box is cut short
# rather than taken whole. A net is left as it is where a group would be
# left with no segment to join, or with none within MECO_RELEASE_REACH_UM of
# the marker.

read_db $::env(RESULTS_DIR)/5_meco_patched.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set meco_dir [file dirname [file normalize [info script]]]
source $meco_dir/meco_procs.tcl
source $meco_dir/meco_trim.tcl

# Patches of the patched database's wires, as the routing pass read them
source $::env(OBJECTS_DIR)/meco_patches.tcl

set pass  $::env(MECO_ROUTE_PASS)
set reach [expr {$::env(MECO_RELEASE_REACH_UM) * $dbu}]

# Requests, and the whole releases that the pass made beside them
set requests [dict create]
set whole -1
set handle [open $::env(OBJECTS_DIR)/meco_release.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^# whole (\d+)} $line -> count]} {
        set whole $count
        continue
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name type x1 y1 x2 y2
    dict lappend requests $name [list $type [list $x1 $y1 $x2 $y2]]
}
close $handle
if {$whole < 0} {
    utl::error FLW 985 "meco_release.txt has no count of whole releases"
}

# Current mode of each routed net; the last line of a net counts
set modes [dict create]
set handle [open $::env(OBJECTS_DIR)/meco_route_modes.txt]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line mode name
    dict set modes $name $mode
}
close $handle

set report [open $::env(REPORTS_DIR)/meco_released.rpt a]
set nets_file  [open $::env(OBJECTS_DIR)/meco_route_nets.txt a]
set modes_file [open $::env(OBJECTS_DIR)/meco_route_modes.txt a]
set released 0
dict for {name entries} $requests {
    set net [find_net $name]
    if {$net eq "NULL"} {
        utl::error FLW 986 "Net $name of a release request is not in the patched database"
    }
    set name [$net getName]
    set mode [expr {[dict exists $modes $name] ? [dict get $modes $name] : "held"}]
    set boxes [lmap entry $entries {lindex $entry 1}]
    set types [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set note ""
    if {$mode eq "whole"} {
        set note "routed whole already"
    } elseif {[$net getWire] eq "NULL"} {
        set note "no wire"
    } else {
        set layers [net_layers $net]
        set trial [trim_wire $net $boxes 1 0 1]
        set markers [lmap box $boxes {list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
                                           [expr {([lindex $box 1] + [lindex $box 3]) / 2}]}]
        set points [branch_points $trial $markers]
        if {[dict get $trial taken] == 0} {
            set note "nothing to cut"
        } else {
            foreach group [dict get $trial groups] {
                if {![llength [lindex $group 0]]} continue
                set anchor [group_anchor $trial $group $markers]
                if {[lindex $anchor 0] ne "segment"} {
                    set note "a group would have no segment to join"
                    break
                }
                if {[lindex $anchor 2] > $reach} {
                    set note [format "an anchor %.1f um away" [expr {[lindex $anchor 2] / double($dbu)}]]
                    break
                }
            }
        }
    }
    if {$note ne ""} {
        puts $report [format "pass %d  %-50s %-6s %-30s not released: %s" $pass $name local [join $types ,] $note]
        continue
    }
    set trim [trim_wire $net $boxes 1 1 1]
    set keep_pins {}
    set anchors {}
    foreach group [dict get $trim groups] {
        if {![llength [lindex $group 0]]} {
            foreach p [lindex $group 1] {
                set iterm [lindex [dict get $trim pins] $p 2]
                if {$iterm ne ""} {
                    lappend keep_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
            }
            continue
        }
        lappend anchors [lindex [group_anchor $trim $group $points] 1]
    }
    puts $nets_file [list $name branch $keep_pins $anchors]
    puts $modes_file "branch $name"
    puts $report [format "pass %d  %-50s %-6s %-30s %s; %d pieces off, %d groups" $pass $name local [join $types ,] \
        [join $layers " "] [dict get $trim taken] [llength [dict get $trim groups]]]
    incr released
}
close $nets_file
close $modes_file
close $report
puts "Held wires released around markers: $released of [dict size $requests]; released whole by the pass: $whole"

write_db  $::env(RESULTS_DIR)/5_meco_patched.odb
write_def $::env(RESULTS_DIR)/5_meco_patched.def

if {$released == 0 && $whole == 0} {
    utl::error FLW 987 "No held wire beside the markers could be released"
}
