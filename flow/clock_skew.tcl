# =============================================================================
# clock_skew.tcl    Clock skew stage on the routed base database
# =============================================================================

# The clock stage balances the tree on placement estimates (clock_finish.tcl).
# On the extracted routing the padded branches come out later and some
# unpadded ones earlier than estimated, by up to 0.15 ns. This stage reads
# the register clock arrivals on the extraction of the routed database at
# the slow corner and, where one clock's skew exceeds SKEW_TARGET_NS:
#
# - takes one balance pad out of the chain above the latest registers, where
#   that lowers the latest arrival and leaves the branch above the target's
#   lower bound;
# - puts buffers ahead of the highest branches whose registers all arrive
#   early enough to take them, so that the earliest registers move up to the
#   latest arrival less the target.
#
# The changed nets are routed again, antennas are repaired, and the rounds
# go on until no edit is planned or SKEW_ROUNDS have run. The last round
# only reports. The stage reads 5_route.odb, which the routing stage wrote,
# and writes 6_1_fill.odb, so it can run again from the same start.

source $::env(SCRIPTS_DIR)/load.tcl
set skew_script [file normalize [info script]]
set flow_dir    [file dirname $skew_script]

set ::skew_clocks {clk_core clk_fab}
set ::skew_cell   sg13g2_buf_1

# A buffer ahead of a branch input adds 0.105 to 0.113 ns at slow (run
# skew-0012); a branch takes as many as its lag needs at the low figure,
# and only if its latest register stays below the target at the high one.
set ::skew_delay_low  0.095
set ::skew_delay_high 0.125
set ::skew_guard      0.010
set ::skew_most       64

# An edit moves at most this many registers, so that the timing between
# large parts of the tree stays as the repair of the routing stage left it
set ::skew_branch_most 400

# -----------------------------------------------------------------------------
# Planning session on an extracted copy
# -----------------------------------------------------------------------------

proc skew_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc skew_arrival {iterm} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [skew_pin_name $iterm]] vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [$path arrival] * 1e9}]
}

proc skew_is_pad {inst} {
    return [string match clock_pad_* [$inst getName]]
}

# A node is the input pin of a buffer, inverter or clock gate of the tree.
# Returns the net that the cell drives, or "" for any other load.
proc skew_node_output {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
        return ""
    }
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
        set output [$inst findITerm [expr {[string match {sg13g2_buf_*} $master] ? "X" : "Y"}]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        set output [$inst findITerm GCLK]
    } else {
        return ""
    }
    return [expr {[$output getNet] eq "NULL" ? "" : [$output getNet]}]
}

# Walks the tree below a net. Fills ::low, ::high (earliest and latest
# register below each node), ::children (nodes on the node's output net),
# ::leaves (register pins on it), ::parent and ::count (registers below).
# Returns {low high count}.
proc skew_walk {net parent} {
    set low  1e9
    set high -1e9
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [skew_pin_name $iterm]
        if {[dict exists $::registers $name]} {
            set arrival [dict get $::registers $name]
            dict lappend ::leaves $parent $name
            set low  [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            incr count
            continue
        }
        set output [skew_node_output $iterm]
        if {$output eq ""} continue
        dict lappend ::children $parent $name
        dict set ::parent $name $parent
        dict set ::node_iterm $name $iterm
        lassign [skew_walk $output $name] below_low below_high below_count
        dict set ::low   $name $below_low
        dict set ::high  $name $below_high
        dict set ::count $name $below_count
        set low  [expr {min($low, $below_low)}]
        set high [expr {max($high, $below_high)}]
        incr count $below_count
    }
    return [list $low $high $count]
}

proc skew_list {dict key} {
    return [expr {[dict exists $dict $key] ? [dict get $dict $key] : {}}]
}

proc skew_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers ahead of early branches, from the root down. A branch whose
# registers cannot all take the buffers is split into its own branches; an
# early register on a net that also clocks later ones takes buffers of its
# own.
proc skew_raise {node bound top} {
    foreach child [skew_list $::children $node] {
        set low  [dict get $::low $child]
        set high [dict get $::high $child]
        if {$low >= $bound} continue
        set count [expr {int(ceil(($bound - $low) / $::skew_delay_low))}]
        set size  [dict get $::count $child]
        if {$high + $count * $::skew_delay_high <= $top - $::skew_guard && $size <= $::skew_branch_most} {
            lappend ::edits [list insert [skew_pin_name [dict get $::node_iterm $child]] $count \
                [format "branch of %d registers, %.4f to %.4f ns" $size $low $high]]
        } else {
            skew_raise $child $bound $top
        }
    }
    foreach name [skew_list $::leaves $node] {
        set arrival [dict get $::registers $name]
        if {$arrival >= $bound} continue
        set count [expr {int(ceil(($bound - $arrival) / $::skew_delay_low))}]
        if {$arrival + $count * $::skew_delay_high <= $top - $::skew_guard} {
            lappend ::edits [list insert $name $count [format "register at %.4f ns" $arrival]]
        } else {
            lappend ::unfixed $name
        }
    }
}

