# =============================================================================
# eco_apply.tcl    Functional ECO on the routed base database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]

# -----------------------------------------------------------------------------
# Slew check of a routed copy
# -----------------------------------------------------------------------------

# The stage runs this file again in a session of its own on a copy of the
# routed database, because extract_parasitics drops the router's patches from
# the database it reads. Each corner reads the extraction at the sign-off's
# capacitance scale, and every SRAM input over its limit is listed.
if {[info exists ::env(ECO_SLEW_ODB)]} {
    load_design [file tail $::env(ECO_SLEW_ODB)] 5_eco_base.sdc
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(ECO_SLEW_ODB)].spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        set scale  [dict get $::layer_rc_scale $corner]
        set copy   [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $copy w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                puts $target "*C_UNIT [expr {[lindex $line 1] * $scale}] [lindex $line 2]"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $copy
    }

    set file [file rootname $spef]_slew.rpt
    report_check_types -max_slew -violators -digits 4 > $file
    set handle [open $file]
    set over [dict create]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
            continue
        }
        # Macro bus pins are written plain, register names escaped
        set pins [get_pins -quiet $name]
        if {$pins eq ""} {
            set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        # Ports are no SRAM inputs. Any other name that cannot be found could
        # be one, so it stops the stage.
        if {$pins eq ""} {
            if {[get_ports -quiet $name] ne ""} {
                continue
            }
            error "ECO slew check: no pin $name in the database"
        }
        set iterm [sta::sta_to_db_pin $pins]
        if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" || ![$iterm isInputSignal]} {
            continue
        }
        set net [[$iterm getNet] getName]
        puts [format "SRAM slew  %-44s %.4f ns (at most %.4f) on %s" $name $slew $limit $net]
        dict set over $net 1
    }
    close $handle
    set handle [open $::env(ECO_SLEW_NETS) w]
    puts $handle [dict keys $over]
    close $handle
    exit
}

load_design 5_eco_base.odb 5_eco_base.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set fanout_limit 8
set report_file  $::env(REPORTS_DIR)/eco.rpt
set report       [open $report_file w]

proc say {text} {
    puts $text
    puts $::report $text
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Names in the plan are escaped as the database holds them; port bits are not
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\[ [ \\] ]} $name]]
    }
    return $net
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        incr count
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point of an existing net: its driver, or its first port
proc net_point {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        return [centre [$iterm getInst]]
    }
    return {}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set flops        {}
set cells        {}
set rewires      {}
set replacements {}

proc eco_flop {name master clock pins outputs} {
    lappend ::flops [dict create name $name master $master clock $clock pins $pins outputs $outputs]
}

proc eco_cell {name master pins output net} {
    lappend ::cells [dict create name $name master $master pins $pins outputs [list $output $net]]
}

proc eco_rewire {register pin reference} {
    lappend ::rewires [dict create kind pin register $register pin $pin reference $reference]
}

set equal [dict create]
proc eco_equal {index names} {
    dict set ::equal $index $names
}

proc eco_replace {net reference} {
    lappend ::replacements [dict create net $net reference $reference]
}

proc eco_rewire_port {port reference} {
    lappend ::rewires [dict create kind port port $port reference $reference]
}

source $::env(ECO_PLAN)
say "ECO plan: [llength $flops] new flops, [llength $cells] cone cells, [llength $replacements] replaced nets,\
 [llength $rewires] endpoints with copied cones"

set before [snapshot]
set base_antenna_nets [check_antennas]
say "Antenna nets of the base: $base_antenna_nets"

# Fillers go, so that the new cells find room, and come back at the end
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Cells and their new nets
# -----------------------------------------------------------------------------

set new_insts [dict create]
set new_nets  [dict create]
set touched   [dict create]

