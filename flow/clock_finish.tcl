# =============================================================================
# clock_finish.tcl    SRAM clock pins, constraints and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Long clock wires
# -----------------------------------------------------------------------------

# Long clock nets give slow edges at their sinks, so they are cut into
# buffered pieces before the leaves are counted. The limit stays above the
# trunk spacing, so the cut leaves the trunk alone.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LIMIT)

# -----------------------------------------------------------------------------
# Ungated leaves of the core clock
# -----------------------------------------------------------------------------

proc is_tree_cell {master} {
    set name [$master getName]
    return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_inv_*} $name]}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# A leaf is a net of the ungated tree that clocks registers. The SRAM pins
# may join only these, so the macros keep the free-running clock of the RTL.
set leaves [dict create]
set queue [list [$block findNet clk_core]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        set inst [$iterm getInst]
        if {[is_tree_cell [$inst getMaster]]} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[is_register $inst]} {
            incr registers
        }
    }
    if {$registers} {
        dict set leaves [$net getName] $sinks
    }
}
puts "Ungated clk_core leaves: [dict size $leaves]"

# -----------------------------------------------------------------------------
# SRAM clock pins beside their capture flops
# -----------------------------------------------------------------------------

# Registers behind a pin, through buffers and delay cells
proc registers_at {iterm} {
    set found {}
    set frontier [list $iterm]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {$other eq $pin || [$other isOutputSignal] == [$pin isOutputSignal]} continue
                set inst [$other getInst]
                if {[is_register $inst]} {
                    lappend found $inst
                } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
                    lappend next [$inst findITerm [expr {[$pin isOutputSignal] ? "X" : "A"}]]
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# A read port is placed by the flops that capture its data, a port whose
# outputs are unread by the flops that launch its address and data.
set ::sram_leaf_reach  150.0
set ::sram_buffer_count 0
foreach entry $::sram_clock_pins {
    lassign $entry name pin
    set macro [$block findInst $name]
    set port [string index $pin 0]
    set outputs {}
    set inputs {}
    foreach iterm [$macro getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {![string match "${port}_*" $mterm] || [string match *CLK* $mterm] || [string match *BIST* $mterm]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } else {
            lappend inputs $iterm
        }
    }
    set flops {}
    foreach iterm $outputs {
        lappend flops {*}[registers_at $iterm]
    }
    if {![llength $flops]} {
        foreach iterm $inputs {
            lappend flops {*}[registers_at $iterm]
        }
    }
    set flops [lsort -unique $flops]

    if {![llength $flops]} {
        utl::error FLW 910 "No register found at the pins of $name port $port"
    }
    set own {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend own [$net getName]
        }
    }

    # The nearest leaf with room among the flops' own leaves, else the
    # nearest leaf with room, measured from its driver to the clock pin. A
    # far leaf would give the pin a slow edge.
    set box [[$macro findITerm $pin] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach scope {own all} {
        dict for {net sinks} $leaves {
            if {$sinks >= 8 || ($scope eq "own" && $net ni $own)} continue
            lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
            set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best_distance <= $::sram_leaf_reach} break
    }
    set leaf $best
    set leaf_net [$block findNet $leaf]

    # Where every leaf in reach is full, the pin gets a buffer of its own
    # beside it, fed from the nearest leaf with room.
    if {$best_distance > $::sram_leaf_reach} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
        set buffer [odb::dbInst_create $block $master "sram_clock_[incr ::sram_buffer_count]"]
        lassign [free_point [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf_net
        set leaf_net [odb::dbNet_create $block "sram_clock_net_$::sram_buffer_count"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
    }
    [$macro findITerm $pin] connect $leaf_net
    dict incr leaves $leaf
    puts [format "SRAM clock %-60s %s joins %-44s %4.0f um away, fanout %d" $name $pin $leaf $best_distance \
        [dict get $leaves $leaf]]
}

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Latency balance
# -----------------------------------------------------------------------------

# The H-tree does not balance gated branches against free ones, and the tree
# builder does so only when its root is the clock's own net (CTS-0179).
# Here the branches of the tree are padded with buffers at their inputs
# instead. Single registers are not padded.
set ::pad_count 0
set ::pad_tolerance 0.08
set ::pad_step      0.12
set ::pad_limit 3000

proc late_arrival {iterm} {
    sta::find_timing_cmd 0
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$iterm getName]] vertices] 0] rise max]
    return [expr {$path eq "NULL" ? -1.0 : [$path arrival] * 1e9}]
}

