# =============================================================================
# meco_nets.tcl    Existing nets that the change touches, with layers
# =============================================================================

# Written from the change search and the start database, before the change
# is mapped onto spares. Where the plan offers several nets of one signal,
# each is listed, since the stage takes the nearest one with room.
read_db $::env(MECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] meco_procs.tcl]

set flops        {}
set rewires      {}
set replacements {}
set equal        [dict create]
set used_sets    [dict create]

proc mark {reference} {
    if {[lindex $reference 0] eq "equal"} {
        dict set ::used_sets [lindex $reference 1] 1
    }
}

proc eco_equal {index names} {
    dict set ::equal $index $names
}

proc eco_flop {name master clock pins outputs} {
    lappend ::flops [list $name $clock]
    foreach {pin reference} $pins {
        mark $reference
    }
}

proc eco_cell {name master pins output net} {
    foreach {pin reference} $pins {
        mark $reference
    }
}

proc eco_replace {net reference} {
    lappend ::replacements $net
}

proc eco_rewire {register pin reference} {
    lappend ::rewires [list pin $register $pin]
}

proc eco_rewire_port {port reference} {
    lappend ::rewires [list port $port]
}

source $::env(MECO_PLAN)

set rows {}
proc row {role net {note ""}} {
    set layers [net_layers $net]
    lappend ::rows [list $role [$net getName] [load_count $net] [expr {[llength $layers] ? [join $layers { }] : "(no wire)"}] $note]
}

# Spare flops and tie nets of the start database
set spare_flops {}
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[^_]+_dff_\d+$} [$inst getName]]} {
        lappend spare_flops $inst
    }
    if {[regexp {^spare_[^_]+_tie(lo|hi)_\d+$} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getNet]
            }
        }
    }
}
# Signals the new logic reads. A signal on many nets (a reset, scan enable,
# a constant) lists only the nets with a pin within 400 um of a spare, since
# the stage takes no net farther away.
set spare_points [lmap inst $spare_flops {centre $inst}]
foreach net $ties {
    lappend spare_points [centre [[net_driver $net] getInst]]
}
proc near_spares {net} {
    foreach iterm [$net getITerms] {
        foreach point $::spare_points {
            if {[distance $point [centre [$iterm getInst]]] < 400 * $::dbu} {
                return 1
            }
        }
    }
    return 0
}

# A signal with no net near a spare is listed as far; the mapping then makes
# it again from the nets that feed it
set far {}
foreach index [lsort -integer [dict keys $used_sets]] {
    set names [dict get $equal $index]
    set near 0
    foreach name $names {
        set net [find_net $name]
        if {$net ne "NULL" && [near_spares $net]} {
            set near 1
        }
    }
    if {!$near && [llength $spare_points]} {
        lappend far $index
    }
    foreach name $names {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        if {[llength $names] > 16 && [llength $spare_points] && ![near_spares $net]} continue
        row "read $index" $net [expr {[llength $names] > 16 ? "[llength $names] nets carry the signal" : ""}]
    }
}

# Endpoints that move to the new logic, and the nets they leave
foreach rewire $rewires {
    if {[lindex $rewire 0] eq "pin"} {
        set inst [$block findInst [lindex $rewire 1]]
        set iterm [endpoint_iterm [$inst findITerm [lindex $rewire 2]]]
        row "endpoint" [$iterm getNet] "[lindex $rewire 1]/[lindex $rewire 2]"
    } else {
        set bterm [$block findBTerm [string map {\\[ [ \\] ]} [lindex $rewire 1]]]
        set driver [net_driver [$bterm getNet]]
        set iterm [endpoint_iterm [[$driver getInst] findITerm A]]
        row "endpoint" [$iterm getNet] [lindex $rewire 1]
    }
}

foreach name $replacements {
    row "replaced" [find_net $name] "every load moves to the new driver"
}

# Clock leaves with a free slot and the fabric chain near the spare flops
set reach [expr {150 * $dbu}]
foreach clock [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
    if {[lindex $clock 0] eq "port"} {
        set root [[$block findBTerm [lindex $clock 1]] getNet]
    } else {
        set root [[[$block findInst [lindex $clock 1]] findITerm GCLK] getNet]
    }
    foreach leaf [clock_leaves $root] {
        if {[load_count $leaf] >= 8} continue
        set near 0
        foreach spare $spare_flops {
            foreach iterm [$leaf getITerms] {
                if {[distance [centre $spare] [centre [$iterm getInst]]] < $reach} {
                    set near 1
                }
            }
        }
        if {$near} {
            row "clock leaf" $leaf "[expr {8 - [load_count $leaf]}] free slots"
        }
    }
}

set handle [open $::env(MECO_CHAINS)]
set chain_flops {}
while {[gets $handle line] >= 0} {
    if {[regexp {^8\s+(\S+)} $line -> name]} {
        lappend chain_flops $name
    }
}
close $handle
foreach name $chain_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 975 "Chain flop $name is not in the database"
    }
    foreach spare $spare_flops {
        if {[distance [centre $spare] [centre $inst]] < $reach} {
            row "scan in" [[$inst findITerm SCD] getNet] $name
            break
        }
    }
}

foreach net $ties {
    row "spare tie" $net
}

set handle [open $::env(MECO_FAR_SETS) w]
puts $handle "# Generated by meco/meco_nets.tcl: signals of the plan with no net within 400 um of a spare"
foreach index $far {
    puts $handle $index
}
close $handle

set handle [open $::env(MECO_NETS_REPORT) w]
puts $handle "# Existing nets that the metal-only change touches, with their layers on [file tail $::env(MECO_START)]"
puts $handle [format "%-12s %-50s %5s  %-36s %s" "# role" net loads layers note]
set upper 0
foreach row $rows {
    lassign $row role name loads layers note
    puts $handle [format "%-12s %-50s %5d  %-36s %s" $role $name $loads $layers $note]
    if {[regexp {Metal4|Metal5|Via3|Via4|TopMetal} $layers]} {
        incr upper
    }
}
puts $handle "# [llength $rows] nets listed, $upper of them on Via3 or above; signals with no net near a spare: [expr {[llength $far] ? [join $far {, }] : {none}}]"
close $handle
puts "meco_nets: [llength $rows] nets listed, $upper of them on Via3 or above, [llength $far] signals far from the spares"