foreach item [concat $flops $cells] {
    set name   [dict get $item name]
    set master [$db findMaster [dict get $item master]]
    if {$master eq "NULL"} {
        utl::error FLW 940 "No master [dict get $item master] for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 941 "Cell $name exists already"
    }
    dict set new_insts $name [dict replace $item inst $inst]
    foreach {pin planned} [dict get $item outputs] {
        set net_name $planned
        set net [find_net $net_name]
        if {$net ne "NULL" && [net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
            # A register that the base flow removed left its output net
        } else {
            if {$net ne "NULL"} {
                set net_name "${net_name}_eco"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        dict set new_nets $planned [list $net $name]
        dict set touched [$net getName] $net
    }
}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        utl::error FLW 942 "Plan names net $name, which no new cell drives"
    }
    return [lindex [dict get $::new_nets $name] 0]
}

# -----------------------------------------------------------------------------
# Places of the new cells
# -----------------------------------------------------------------------------

# Each new cell goes to the mean of what it connects: the drivers of the
# existing nets it reads, the registers and ports it feeds, and the other new
# cells. A few rounds of averaging settle a chain of new cells between them.
set anchors   [dict create]
set neighbors [dict create]
dict for {name item} $new_insts {
    dict set anchors $name {}
    dict set neighbors $name {}
}

# Existing nets of one signal, with their points
set equal_nets [dict create]
proc equal_nets {index} {
    if {![dict exists $::equal_nets $index]} {
        set found {}
        foreach name [dict get $::equal $index] {
            set net [find_net $name]
            if {$net eq "NULL"} continue
            set point [net_point $net]
            if {$point ne ""} {
                lappend found [list $net $point]
            }
        }
        dict set ::equal_nets $index $found
    }
    return [dict get $::equal_nets $index]
}

# An input port that the base left unread gets an input buffer of its own,
# as the flow gives every port. It drives the whole way to the register
# block, so it is a strong one.
proc port_buffer {net} {
    set bterm [lindex [$net getBTerms] 0]
    set name "eco_input_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set point [net_point $net]
    dict set ::new_insts $name [dict create inst $buffer pins {} outputs {}]
    dict set ::places $name $point
    dict set ::fixed $name 1
    dict set ::touched [$net getName] $net
    dict set ::touched [$output getName] $output
    say [format "Port   %-44s buffered by %s" [$bterm getName] $name]
    return [list $output $point]
}

# A signal that many nets carry (a reset, a constant) anchors nothing
proc reference_point {reference} {
    set found [equal_nets [lindex $reference 1]]
    if {[llength $found] > 4} {
        return {}
    }
    return [lmap entry $found {lindex $entry 1}]
}

dict for {name item} $new_insts {
    foreach {pin reference} [dict get $item pins] {
        if {[lindex $reference 0] eq "new"} {
            set driver [lindex [dict get $new_nets [lindex $reference 1]] 1]
            dict lappend neighbors $name $driver
            dict lappend neighbors $driver $name
        } else {
            set points [reference_point $reference]
            if {[llength $points]} {
                dict lappend anchors $name [lindex $points 0]
            }
        }
    }
}

# Endpoint of a changed register or port: the input of the buffers that
# serve it alone, so that its hold buffers stay in place
proc endpoint_iterm {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [load_count $net] != 1} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

set endpoints {}
foreach rewire $rewires {
    if {[dict get $rewire kind] eq "pin"} {
        set inst [$block findInst [dict get $rewire register]]
        if {$inst eq "NULL"} {
            utl::error FLW 943 "Register [dict get $rewire register] is not in the database"
        }
        set iterm [endpoint_iterm [$inst findITerm [dict get $rewire pin]]]
        set label "[dict get $rewire register]/[dict get $rewire pin]"
    } else {
        set bterm [$block findBTerm [string map {\\[ [ \\] ]} [dict get $rewire port]]]
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            utl::error FLW 944 "Port [dict get $rewire port] has no output buffer"
        }
        set iterm [endpoint_iterm [[$driver getInst] findITerm A]]
        set label [dict get $rewire port]
    }
    set reference [dict get $rewire reference]
    lappend endpoints [list $iterm $reference $label]
    if {[lindex $reference 0] eq "new"} {
        set driver [lindex [dict get $new_nets [lindex $reference 1]] 1]
        dict lappend anchors $driver [centre [$iterm getInst]]
    }
}

# A replaced net's new driver goes where the old one stood
foreach replacement $replacements {
    set old [find_net [dict get $replacement net]]
    if {$old eq "NULL"} {
        utl::error FLW 951 "Net [dict get $replacement net] is not in the database"
    }
    set reference [dict get $replacement reference]
    if {[lindex $reference 0] eq "new"} {
        set driver [lindex [dict get $new_nets [lindex $reference 1]] 1]
        dict lappend anchors $driver [net_point $old]
    }
}