# {load iterm, output net or "", latest arrival below} for each load of a net
proc branches {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        set output ""
        if {[is_tree_cell [$inst getMaster]]} {
            set output [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set output [[$inst findITerm GCLK] getNet]
        }
        if {$output ne ""} {
            set latest [latest_below $output]
        } else {
            set latest [late_arrival $iterm]
        }
        lappend found [list $iterm $output $latest]
    }
    return $found
}

proc latest_below {net} {
    set name [$net getName]
    if {![info exists ::latest($name)]} {
        set ::latest($name) -1.0
        foreach branch [branches $net] {
            set ::latest($name) [expr {max($::latest($name), [lindex $branch 2])}]
        }
    }
    return $::latest($name)
}

# Buffers go in at a branch's input while the lag left exceeds three
# quarters of a buffer's delay, so that a branch overshoots its target by a
# quarter at most. Nothing below can take an overshoot back, and every pass
# would raise the target by it. The arrival is read at the branch's output,
# which counts the slower edge that a pad gives the branch's own cell.
# Returns the delay added.
proc pad_branch {iterm lag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set name [$iterm getName]
    set output [[expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}] getName]
    set start [late_arrival [$block findITerm $output]]
    set before $start
    set step $::pad_step
    while {$lag - ($before - $start) > 0.75 * $step && $::pad_count < $::pad_limit} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count
        incr ::pad_count
        set after [late_arrival [$block findITerm $output]]
        if {$after <= $before} break
        set step [expr {$after - $before}]
        set before $after
    }
    return [expr {$before - $start}]
}

# Every branch is brought to the clock's latest arrival, the target, from the
# trunk down. Delay added above a branch counts as its offset, so that the
# shortfall of one level is made up below it.
proc balance {net target offset} {
    foreach branch [branches $net] {
        lassign $branch iterm output latest
        if {$output eq "" || $latest < 0} continue
        set gain 0.0
        if {$target - ($latest + $offset) > $::pad_tolerance} {
            set gain [pad_branch $iterm [expr {$target - ($latest + $offset)}]]
        }
        balance $output $target [expr {$offset + $gain}]
    }
}

# One pass from the trunk down. A second pass takes the new latest arrival
# as its target, so it raises every branch again by what the first one
# overshot.
foreach clock {clk_core clk_fab} {
    array unset ::latest
    set root [$block findNet $clock]
    balance $root [latest_below $root] 0.0
}
puts "Clock balance buffers: $::pad_count"

# -----------------------------------------------------------------------------
# Balance trim
# -----------------------------------------------------------------------------

# The pads go in where their branch stands, and legalizing the stacks of
# them added up to 0.15 ns to the padded branches. Pads also lighten the
# loads of the nets above them, so the unpadded branch that set the target
# ends up earlier than it. The pads are therefore legalized here, and every
# branch is trimmed back to the latest arrival over paths without pads.
proc is_pad {inst} {
    return [string match clock_pad_* [$inst getName]]
}

proc only_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc free_latest {net} {
    set name [$net getName]
    if {![info exists ::free($name)]} {
        set ::free($name) -1.0
        foreach branch [branches $net] {
            lassign $branch iterm output latest
            if {[is_pad [$iterm getInst]]} continue
            if {$output ne ""} {
                set latest [free_latest $output]
            }
            set ::free($name) [expr {max($::free($name), $latest)}]
        }
    }
    return $::free($name)
}