proc skew_plan {} {
    set handle [open $::env(SKEW_EDITS) w]
    puts $handle "# Written by flow/clock_skew.tcl, round $::env(SKEW_ROUND): edits of the clock tree"
    set target $::env(SKEW_TARGET_NS)
    set planned 0
    foreach clock $::skew_clocks {
        # Register pins by their database names, as the tree walk reads them
        set ::registers [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} {
                utl::error FLW 961 "Clock skew stage: no arrival at [get_full_name $pin]"
            }
            dict set ::registers [skew_pin_name [sta::sta_to_db_pin $pin]] [expr {[$path arrival] * 1e9}]
        }
        set arrivals [lsort -real [dict values $::registers]]
        set earliest [lindex $arrivals 0]
        set latest   [lindex $arrivals end]
        set skew     [expr {$latest - $earliest}]
        puts [format "SKEW %s round %s: %d registers, latest %.4f, earliest %.4f, skew %.4f ns (target %.3f)" \
            $clock $::env(SKEW_ROUND) [dict size $::registers] $latest $earliest $skew $target]
        if {$skew <= $target || $::env(SKEW_REPORT_ONLY)} continue

        set ::low      [dict create]
        set ::high     [dict create]
        set ::count    [dict create]
        set ::children [dict create]
        set ::leaves   [dict create]
        set ::parent   [dict create]
        set ::node_iterm [dict create]
        array unset ::below
        set root [[ord::get_db_block] findNet $clock]
        skew_walk $root ROOT
        set reached 0
        foreach list [dict values $::leaves] {
            incr reached [llength $list]
        }
        if {$reached != [dict size $::registers]} {
            utl::error FLW 964 "Clock skew stage: the walk of $clock reaches $reached of [dict size $::registers] registers"
        }

        # Late side: the pad on the latest register's path whose removal
        # gives the lowest latest arrival, its own branch staying above the
        # lower bound of the target. A pad's delay is read from its input to
        # its output.
        set latest_pin [lindex [lsort -stride 2 -index 1 -real -decreasing $::registers] 0]
        set node ""
        foreach {parent list} $::leaves {
            if {$latest_pin in $list} {
                set node $parent
            }
        }
        set top $latest
        set best ""
        while {$node ne "" && $node ne "ROOT"} {
            set iterm [dict get $::node_iterm $node]
            set inst  [$iterm getInst]
            if {[skew_is_pad $inst] && [dict get $::count $node] <= $::skew_branch_most} {
                set delay [expr {[skew_arrival [$inst findITerm X]] - [skew_arrival $iterm]}]
                # Latest register outside this branch
                set outside -1e9
                foreach {name arrival} $::registers {
                    if {![skew_below $name $node]} {
                        set outside [expr {max($outside, $arrival)}]
                    }
                }
                set new_top [expr {max($outside, [dict get $::high $node] - $delay)}]
                set low_after [expr {[dict get $::low $node] - $delay}]
                if {$new_top < $top - 0.005 && $low_after >= $new_top - $target} {
                    set top $new_top
                    set best [list remove [$inst getName] 1 [format "pad of %.4f ns above %d registers, %.4f to %.4f ns" \
                        $delay [dict get $::count $node] [dict get $::low $node] [dict get $::high $node]]]
                }
            }
            set node [dict get $::parent $node]
        }
        set ::edits {}
        set ::unfixed {}
        if {$best ne ""} {
            lappend ::edits $best
        }
        set bound [expr {$top - $target}]
        skew_raise ROOT $bound $top
        if {[llength $::edits] > $::skew_most} {
            utl::error FLW 962 "Clock skew stage: [llength $::edits] edits planned for $clock, more than $::skew_most"
        }
        puts [format "SKEW %s plan: latest %.4f ns expected, lower bound %.4f ns, %d edits, %d early registers left" \
            $clock $top $bound [llength $::edits] [llength $::unfixed]]
        foreach name $::unfixed {
            puts "SKEW $clock early register left: $name [format %.4f [dict get $::registers $name]]"
        }
        foreach edit $::edits {
            puts "SKEW $clock edit: $edit"
            puts $handle [lrange $edit 0 2]
            incr planned
        }
    }
    close $handle
    return $planned
}