proc settle {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set moved [dict create]
        dict for {name item} $::new_insts {
            if {[dict exists $::fixed $name]} {
                dict set moved $name [dict get $::places $name]
                continue
            }
            set points [dict get $::anchors $name]
            foreach other [dict get $::neighbors $name] {
                if {[dict exists $::places $other]} {
                    lappend points [dict get $::places $other]
                }
            }
            if {[llength $points]} {
                dict set moved $name [mean $points]
            }
        }
        set ::places $moved
    }
}

# Cells with nothing placed around them take the middle of the others
proc place_rest {} {
    set points [dict values $::places]
    dict for {name item} $::new_insts {
        if {![dict exists $::places $name]} {
            dict set ::places $name [mean $points]
        }
    }
}

set fixed  [dict create]
set places [dict create]
settle 40
place_rest

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![is_tree_cell $inst]}]
}

# Leaves of one root: nets that a tree buffer drives and that clock
# registers, below the port or the clock gate and above no other gate
proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_diode $inst]} continue
            if {[is_tree_cell $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_register $inst]} {
                lappend sinks [centre $inst]
            }
        }
        set driver [net_driver $net]
        if {[llength $sinks] && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
            lappend leaves [list $net [mean $sinks]]
        }
    }
    return $leaves
}

# The clock stage may copy a gate once per register group, as
# <gate>_copy_<n> on the same inputs, so a new flop of that gate may join a
# leaf below any of the copies
proc gate_roots {gate} {
    set roots [list [[$gate findITerm GCLK] getNet]]
    set prefix "[$gate getName]_copy_"
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string equal -length [string length $prefix] $prefix $name]
            && [string is digit -strict [string range $name [string length $prefix] end]]} {
            lappend roots [[$inst findITerm GCLK] getNet]
        }
    }
    return $roots
}

set leaves_of [dict create]
foreach flop $flops {
    set clock [dict get $flop clock]
    if {[dict exists $leaves_of $clock]} continue
    if {[lindex $clock 0] eq "port"} {
        set roots [list [[$block findBTerm [lindex $clock 1]] getNet]]
    } else {
        set gate [$block findInst [lindex $clock 1]]
        if {$gate eq "NULL"} {
            utl::error FLW 945 "Clock gate [lindex $clock 1] is not in the database"
        }
        set roots [gate_roots $gate]
    }
    set leaves {}
    foreach root $roots {
        lappend leaves {*}[clock_leaves $root]
    }
    dict set leaves_of $clock $leaves
}

# A synchronizer's first stage goes straight ahead of its second stage in
# the chain, so the pair joins one leaf, the second stage first
proc follower {flop} {
    set name [dict get $flop name]
    if {![regexp {^(.*)\.stage1\$} $name -> unit]} {
        return ""
    }
    foreach other $::flops {
        if {[string match "${unit}.*" [dict get $other name]] && [dict get $other name] ne $name} {
            return [dict get $other name]
        }
    }
    return ""
}

set ordered {}
foreach flop $flops {
    if {[follower $flop] eq ""} {
        lappend ordered $flop
    }
}
foreach flop $flops {
    if {[follower $flop] ne ""} {
        lappend ordered $flop
    }
}

set leads [dict create]
foreach flop $flops {
    set partner [follower $flop]
    if {$partner ne ""} {
        dict set leads $partner 1
    }
}