# Pads come out from the top of a chain while the excess left exceeds three
# quarters of what a pad adds. A pad's own delay, with the wire it drives,
# overstates that at both ends of a chain, where the first pad takes the slow
# edge of the wire above and the last drives the branch's cell. Either goes
# to its neighbor when the pad is removed, so a pad is taken to add the
# least delay of its chain. The pads are only marked here, so every arrival
# is read on the same tree. Returns the net below the chain, the delay taken
# out and the pads' delay left in.
proc trim_chain {iterm lag padded} {
    set pads {}
    set delays {}
    while {[is_pad [$iterm getInst]]} {
        set pad [$iterm getInst]
        set next [only_load [[$pad findITerm X] getNet]]
        lappend pads $pad
        lappend delays [expr {[late_arrival $next] - [late_arrival $iterm]}]
        set iterm $next
    }
    set delay [tcl::mathfunc::min {*}$delays]
    set total [tcl::mathop::+ {*}$delays]
    set excess [expr {$lag + $::pad_surplus * ($padded + $total)}]
    set removed 0.0
    foreach pad $pads {
        if {$excess - $removed * (1.0 + $::pad_surplus) <= 0.75 * $delay} break
        lappend ::trimmed $pad
        set removed [expr {$removed + $delay}]
    }
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    return [list [$output getNet] $removed [expr {$total - $removed}]]
}

# On the sign-off's extraction of run route-2128 the pads of the latest
# register took 5% longer than on placement estimates (1.589 against
# 1.511 ns), while the unpadded branch that sets the target came out as
# estimated below the trunk. A branch is therefore trimmed to the target
# less that surplus on the pads above and in its chain.
set ::pad_surplus 0.05

proc trim {net target offset padded} {
    foreach branch [branches $net] {
        lassign $branch iterm output latest
        if {$output eq "" || $latest < 0} continue
        set removed 0.0
        set kept 0.0
        if {[is_pad [$iterm getInst]]} {
            lassign [trim_chain $iterm [expr {$latest + $offset - $target}] $padded] output removed kept
        }
        trim $output $target [expr {$offset - $removed}] [expr {$padded + $kept}]
    }
}

proc remove_pads {pads} {
    foreach pad $pads {
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    }
}

# Each pass reads the tree that the last one left
detailed_placement
estimate_parasitics -placement
set ::trim_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set ::trimmed {}
    foreach clock {clk_core clk_fab} {
        array unset ::latest
        array unset ::free
        set root [$block findNet $clock]
        set unpadded [free_latest $root]
        puts [format "Clock %s trim pass %d, latest %.3f ns, latest without pads %.3f ns" \
            $clock $pass [latest_below $root] $unpadded]
        trim $root $unpadded 0.0 0.0
    }
    if {![llength $::trimmed]} break
    remove_pads $::trimmed
    incr ::trim_count [llength $::trimmed]
    estimate_parasitics -placement
}
foreach clock {clk_core clk_fab} {
    array unset ::latest
    puts [format "Clock %s latest after trimming %.3f ns" $clock [latest_below [$block findNet $clock]]]
}
puts "Clock balance buffers trimmed: $::trim_count"

# -----------------------------------------------------------------------------
# Port register balance
# -----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the registers on
# port paths must lie near it. The balance above pads every branch up to the
# clock's latest register, and the egress data registers behind their clock
# gates then arrived 0.75 ns after the mean at sign-off (run signoff-1044).
# Each branch that holds port registers is therefore trimmed or padded until
# they lie within the window of the mean of all the clock's registers, as
# far as the span of the port registers below it allows.
set ::port_window 0.4

# Port registers take data from an input or drive an output without a
# register between. Scan enable and asynchronous pins do not count.
set ::port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_name [$pin port]] in {D SCD}} {
        dict set ::port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_name [$pin port]] eq "CLK"} {
        dict set ::port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}

