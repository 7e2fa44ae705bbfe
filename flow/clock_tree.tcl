# =============================================================================
# clock_tree.tcl    Clock trunks, H-tree taps and leaf trees
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_spacing  $::env(CLOCK_TRUNK_SPACING)
set ::branch_spacing $::env(CLOCK_BRANCH_SPACING)
set ::tap_size      $::env(CLOCK_TAP_SIZE)
set ::branch_loads  8
set ::branch_wire   [expr {1.6 * $::branch_spacing}]
set ::tap_sinks     150
set ::leaf_master   [[ord::get_db] findMaster sg13g2_buf_8]
set ::leaf_size     $::env(CTS_CLUSTER_SIZE)
set ::leaf_fanout   8
set ::leaf_count    0
set ::macro_boxes   {}
set ::tree_count    0
set ::core_box      [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                          [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Sinks go to the region of their unit, as the floorplan table assigns them.
# The sequencer and the reset synchronizer sit in the engine band.
proc region_of {name} {
    switch -glob -- $name {
        u_peel_sched.*                           { return scheduler }
        u_tuple_gen.*                            { return scheduler }
        u_ingress.*                              { return ingress }
        u_sym_engine.g_slice*                    {
            regexp {^u_sym_engine\.g_slice\D*(\d+)} $name -> slice
            return "channel$slice"
        }
        u_reg_ahb.*                              { return registers }
        u_cdc.*                                  { return registers }
        default                                  { return engine }
    }
}

# -----------------------------------------------------------------------------
# Placement helpers
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] / double($dbu) - 20}] [expr {[$box yMin] / double($dbu) - 20}] \
                                    [expr {[$box xMax] / double($dbu) + 20}] [expr {[$box yMax] / double($dbu) + 20}]]
    }
}