set leaf_of [dict create]
set leaf_loads [dict create]
foreach flop $ordered {
    set name [dict get $flop name]
    set clock [dict get $flop clock]
    set partner [follower $flop]
    if {$partner ne ""} {
        set best [dict get $leaf_of $partner]
    } else {
        set point [dict get $places $name]
        set best ""
        set best_distance 1e18
        foreach leaf [dict get $leaves_of $clock] {
            lassign $leaf net sink_point
            set loads [expr {[dict exists $leaf_loads [$net getName]] ? [dict get $leaf_loads [$net getName]] : [load_count $net]}]
            set room [expr {[dict exists $leads $name] ? 2 : 1}]
            if {$loads + $room > $::fanout_limit} continue
            set gap [distance $point $sink_point]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $leaf
            }
        }
        if {$best eq ""} {
            utl::error FLW 946 "No leaf of $clock has a free slot for $name"
        }
    }
    lassign $best net sink_point

    # A synchronizer's second stage takes the slot of its first stage too,
    # so that no later flop fills it
    if {$partner eq ""} {
        set loads [expr {[dict exists $leaf_loads [$net getName]] ? [dict get $leaf_loads [$net getName]] : [load_count $net]}]
        set room [expr {[dict exists $leads $name] ? 2 : 1}]
        if {$loads + $room > $fanout_limit} {
            utl::error FLW 947 "Leaf [$net getName] is full for $name"
        }
        dict set leaf_loads [$net getName] [expr {$loads + $room}]
    }
    dict set leaf_of $name $best
    dict set places $name $sink_point
    dict set fixed $name 1
}
settle 40
place_rest

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# Where every net of a signal is at the fanout limit, a buffer on the nearest
# one takes over its two loads closest to the new cell, and the new cells
# join the buffer's net. The buffer counts as an added cell.
set split_count 0
proc split_net {net point index} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        if {[dict exists $::new_insts [[$iterm getInst] getName]]} continue
        lappend loads [list $iterm [distance $point [centre [$iterm getInst]]]]
    }
    set loads [lsort -integer -index 1 $loads]
    set name "eco_fanout_[incr ::split_count]"
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach entry [lrange $loads 0 1] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
    }
    dict set ::new_insts $name [dict create inst $buffer pins {} outputs {}]
    dict set ::places $name $point
    dict set ::touched [$net getName] $net
    dict set ::touched [$output getName] $output
    dict set ::equal_nets $index [linsert [dict get $::equal_nets $index] 0 [list $output $point]]
    say [format "Fanout %-44s split by %s" [$net getName] $name]
    return $output
}

# An existing signal is taken from the nearest of its equal nets that still
# has room within the fanout limit
set added_loads [dict create]
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst] || [dict exists $::new_insts [$inst getName]]} continue
        lappend points [centre [$iterm getInst]]
    }
    return $points
}

# A gate or buffer of the smallest size
proc weak_driver {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [regexp {^sg13g2_(dlygate|tie)} [$master getName]]} {
        return 0
    }
    return [regexp {_1$} [$master getName]]
}

# The new load joins the net whose nearest pin is closest. A net at the
# fanout limit has no room, nor has a weak gate that already drives four
# loads while other nets carry the signal too, such as the root of a
# buffered reset.
proc pick_net {reference point label} {
    if {[lindex $reference 0] eq "new"} {
        return [new_net [lindex $reference 1]]
    }
    set index [lindex $reference 1]
    set found [equal_nets $index]
    if {[llength $found] == 1} {
        set net [lindex $found 0 0]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
            set found [list [port_buffer $net]]
            dict set ::equal_nets $index $found
        }
    }
    set best ""
    set best_distance 1e18
    set spare ""
    set spare_distance 1e18
    foreach entry $found {
        lassign $entry net net_at
        set gap [distance $point $net_at]
        foreach pin_at [pin_points $net] {
            set gap [expr {min($gap, [distance $point $pin_at])}]
        }
        set loads [load_count $net]
        set room [expr {$loads < $::fanout_limit && !([llength $found] > 1 && $loads >= 4 && [weak_driver $net])}]
        if {$room && $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
        set gap [expr {[weak_driver $net] ? $gap + 1e9 : $gap}]
        if {$gap < $spare_distance} {
            set spare $net
            set spare_distance $gap
        }
    }
    if {$best eq ""} {
        if {$spare eq ""} {
            utl::error FLW 948 "No net found for $label: $reference"
        }
        return [split_net $spare $point [lindex $reference 1]]
    }
    return $best
}

set tapped [dict create]
dict for {name item} $new_insts {
    set inst [dict get $item inst]
    set point [dict get $places $name]
    foreach {pin reference} [dict get $item pins] {
        set net [pick_net $reference $point "$name/$pin"]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
        if {[lindex $reference 0] ne "new"} {
            dict lappend tapped [$net getName] [$inst findITerm $pin]
        }
    }
}

# Changed endpoints move to the new logic. The nets they leave are swept
# below where nothing else reads them.
set released {}
foreach endpoint $endpoints {
    lassign $endpoint iterm reference label
    set old [$iterm getNet]
    set net [pick_net $reference [centre [$iterm getInst]] $label]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        lappend released $old
    }
}