# {earliest latest} arrival of the port registers below a net, or {} for none
proc port_span {net} {
    set name [$net getName]
    if {![info exists ::span($name)]} {
        set span {}
        foreach branch [branches $net] {
            lassign $branch iterm output latest
            if {$output ne ""} {
                set below [port_span $output]
            } elseif {[dict exists $::port_registers [[$iterm getInst] getName]]} {
                set below [list $latest $latest]
            } else {
                continue
            }
            if {![llength $below]} continue
            if {![llength $span]} {
                set span $below
            } else {
                set span [list [expr {min([lindex $span 0], [lindex $below 0])}] \
                    [expr {max([lindex $span 1], [lindex $below 1])}]]
            }
        }
        set ::span($name) $span
    }
    return $::span($name)
}

# {arrival port} of every register below a net
proc register_arrivals {net} {
    set found {}
    foreach branch [branches $net] {
        lassign $branch iterm output latest
        set inst [$iterm getInst]
        if {$output ne ""} {
            lappend found {*}[register_arrivals $output]
        } elseif {[is_register $inst] && $latest >= 0} {
            lappend found [list $latest [dict exists $::port_registers [$inst getName]]]
        }
    }
    return $found
}

# Pads come out from the top of a chain while its port registers are late
# and the earliest of them stays in the window. A pad is taken to add the
# least delay of its chain, as in the trim. The window is wide, so a pad of
# a long leg can go as a whole, where the trim would keep it.
proc port_trim_chain {iterm late room} {
    set pads {}
    set delays {}
    while {[is_pad [$iterm getInst]]} {
        set pad [$iterm getInst]
        set next [only_load [[$pad findITerm X] getNet]]
        lappend pads $pad
        lappend delays [expr {[late_arrival $next] - [late_arrival $iterm]}]
        set iterm $next
    }
    set delay [tcl::mathfunc::min {*}$delays]
    set removed 0.0
    foreach pad $pads {
        if {$late - $removed <= 0.0 || $room - $removed - $delay < 0.0} break
        lappend ::trimmed $pad
        set removed [expr {$removed + $delay}]
    }
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    return [list [$output getNet] $removed]
}

# A late branch loses pads, an early one gains them at its input, but
# neither moves its own port registers out of the window at the other side.
# Delay taken out or added above a branch counts as its offset.
proc port_balance {net low high offset} {
    foreach branch [branches $net] {
        lassign $branch iterm output latest
        if {$output eq ""} continue
        set span [port_span $output]
        if {![llength $span]} continue
        lassign $span earliest latest
        set earliest [expr {$earliest + $offset}]
        set latest   [expr {$latest + $offset}]
        set change 0.0
        if {$latest > $high && [is_pad [$iterm getInst]]} {
            lassign [port_trim_chain $iterm [expr {$latest - $high}] [expr {$earliest - $low}]] output removed
            set change [expr {-$removed}]
        } elseif {$earliest < $low} {
            set lag [expr {min($low - $earliest, $high - $latest)}]
            if {$lag > $::pad_tolerance} {
                set change [pad_branch $iterm $lag]
            }
        }
        port_balance $output $low $high [expr {$offset + $change}]
    }
}

