# =============================================================================
# eco_plan.tcl    Timing and design rule edits on extracted parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# State on extracted parasitics
# -----------------------------------------------------------------------------

proc eco_fanout { net } {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
        incr count
    }
    return $count
}

proc eco_count_violators { file } {
    set count 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match {*(VIOLATED)*} $line]} {
            puts "ECO miss $line"
            incr count
        }
    }
    close $handle
    return $count
}

proc eco_report { block tag } {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold  [sta::worst_slack_scene $scene min]
        set tns   [sta::total_negative_slack_scene_cmd $scene max]
        puts [format "ECO %s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" \
            $tag $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
    }
    set file $::env(OBJECTS_DIR)/eco_limits.rpt
    report_check_types -max_slew -violators > $file
    set slew [eco_count_violators $file]
    report_check_types -max_capacitance -violators > $file
    set cap [eco_count_violators $file]
    set fanout 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        if {[eco_fanout $net] > 8} { incr fanout }
    }
    puts "ECO $tag slew pins $slew, capacitance pins $cap, fanout nets $fanout (diodes aside)"
}

eco_report $block extracted
if {![info exists ::env(ECO_EDITS)]} {
    exit
}
set edits [open $::env(ECO_EDITS) w]

# -----------------------------------------------------------------------------
# Sizing on critical paths
# -----------------------------------------------------------------------------

# Sizing keeps every net and its extracted wire, so the timer stays exact.
# New buffers would leave their nets without parasitics.
set_dont_use $::env(DONT_USE_CELLS)
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -match_cell_footprint -verbose
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $edits [list eco_resize $name $master]
        incr resized
    }
}

# -----------------------------------------------------------------------------
# Buffers after weak drivers of long nets
# -----------------------------------------------------------------------------

proc eco_length { net } {
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / 1000.0}]
}

proc eco_driver { net } {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set ::eco_done {}
proc eco_buffer { edits net why } {
    set name [$net getName]
    if {[dict exists $::eco_done $name]} { return 0 }
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return 0 }
    dict set ::eco_done $name 1
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set cell   [expr {[eco_length $net] > 600 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive]} {
        # A weak buffer or inverter is sized up in place
        set size [string range $cell end end]
        if {$drive < $size} {
            puts $edits [list eco_resize [$inst getName] sg13g2_${kind}_$size]
            return 1
        }
        return 0
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    puts $edits [list eco_insert $name $cell $x $y]
    puts "ECO buffer $cell on $name after [$inst getName] ($master, $why)"
    return 1
}

# Limits are tightened here to leave room for the sign-off extraction, which
# reads slew about 14% higher than the flow's rules on the longest nets.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
set buffered 0
set file $::env(OBJECTS_DIR)/eco_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $file
set handle [open $file]
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { continue }
    # Register and net names carry escaped brackets, macro bus pins plain ones
    set pins [get_pins -quiet $pin]
    if {$pins eq ""} {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {$pins eq ""} { continue }
    set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    if {$net eq "NULL"} { continue }
    incr buffered [eco_buffer $edits $net limit]
}
close $handle

# The SRAM inputs allow 0.6 ns of slew, which the limit above leaves alone.
# Their long nets from a weak driver get the same treatment.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} { continue }
        if {[eco_length $net] < $::env(ECO_MACRO_LENGTH)} { continue }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { continue }
        if {[regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive] && $drive >= 4} { continue }
        incr buffered [eco_buffer $edits $net macro]
    }
}

# -----------------------------------------------------------------------------
# Buffers on paths that sizing left short
# -----------------------------------------------------------------------------

# Sizing cannot help a gate that has no stronger variant (o21ai_1, a22oi_1)
# and drives a routed wire to a distant buffer, whose slow edge then costs
# the next stage as well. On a path still short of the margin, each such net
# gets a buffer at its driver, as for a slew limit.
set path_nets 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_PATH_MARGIN)] {
    set points [get_property $path points]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[$pin is_top_level_port] || ![$pin is_driver]} { continue }
        set load [get_property [lindex $points [expr {$index + 1}]] pin]
        if {[get_property $load slew_max] < $::env(ECO_PATH_SLEW)} { continue }
        set net [sta::sta_to_db_net [$pin net]]
        if {$net eq "NULL" || [eco_length $net] < $::env(ECO_PATH_LENGTH)} { continue }
        incr path_nets [eco_buffer $edits $net path]
    }
}
incr buffered $path_nets
puts "ECO plan: $path_nets nets on paths within $::env(ECO_PATH_MARGIN) ns of setup buffered"

close $edits
puts "ECO plan: $resized cells resized, $buffered nets buffered or their drivers sized"