# Replaced nets hand every load to their new driver
foreach replacement $replacements {
    set old [find_net [dict get $replacement net]]
    set net [pick_net [dict get $replacement reference] [net_point $old] [dict get $replacement net]]

    # The new driver takes at least the old driver's size, which repair
    # chose for the wire it drives
    set old_master [[[net_driver $old] getInst] getMaster]
    set new_inst [[net_driver $net] getInst]
    if {[regexp {_(\d+)$} [$old_master getName] -> old_size] &&
        [regexp {^(.*)_(\d+)$} [[$new_inst getMaster] getName] -> family new_size] && $old_size > $new_size} {
        set stronger [$db findMaster "${family}_$old_size"]
        if {$stronger ne "NULL"} {
            $new_inst swapMaster $stronger
        }
    }
    set moved_loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        $iterm disconnect
        $iterm connect $net
        incr moved_loads
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
        incr moved_loads
    }
    dict set touched [$net getName] $net
    dict set touched [$old getName] $old
    lappend released $old
    say [format "Net    %-44s replaced by %s, %d loads" [dict get $replacement net] [$net getName] $moved_loads]
}

# Clock leaves
foreach flop $flops {
    set name [dict get $flop name]
    set inst [dict get [dict get $new_insts $name] inst]
    set net [lindex [dict get $leaf_of $name] 0]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] $net
    say [format "Clock  %-44s leaf %-40s %d loads" $name [$net getName] [load_count $net]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# A new flop goes into a chain of its leaf, ahead of a scan flop there. The
# scan data that reached that flop now reaches the new one, whose output
# shifts on into the old one. The second stage of a synchronizer is never
# split from its first stage.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

foreach flop $ordered {
    set name [dict get $flop name]
    set inst [dict get [dict get $new_insts $name] inst]
    set partner [follower $flop]
    set target ""
    if {$partner ne ""} {
        set target [dict get [dict get $new_insts $partner] inst]
    } else {
        set leaf [lindex [dict get $leaf_of $name] 0]
        set best_distance 1e18
        foreach iterm [$leaf getITerms] {
            set candidate [$iterm getInst]
            if {$candidate eq $inst || [$candidate findITerm SCD] eq "NULL"} continue
            set source [scan_source [$candidate findITerm SCD]]
            if {$source ne "" && [regexp {\.stage1\$} [$source getName]]} continue
            set gap [distance [dict get $places $name] [centre $candidate]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set target $candidate
            }
        }
    }
    if {$target eq ""} {
        utl::error FLW 950 "No scan flop on the leaf of $name to chain ahead of"
    }
    set scan_in [[$target findITerm SCD] getNet]
    [$target findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$target findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set touched [$scan_in getName] $scan_in
    say [format "Scan   %-44s ahead of %s" $name [$target getName]]
}

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

# Logic, buffers and ties whose outputs no longer reach anything go, with the
# diodes on their nets, back to the registers and ports
set removed {}
set queue $released
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}]} continue
    if {[load_count $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} continue

    # Spares read only tie nets and drive nothing, and they stay for the
    # metal-only revision
    if {[string match spare_* [$inst getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [is_diode $load]} {
            lappend removed [list [$load getName] [[$load getMaster] getName]]
            odb::dbInst_destroy $load
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend queue $input
    }
}
say "Sweep: [llength $removed] cells removed"

# -----------------------------------------------------------------------------
# Legalisation of the new cells alone
# -----------------------------------------------------------------------------

dict for {name item} $new_insts {
    set inst [dict get $item inst]
    lassign [dict get $places $name] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Timing repair of the new logic
# -----------------------------------------------------------------------------

# The sign-off extraction scales capacitance by corner and keeps resistance,
# so the estimates here are scaled alike. Without it the flow read +0.100 ns
# where the sign-off read -0.369 ns on the base.
# The estimator reports SI units per metre, and set_layer_rc takes the
# user units per micron.
proc per_micron {kind value} {
    return [expr {[sta::${kind}_sta_ui $value] / [sta::distance_sta_ui 1.0]}]
}

set capacitance_scale {slow 1.12 fast 0.88}
foreach {corner scale} $capacitance_scale {
    set scene [sta::find_scene $corner]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getRoutingLevel] == 0} continue
        set_layer_rc -corner $corner -layer [$layer getName] \
            -resistance [per_micron resistance [est::layer_resistance $layer $scene]] \
            -capacitance [per_micron capacitance [expr {[est::layer_capacitance $layer $scene] * $scale}]]
    }
    set_wire_rc -corner $corner -signal \
        -resistance [per_micron resistance [est::wire_signal_resistance $scene]] \
        -capacitance [per_micron capacitance [expr {[est::wire_signal_capacitance $scene] * $scale}]]
}

