# =============================================================================
# clock_tree.tcl    Clock trunks, H-tree taps and leaf trees
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_spacing 560.0
set ::macro_boxes   {}
set ::tree_count    0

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

proc add_buffer {name x y input} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set width  [$::trunk_master getWidth]
    set height [$::trunk_master getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    incr ::tree_count
    return $output
}

# A straight run of buffers from one point to another, at most the trunk
# spacing apart, ending with a buffer at the far point. A short branch of the
# H-tree may have none and stays a wire of its parent.
proc buffer_run {prefix input from to {least 1}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max($least, int(ceil($length / $::trunk_spacing)))}]
    if {$least == 0 && $length < $::trunk_spacing / 2} {
        set count 0
    }
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set net [add_buffer "${prefix}_$step" $x $y $net]
    }
    return $net
}

# Taps are split in two by x, then by y, down to single taps.
proc build_branches {prefix input from taps level} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] region x y
        return [list $region [buffer_run "${prefix}_$region" $input $from [list $x $y]]]
    }
    set axis [expr {$level % 2 == 0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $taps]
    set half [expr {[llength $sorted] / 2}]
    set found {}
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {a b} {
        set xs {}
        set ys {}
        foreach tap $group {
            lappend xs [lindex $tap 1]
            lappend ys [lindex $tap 2]
        }
        set point [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
        if {[llength $group] > 1} {
            set net [buffer_run "${prefix}_$side" $input $from $point 0]
        } else {
            set net $input
            set point $from
        }
        lappend found {*}[build_branches "${prefix}_$side" $net $point $group [expr {$level + 1}]]
    }
    return $found
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The macros' clock pins leave the tree here and join the register leaves of
# their capture flops after it is built, so the tree builder makes no
# separate macro tree for them.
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
# Clock gates beside their registers
# -----------------------------------------------------------------------------

# The placer leaves some gates near their enable logic, up to a millimetre
# from the registers they clock. Each gate moves to the median of its sinks,
# so that its own tree stays short, and legalization settles it.
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [free_point [expr {[median $xs] / double($dbu)}] [expr {[median $ys] / double($dbu)}]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# -----------------------------------------------------------------------------
# Sinks by region
# -----------------------------------------------------------------------------

set gated_nets [dict create]
foreach clock {clk_core clk_fab} {
    set sinks($clock) [dict create]
    foreach iterm [[$block findNet $clock] getITerms] {
        set inst [$iterm getInst]
        set region [expr {$clock eq "clk_fab" ? "registers" : [region_of [$inst getName]]}]
        dict lappend sinks($clock) $region $iterm
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            dict lappend gated_nets $region [[$gated getNet] getName]
        }
    }
}

# Each tap stands at the median of its sinks
proc tap_point {iterms} {
    set xs {}
    set ys {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    return [free_point [median $xs] [median $ys]]
}

proc pin_point {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Core clock trunk and H-tree
# -----------------------------------------------------------------------------

# The trunk starts with a buffer at the southwest pin, so the port drives no
# long wire, and runs to the core centre, where the H-tree branches to one tap
# per region and per bank channel.
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set entry [add_buffer clk_core_entry {*}[pin_point clk_core] [$block findNet clk_core]]
set trunk [buffer_run clk_core_trunk $entry [pin_point clk_core] $centre]

set taps {}
dict for {region iterms} $sinks(clk_core) {
    lappend taps [list $region {*}[tap_point $iterms]]
}
set tap_nets(clk_core) [build_branches clk_core_tree $trunk $centre $taps 0]

# -----------------------------------------------------------------------------
# Fabric clock from the north edge
# -----------------------------------------------------------------------------

set entry [add_buffer clk_fab_entry {*}[pin_point clk_fab] [$block findNet clk_fab]]
set tap_nets(clk_fab) [list registers [buffer_run clk_fab_trunk $entry [pin_point clk_fab] \
    [tap_point [dict get $sinks(clk_fab) registers]]]]
puts "Clock trunk and H-tree buffers: $::tree_count"

# -----------------------------------------------------------------------------
# Sinks onto their taps
# -----------------------------------------------------------------------------

set tap_list {}
foreach clock {clk_core clk_fab} {
    dict for {region net} $tap_nets($clock) {
        set tap $net
        $tap rename "${clock}_tap_$region"
        foreach iterm [dict get $sinks($clock) $region] {
            $iterm disconnect
            $iterm connect $tap
        }
        lappend tap_list [$tap getName]
        if {[dict exists $gated_nets $region]} {
            lappend tap_list {*}[dict get $gated_nets $region]
        }
        puts [format "Tap %-32s %5d sinks" [$tap getName] [llength [dict get $sinks($clock) $region]]]
    }
}
set tap_list [lsort -unique $tap_list]

# -----------------------------------------------------------------------------
# Leaf trees below the taps
# -----------------------------------------------------------------------------

# Every tap gets leaves of at most 6 sinks, the scheduler and register
# block's figure. Two tree builder calls with 6 and 8 in one session stop the
# second (CTS-0065, then a crash in its sink setup once the first call's
# settings are cleared), so the other regions take 6 too. Dummy loads would
# take the leaf slots that the ECO needs, so none are used. Net names go as
# one plain string, since the tool splits it at blanks and would keep the
# braces that Tcl puts around names with brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 -clk_nets [join $tap_list " "]]