# On placement estimates every branch reads close to the target, since the
# legs behind the gated trees' drivers and their far pads come out slow only
# once routed. The balance therefore reads global-route estimates, in one
# pass, because a second route of the edited tree misses routes to pins.
detailed_placement
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing
set ::trimmed {}
set before $::pad_count
foreach clock {clk_core clk_fab} {
    array unset ::latest
    array unset ::span
    set root [$block findNet $clock]
    set arrivals [register_arrivals $root]
    set span [port_span $root]
    if {![llength $span]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set ports [llength [lsearch -all -index 1 $arrivals 1]]
    lassign $span earliest latest
    puts [format "Clock %s at global route, %d registers, mean %.3f ns, %d port registers from %.3f to %.3f ns" \
        $clock [llength $arrivals] $mean $ports $earliest $latest]
    if {$latest - $mean > $::port_window || $mean - $earliest > $::port_window} {
        port_balance $root [expr {$mean - $::port_window}] [expr {$mean + $::port_window}] 0.0
    }
}
remove_pads $::trimmed
puts "Clock port balance: [llength $::trimmed] pads removed, [expr {$::pad_count - $before}] added"
detailed_placement
estimate_parasitics -placement
foreach clock {clk_core clk_fab} {
    array unset ::latest
    array unset ::span
    set root [$block findNet $clock]
    puts [format "Clock %s on placement estimates, latest %.3f ns, port registers from %.3f to %.3f ns" \
        $clock [latest_below $root] {*}[port_span $root]]
}

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

# Slew and capacitance are repaired here, since the global route stage skips
# its own repair. The setup pass is capped, because on a netlist far from
# closure it stalls on a few paths for most of the stage.
repair_design_helper
repair_timing_helper -setup -max_iterations 2000
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
    repair_timing_helper -setup -max_iterations 2000
}

# -----------------------------------------------------------------------------
# Useful skew at the SRAM inputs
# -----------------------------------------------------------------------------

# The flops that launch SRAM inputs stand at the macro pins, so their data
# comes from logic up to 1 mm away while their outputs have several ns to
# spare (run signoff-1443: list_addr D +0.12 ns, Q to A_ADDR +6.6 ns). Where
# such a flop's data is late, pads on its own clock pins delay it by up to
# skew_gain. Placement estimates read these flops about 0.3 ns closer to the
# clock's latest register than the sign-off extraction does (signoff-1443:
# list_addr 0.20 ns below it on estimates, 0.57 ns at sign-off), so a flop
# may pass the latest estimate by skew_over and still stay inside the
# insertion and skew of the tree. Hold repair follows.
set ::skew_gain    0.30
set ::skew_over    0.15
set ::skew_d_limit 0.60
set ::skew_q_room  2.00

proc pin_slack {inst pin} {
    set found [get_pins -quiet "[$inst getName]/$pin"]
    if {![llength $found]} {
        return 1e9
    }
    set slack [get_property $found slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

set skew_groups [dict create]
set names [open $::env(RESULTS_DIR)/sram_flops.txt]
foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set d [pin_slack $inst D]
    set q [pin_slack $inst Q]
    if {$d >= $::skew_d_limit || $q - $::skew_q_room <= $d} continue
    dict lappend skew_groups [$clock getName] [list $inst [expr {$q - $::skew_q_room}]]
}
close $names

array unset ::latest
set skew_latest [latest_below [$block findNet clk_core]]
set skew_flops 0
set skew_pads 0
dict for {net members} $skew_groups {
    set insts [lmap member $members {lindex $member 0}]
    set pins [lmap inst $insts {$inst findITerm CLK}]
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
    set target [tcl::mathfunc::min $::skew_gain {*}[lmap member $members {lindex $member 1}] \
        [expr {$skew_latest + $::skew_over - $arrival}]]
    if {$arrival < 0 || $target < 0.75 * $::pad_step} continue
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    set location [list [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}]]
    set loads [lmap pin $pins {get_pins [$pin getName]}]
    set added 0.0
    set step $::pad_step
    while {$target - $added > 0.75 * $step} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location $location \
            -buffer_name clock_pad_skew_$skew_pads -net_name clock_pad_skew_net_$skew_pads
        incr skew_pads
        set after [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
        if {$after <= $arrival + $added} break
        set step [expr {$after - $arrival - $added}]
        set added [expr {$after - $arrival}]
    }
    incr skew_flops [llength $insts]
    puts [format "Useful skew %-44s %2d flops from %.3f ns, %+.3f ns of %+.3f" $net [llength $insts] $arrival \
        $added $target]
}
puts "Useful skew: $skew_flops flops, $skew_pads pads, clk_core latest [format %.3f $skew_latest] ns"

repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