# -----------------------------------------------------------------------------
# New loads on critical base nets
# -----------------------------------------------------------------------------

# A new cell that reads a base net adds its pin and its wire to the base's
# own paths. On the selector's state decode that cost 0.62 ns at sign-off
# (run signoff-1443's base: _099888_ drove 8 fF there, 53 fF after the ECO),
# which repair could not take back, since it keeps the base cells' sizes.
# Where the base loads of such a net have little slack, the new loads get a
# buffer of their own beside the driver.
set isolate_margin 0.3
set isolated 0
estimate_parasitics -placement
dict for {name pins} $tapped {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set worst 1e9
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_diode $inst] || [dict exists $new_insts [$inst getName]]} continue
        set slack [get_property [get_pins [$iterm getName]] slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst >= $isolate_margin} continue
    lassign [centre [$driver getInst]] x y
    set buffer_name "eco_isolate_$isolated"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap iterm $pins {get_pins [$iterm getName]}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [$block findInst $buffer_name]
    dict set new_insts $buffer_name [dict create inst $buffer pins {} outputs {}]
    dict set places $buffer_name [list $x $y]
    dict set touched ${buffer_name}_net [$block findNet ${buffer_name}_net]
    say [format "Isolate %-43s %d new loads behind %s, base loads at %+.3f ns" $name [llength $pins] \
        $buffer_name $worst]
    incr isolated
}
say "New loads isolated on $isolated base nets"

# Only the new cells and the nets whose pins changed may be repaired. Every
# other net is dont_touch, and so is every base cell without a pin on a
# repaired net, since a buffer can only go in front of a free load pin.
set guarded_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend guarded_nets $net
    }
}
set guarded_insts {}
set open_masters [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]] || [$inst isDoNotTouch]} continue
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
            set free 1
        }
    }
    if {$free} {
        dict set open_masters [$inst getName] [$inst getMaster]
    } else {
        $inst setDoNotTouch 1
        lappend guarded_insts $inst
    }
}

# The margins stand for the routing that the placement estimate does not see
set setup_margin 0.2
set hold_margin  0.05
# New loads on weak base gates are left to repair_design, which buffers
# only the nets that break a limit
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes 50 -skip_buffer_removal -skip_pin_swap

# The repair strings buffers one behind another here as in the base flow:
# 20 sg13g2_buf_1 (2.2 ns) ahead of a base gate on the selector's path in run
# signoff-2021. The chains it added are taken out and the repair runs again.
source [file join [file dirname $eco_script] .. flow rebuffer_chains.tcl]
proc eco_chains {} {
    set found {}
    foreach name [chained_rebuffers] {
        if {![dict exists $::before $name]} {
            lappend found $name
        }
    }
    return $found
}
foreach pass {1 2} {
    set chains [eco_chains]
    say "Rebuffer chains, pass $pass: [llength $chains] new buffers driven by another"
    if {![llength $chains]} break
    remove_buffers {*}$chains
    if {$pass == 1} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 50 -skip_buffer_removal -skip_pin_swap
    }
}
repair_timing -hold -hold_margin $hold_margin -max_passes 50 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

foreach inst $guarded_insts {
    $inst setDoNotTouch 0
}
foreach net $guarded_nets {
    $net setDoNotTouch 0
}

# A base cell that repair resized gets its own master back, because it stays
# where it stood between its neighbours
dict for {name master} $open_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        say [format "Resize %-44s %s undone" $name [[$inst getMaster] getName]]
        $inst swapMaster $master
    }
}

# Cells that repair added are legalised like the other new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved
set after [snapshot]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[catch {$net getWire} wire]} continue
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
say "Nets to route again: $rerouted"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The base's own antenna nets stay as they were, so diode rounds stop once
# no more nets break the rule than in the base
set antenna_round 0
while {[check_antennas] > $base_antenna_nets && $antenna_round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
}

# Nets left without wire
# A net that repair made and a later edit of the same session changed again
# can reach incremental global route without guides, and the router then
# leaves it unrouted without a marker (net22370, from rebuffer22371 to two new
# gates, in the ECO of run signoff-2324), and connecting one of its pins again
# did not bring it back. Each such net is made anew under its own name with
# the same pins inside an incremental round, which routes it, and the stage
# stops if any net is still without wire.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getSWires]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}