# True if a register pin lies below a node
proc skew_below {name node} {
    if {![info exists ::below($node)]} {
        set found {}
        set stack [list $node]
        while {[llength $stack]} {
            set stack [lassign $stack next]
            lappend found {*}[skew_list $::leaves $next]
            lappend stack {*}[skew_list $::children $next]
        }
        set ::below($node) [dict create]
        foreach pin $found {
            dict set ::below($node) $pin 1
        }
    }
    return [dict exists $::below($node) $name]
}

if {[info exists ::env(SKEW_PLAN_ODB)]} {
    load_design [file tail $::env(SKEW_PLAN_ODB)] 5_route.sdc
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file rootname $::env(SKEW_PLAN_SPEF)]_$corner.spef
    }
    set_propagated_clock [all_clocks]
    sta::find_timing_cmd 0
    puts [format "SKEW timing round %s, corners %s: setup %.4f ns, hold %.4f ns" $::env(SKEW_ROUND) $::env(CORNERS) \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    skew_plan
    exit
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Buffers ahead of a pin, each at the pin
proc skew_insert {pin count} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [skew_center $iterm] x y
    for {set n 0} {$n < $count} {incr n} {
        incr ::skew_index
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $::skew_cell -location [list $x $y] \
            -buffer_name clock_pad_route_$::skew_index -net_name clock_pad_route_net_$::skew_index
        puts "SKEW buffer clock_pad_route_$::skew_index ahead of $pin"
    }
}

# A pad out of its chain: its loads go to its input net
proc skew_remove {name} {
    set block [ord::get_db_block]
    set pad [$block findInst $name]
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    puts "SKEW pad $name removed"
}

proc skew_apply {file} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line kind target count
        switch -- $kind {
            insert { skew_insert $target $count }
            remove { skew_remove $target }
            default { utl::error FLW 963 "Clock skew stage: unknown edit $line" }
        }
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $flow_dir/route_edits.tcl
set block [ord::get_db_block]

set ::skew_index 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_route_([0-9]+)$} [$inst getName] -> index]} {
        set ::skew_index [expr {max($::skew_index, $index)}]
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_skew_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
set ::all_args $route_args

set base_antennas [check_antennas]
set edited 0
for {set round 1} {1} {incr round} {
    set ::env(SKEW_ROUND)       $round
    set ::env(SKEW_REPORT_ONLY) [expr {$round > $::env(SKEW_ROUNDS)}]
    set ::env(SKEW_PLAN_ODB)    $::env(RESULTS_DIR)/5_4_skew_plan.odb
    set ::env(SKEW_PLAN_SPEF)   $::env(RESULTS_DIR)/5_4_skew_plan.spef
    set ::env(SKEW_EDITS)       $::env(OBJECTS_DIR)/skew_edits_$round.tcl
    set ::env(ECO_ODB)          $::env(SKEW_PLAN_ODB)
    set ::env(ECO_SPEF)         $::env(SKEW_PLAN_SPEF)
    write_db $::env(SKEW_PLAN_ODB)
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $flow_dir/route_extract.tcl >@ stdout 2>@ stderr
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $skew_script >@ stdout 2>@ stderr
    unset ::env(SKEW_PLAN_ODB)
    set handle [open $::env(SKEW_EDITS)]
    set planned [llength [lsearch -all -regexp [split [read $handle] \n] {^(insert|remove) }]]
    close $handle
    if {$planned == 0} break

    if {!$edited} {
        remove_fillers
        set edited 1
    }
    lassign [eco_reroute $block [list skew_apply $::env(SKEW_EDITS)]] moved touched
    puts "SKEW round $round: $planned edits, $moved cells new or moved; wires of $touched nets removed"
    detailed_route {*}$route_args
    if {[eco_diodes 3] > $base_antennas} {
        eco_split_antennas $block $::env(REPORTS_DIR)/5_4_skew_antenna.rpt
        eco_diodes 3
    }
    # repair_antennas numbers its diodes afresh in every session and round
    # and crashes on a name that exists, so each round's diodes are renamed
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
            $inst rename "skew_antenna_${round}_$index"
        }
    }
}
foreach file [glob -nocomplain $::env(RESULTS_DIR)/5_4_skew_plan*] {
    file delete $file
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_skew_antenna.rpt]
puts "SKEW nets over the antenna rule: $antennas (before the stage: $base_antennas)"

if {$edited} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