# A point inside a macro or its halo moves to the nearest free side.
proc free_point {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] [expr {$left - 1}] $y] \
                            [list [expr {$right - $x}] [expr {$right + 1}] $y] \
                            [list [expr {$y - $bottom}] $x [expr {$bottom - 1}]] \
                            [list [expr {$top - $y}] $x [expr {$top + 1}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc bounds {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Box of the middle part of a point set, from quantile low to high on each
# side
proc inner_box {points low high} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set last [expr {[llength $points] - 1}]
    set first [expr {int(round($low * $last))}]
    set final [expr {int(round($high * $last))}]
    return [list [lindex $xs $first] [lindex $ys $first] [lindex $xs $final] [lindex $ys $final]]
}

# The point of a box nearest to another point. A branch point there keeps the
# path from the parent to every sink in the box as short as the Manhattan
# distance.
proc clamp {point box} {
    lassign $point x y
    lassign $box left bottom right top
    return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

proc add_buffer {name x y input {master ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {$master eq ""} {
        set master $::trunk_master
    }
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    set width  [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    dict incr ::loads [$input getName]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    incr ::tree_count
    return $output
}

# A straight run of buffers from one point to another, at most 1.2 times the
# spacing apart, ending with a buffer at the far point. A short run with no
# buffer required stays a wire of its parent.
proc buffer_run {prefix input from to {least 1} {spacing ""}} {
    if {$spacing eq ""} {
        set spacing $::branch_spacing
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max($least, int(ceil($length / $spacing - 0.2)))}]
    if {$least == 0 && $length < $spacing / 2} {
        set count 0
    }
    dict set ::wire [$input getName] [expr {[wire $input] + $length / max($count, 1)}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set net [add_buffer "${prefix}_$step" $x $y $net]
    }
    return $net
}

# -----------------------------------------------------------------------------
# Taps by location
# -----------------------------------------------------------------------------

# Halves at the median of the longer side until each part has at most the
# tap's sink count
proc split_sinks {members} {
    if {[llength $members] <= $::tap_sinks} {
        return [list $members]
    }
    set points [lmap iterm $members {list $iterm {*}[location $iterm]}]
    lassign [bounds [lmap point $points {lrange $point 1 2}]] left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# Sinks are grouped on a grid of the tap size, and dense cells are halved, so
# that the leaves below a tap stay close to it. A group of fewer than 8 sinks
# joins the nearest group within 300 um.
proc tap_groups {iterms} {
    lassign $::core_box left bottom
    set cells [dict create]
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set key [list [expr {int(($x - $left) / $::tap_size)}] [expr {int(($y - $bottom) / $::tap_size)}]]
        dict lappend cells $key $iterm
    }
    set groups {}
    dict for {key cell} $cells {
        foreach members [split_sinks $cell] {
            set points [lmap iterm $members {location $iterm}]
            lappend groups [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]] $members]
        }
    }
    set kept {}
    set small {}
    foreach group $groups {
        if {[llength [lindex $group 2]] < 8 && [llength $groups] > 1} {
            lappend small $group
        } else {
            lappend kept $group
        }
    }
    foreach group $small {
        lassign $group x y members
        set best -1
        set best_distance 300.0
        for {set index 0} {$index < [llength $kept]} {incr index} {
            lassign [lindex $kept $index] kx ky
            set distance [expr {abs($kx - $x) + abs($ky - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} {
            lappend kept $group
        } else {
            lassign [lindex $kept $best] kx ky others
            lset kept $best [list $kx $ky [concat $others $members]]
        }
    }
    return $kept
}

# -----------------------------------------------------------------------------
# Branches to the taps
# -----------------------------------------------------------------------------

proc loads {net} {
    return [expr {[dict exists $::loads [$net getName]] ? [dict get $::loads [$net getName]] : 0}]
}

proc wire {net} {
    return [expr {[dict exists $::wire [$net getName]] ? [dict get $::wire [$net getName]] : 0.0}]
}

# A run that would give its parent's net more loads or wire than a buffer
# drives well starts with a buffer of its own. Reserve counts the loads that
# branches still to come will put on the same net, and a run with no buffer
# of its own brings at least two.
proc branch_run {prefix input from to least reserve} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[loads $input] + $reserve + 2 > $::branch_loads || [wire $input] + $length > $::branch_wire} {
        set least 1
    }
    return [buffer_run $prefix $input $from $to $least]
}

# Ends are {name x y least}: taps, which need a buffer of their own, and gate
# clock pins, which do not. The H-tree is grown in each quadrant around its
# root. A group of ends branches at the corner of its box nearest the root,
# and splits there in two by direction, so that the path to every end is as
# short as the Manhattan distance. Returns name and net of every end.
proc distribute {prefix input from ends {hub ""}} {
    lassign $from x0 y0
    set quadrants [dict create]
    foreach end $ends {
        lassign $end name x y
        dict lappend quadrants [list [expr {$x >= $x0 ? 1 : -1}] [expr {$y >= $y0 ? 1 : -1}]] $end
    }
    set found {}
    set reserve [dict size $quadrants]
    dict for {signs group} $quadrants {
        lassign $signs sx sy
        set side [dict get {{1 1} ne {-1 1} nw {1 -1} se {-1 -1} sw} $signs]
        set net $input
        incr reserve -1
        if {$hub ne ""} {
            set net [add_buffer "${prefix}_${side}_hub" {*}$from $hub]
            set reserve 0
        }
        lappend found {*}[grow "${prefix}_$side" $net $from $group $sx $sy $reserve]
    }
    return $found
}

proc grow {prefix input from ends sx sy reserve} {
    if {[llength $ends] == 1} {
        lassign [lindex $ends 0] name x y least
        set net [branch_run $prefix $input $from [list $x $y] $least $reserve]
        if {$net eq $input} {
            dict incr ::loads [$input getName]
        }
        return [list $name $net]
    }
    set xs [lmap end $ends {lindex $end 1}]
    set ys [lmap end $ends {lindex $end 2}]
    set node [list [expr {$sx > 0 ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}] \
                   [expr {$sy > 0 ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]]
    set net [branch_run $prefix $input $from $node 0 $reserve]
    if {$net ne $input} {
        set reserve 0
    }
    lassign $node x0 y0
    set sorted [lmap entry [lsort -real -index 0 [lmap end $ends {
        list [expr {atan2($sy * ([lindex $end 2] - $y0), $sx * ([lindex $end 1] - $x0))}] $end
    }]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    set found {}
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {a b} extra {1 0} {
        lappend found {*}[grow "${prefix}$side" $net $node $group $sx $sy [expr {$reserve + $extra}]]
    }
    return $found
}

# -----------------------------------------------------------------------------
# Leaves below the taps
# -----------------------------------------------------------------------------

# Items are {kind payload x y}. A set is cut on its longer side, in the
# ratio of the groups that each part needs, until every part fits in one
# group.
proc groups_of {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    lassign [bounds [lmap item $items {lrange $item 2 3}]] left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 2 : 3}]
    set sorted [lsort -real -index $axis $items]
    set parts [expr {int(ceil($count / double($size)))}]
    set cut [expr {int(round($count * ceil($parts / 2.0) / $parts))}]
    return [concat [groups_of [lrange $sorted 0 [expr {$cut - 1}]] $size] [groups_of [lrange $sorted $cut end] $size]]
}

proc centre_of {items} {
    return [list [median [lmap item $items {lindex $item 2}]] [median [lmap item $items {lindex $item 3}]]]
}

proc attach {prefix net item} {
    lassign $item kind payload x y
    if {$kind eq "register"} {
        $payload disconnect
        $payload connect $net
        return
    }
    set master [expr {$kind eq "leaf" ? $::leaf_master : $::trunk_master}]
    set output [add_buffer "${prefix}_[incr ::leaf_count]" $x $y $net $master]
    foreach part $payload {
        attach $prefix $output $part
    }
}

# Registers go in leaves of the cluster size, each on a buffer at its median.
# Up to 8 leaf buffers hang on the tap, else on a middle level of buffers,
# so that no clock net drives more than the kit's fanout limit.
proc build_leaves {prefix net iterms} {
    set items [lmap iterm $iterms {list register $iterm {*}[location $iterm]}]
    set items [lmap group [groups_of $items $::leaf_size] {list leaf $group {*}[centre_of $group]}]
    while {[llength $items] > $::leaf_fanout} {
        set items [lmap group [groups_of $items $::leaf_fanout] {list middle $group {*}[centre_of $group]}]
    }
    foreach item $items {
        attach $prefix $net $item
    }
}

proc pin_point {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The macros' clock pins leave the tree here and join the register leaves of
# their capture flops after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A copy of a clock gate takes every input of the original, its test enable
# too, and clocks the given registers on a net of its own.
proc copy_gate {inst iterms index} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_copy_$index"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $copy setPlacementStatus PLACED
    return $copy
}

# Largest Manhattan distance between two groups {x y members}
proc group_span {groups} {
    set span 0.0
    foreach first $groups {
        foreach second $groups {
            set span [expr {max($span, abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]))}]
        }
    }
    return $span
}

# A core clock gate whose registers fit in one tap moves to their median. A
# gate whose registers spread wider moves to the point of their inner box
# nearest the core centre, so that only a few registers near the centre see
# a gated path that doubles back. Either way a buffer beside the gate drives
# its tree. The fabric clock's gates stay with the tree builder.
#
# A gate whose tap groups lie farther apart than the branch wire limit is
# copied once for each group instead, and each copy stands at its group's
# median with a driver of its own, the largest group keeping the original.
# A single driver would carry the first leg of every group, and such legs
# gave the latest registers of run signoff-1044. The copies hang on the
# taps' H-tree, so that the gates' own H-tree keeps its few long runs. The
# scheduler's gates stay whole, because the ECO revision rewires the enable
# of the front gate alone and a copy would keep the old enable.
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set ::loads [dict create]
set ::wire  [dict create]
set fabric_gates {}
set core_gates {}
set copies 0
set ::copied [dict create]
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$gated getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    set points [lmap iterm $loads {location $iterm}]
    lassign [bounds $points] left bottom right top
    set compact [expr {max($right - $left, $top - $bottom) <= $::tap_size && [llength $loads] <= $::tap_sinks}]
    if {[[[$inst findITerm CLK] getNet] getName] eq "clk_fab"} {
        lappend fabric_gates [[$gated getNet] getName]
        set compact 1
    } elseif {!$compact && [region_of [$inst getName]] ne "scheduler" && [group_span [set groups [tap_groups $loads]]] > $::branch_wire} {
        set groups [lsort -command {apply {{a b} {expr {[llength [lindex $b 2]] - [llength [lindex $a 2]]}}}} $groups]
        set index 0
        foreach group $groups {
            lassign $group x y members
            set gate $inst
            if {$index} {
                set gate [copy_gate $inst $members $index]
                incr copies
            }
            incr index
            lappend core_gates [list $gate $members 1]
            dict set ::copied [$gate getName] 1
            lassign [free_point $x $y] x y
            $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        }
        continue
    } else {
        lappend core_gates [list $inst $loads $compact]
    }
    if {$compact} {
        set point [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
    } else {
        set point [clamp $centre [inner_box $points 0.1 0.9]]
    }
    lassign [free_point {*}$point] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
puts "Clock gate copies: $copies"

# -----------------------------------------------------------------------------
# Sinks by region
# -----------------------------------------------------------------------------

foreach clock {clk_core clk_fab} {
    set sinks($clock) [dict create]
    foreach iterm [[$block findNet $clock] getITerms] {
        set inst [$iterm getInst]
        set region [expr {$clock eq "clk_fab" ? "registers" : [region_of [$inst getName]]}]
        dict lappend sinks($clock) $region $iterm
    }
}

# -----------------------------------------------------------------------------
# Core clock trunk and H-tree
# -----------------------------------------------------------------------------

# The trunk starts with a buffer at the southwest pin, so the port drives no
# long wire, and runs to the core centre. There its last stage is one buffer
# for each quadrant, and the H-tree grows from these to the taps. Every
# region has taps of its own. Clock gates hang on the H-tree beside their
# registers without a tap, which offsets part of their own delay.
set entry [add_buffer clk_core_entry {*}[pin_point clk_core] [$block findNet clk_core]]
set trunk [buffer_run clk_core_trunk $entry [pin_point clk_core] $centre 1 $::trunk_spacing]
set last  [[$trunk getFirstOutput] getInst]
set feed  [[$last findITerm A] getNet]

set ends {}
set members [dict create]
dict for {region iterms} $sinks(clk_core) {
    set registers {}
    foreach iterm $iterms {
        if {[dict exists $::copied [[$iterm getInst] getName]]} {
            set name "copy_[incr ::pin_count]"
            lappend ends [list $name {*}[location $iterm] 0]
            dict set members $name [list $iterm]
        } elseif {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
            set name "pin_[incr ::pin_count]"
            lappend ends [list $name {*}[location $iterm] 0]
            dict set members $name [list $iterm]
        } else {
            lappend registers $iterm
        }
    }
    set index 0
    foreach group [tap_groups $registers] {
        lassign $group x y iterms
        set name "clk_core_tap_${region}_[incr index]"
        lappend ends [list $name $x $y 1]
        dict set members $name $iterms
    }
}
# Gate clock pins get H-tree branches of their own, so that the deep gated
# trees start as early as their place allows. Four hubs for the taps and four
# for the gates load the last trunk stage with the kit's fanout limit of 8.
set pins [lsearch -all -inline -glob -index 0 $ends pin_*]
set taps [concat [lsearch -all -inline -glob -index 0 $ends clk_core_tap_*] \
                 [lsearch -all -inline -glob -index 0 $ends copy_*]]
set tap_nets [concat [distribute clk_core_tree $trunk $centre $taps $feed] \
                     [distribute clk_core_gates $trunk $centre $pins $feed]]
odb::dbInst_destroy $last
odb::dbNet_destroy $trunk

# -----------------------------------------------------------------------------
# Gated trees
# -----------------------------------------------------------------------------

set index 0
foreach entry $core_gates {
    lassign $entry inst loads compact
    incr index
    set gated [[$inst findITerm GCLK] getNet]
    set point [location [$inst findITerm GCLK]]
    set driver [add_buffer "clk_gate_${index}_driver" {*}$point $gated]
    if {$compact} {
        lappend tap_nets "clk_gate_${index}_tap" $driver
        dict set members "clk_gate_${index}_tap" $loads
        continue
    }
    set ends {}
    set part 0
    foreach group [tap_groups $loads] {
        lassign $group x y iterms
        set name "clk_gate_${index}_tap_[incr part]"
        lappend ends [list $name $x $y 1]
        dict set members $name $iterms
    }
    lappend tap_nets {*}[distribute "clk_gate_${index}_tree" $driver $point $ends]
}
puts "Clock trunk and H-tree buffers: $::tree_count"

# -----------------------------------------------------------------------------
# Leaves below the taps
# -----------------------------------------------------------------------------

# Gate clock pins join the H-tree's nets, and every tap gets its leaves
foreach {name net} $tap_nets {
    if {[string match pin_* $name] || [string match copy_* $name]} {
        set iterm [dict get $members $name]
        $iterm disconnect
        $iterm connect $net
        continue
    }
    $net rename $name
    set iterms [dict get $members $name]
    if {[llength $iterms] <= $::leaf_size} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    } else {
        build_leaves "${name}_leaf" $net $iterms
    }
    puts [format "Tap %-32s %5d sinks" $name [llength $iterms]]
}
puts "Clock leaf buffers: $::leaf_count"

# -----------------------------------------------------------------------------
# Fabric clock from the north edge
# -----------------------------------------------------------------------------

# The register block is small, so the tree builder grows the leaves below
# its one tap and below the crossing's gates.
set entry [add_buffer clk_fab_entry {*}[pin_point clk_fab] [$block findNet clk_fab]]
set iterms [dict get $sinks(clk_fab) registers]
set points [lmap iterm $iterms {location $iterm}]
set tap [free_point [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
set net [buffer_run clk_fab_trunk $entry [pin_point clk_fab] $tap 1 $::trunk_spacing]
$net rename clk_fab_tap_registers
foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
}
puts [format "Tap %-32s %5d sinks" clk_fab_tap_registers [llength $iterms]]

# Net names go as one plain string, since the tool splits it at blanks and
# would keep the braces that Tcl puts around names with brackets. Dummy
# loads would take the leaf slots that the ECO needs, so none are used.
set tap_list [lsort -unique [concat clk_fab_tap_registers $fabric_gates]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -tree_buf $::env(CTS_TREE_BUF) \
    -clk_nets [join $tap_list " "]]