proc route_unrouted {route_args} {
    set missing [unrouted_nets]
    say "Nets without wire after routing: [llength $missing]"
    if {![llength $missing]} return
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach net $missing {
        set name   [$net getName]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        say "Route again $name"
        foreach term [concat $iterms $bterms] {
            $term disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach term [concat $iterms $bterms] {
            $term connect $net
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    set missing [unrouted_nets]
    if {[llength $missing]} {
        utl::error FLW 954 "[llength $missing] nets without wire after routing: [lmap net $missing {$net getName}]"
    }
}

route_unrouted $route_args

# -----------------------------------------------------------------------------
# Slew at the SRAM inputs
# -----------------------------------------------------------------------------

# A new wire beside a base net to an SRAM input adds coupling that the repair
# above never sees, and the base left some of those nets within a few
# picoseconds of the pin's limit. Each net over the limit on the extracted
# wires gets a buffer at its driver, and both halves are routed again.
proc slew_check {round} {
    set ::env(ECO_SLEW_ODB)  $::env(RESULTS_DIR)/5_eco_slew_$round.odb
    set ::env(ECO_SLEW_NETS) $::env(OBJECTS_DIR)/eco_slew_nets_$round.txt
    file delete $::env(ECO_SLEW_NETS)
    write_db $::env(ECO_SLEW_ODB)
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
    set handle [open $::env(ECO_SLEW_NETS)]
    set nets [string trim [read $handle]]
    close $handle
    set root [file rootname $::env(ECO_SLEW_ODB)]
    file delete $::env(ECO_SLEW_ODB) $root.spef {*}[glob -nocomplain ${root}_*.spef]
    unset ::env(ECO_SLEW_ODB) ::env(ECO_SLEW_NETS)
    return $nets
}

set slew_round 0
set slew_nets [slew_check $slew_round]
while {[llength $slew_nets] && $slew_round < 2} {
    incr slew_round
    set cells_before [snapshot]
    global_route -start_incremental
    foreach name $slew_nets {
        set net [find_net $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 952 "SRAM net $name has no driver"
        }
        lassign [centre [$driver getInst]] x y
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
    }

    # Only the new buffers move in legalisation
    set locked {}
    set buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend buffers $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        say [format "Slew   %-44s buffered by %s" [[[$buffer findITerm X] getNet] getName] [$buffer getName]]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    set antenna_round 0
    while {[check_antennas] > $base_antenna_nets && $antenna_round < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_round
    }
    set slew_nets [slew_check $slew_round]
}
say "SRAM nets over the slew limit: [llength $slew_nets] after $slew_round rounds of buffering"
route_unrouted $route_args

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# -----------------------------------------------------------------------------
# Cells added, moved, resized and removed
# -----------------------------------------------------------------------------

set final [snapshot]
set added {}
set moved {}
set resized {}
set gone {}
dict for {name state} $final {
    if {![dict exists $before $name]} {
        lappend added [list $name [lindex $state 0]]
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend resized [list $name [lindex $old 0] [lindex $state 0]]
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        lappend moved [list $name {*}[lrange $old 1 2] {*}[lrange $state 1 2]]
    }
}
dict for {name state} $before {
    if {![dict exists $final $name]} {
        lappend gone [list $name [lindex $state 0]]
    }
}

set budget 400
set spent [expr {[llength $added] + [llength $moved]}]
say ""
say [format "%-24s %6d" "Cells added"   [llength $added]]
say [format "%-24s %6d" "Cells moved"   [llength $moved]]
say [format "%-24s %6d" "Cells resized" [llength $resized]]
say [format "%-24s %6d" "Cells removed" [llength $gone]]
say [format "%-24s %6d of %d  %s" "Added plus moved" $spent $budget [expr {$spent <= $budget ? "within budget" : "OVER BUDGET"}]]
say [format "%-24s %6d (base %d)" "Antenna nets" $antenna_nets $base_antenna_nets]
say ""
foreach entry $added   { say "added    [join $entry { }]" }
foreach entry $moved   { say "moved    [join $entry { }]" }
foreach entry $resized { say "resized  [join $entry { }]" }
foreach entry $gone    { say "removed  [join $entry { }]" }
close $report
