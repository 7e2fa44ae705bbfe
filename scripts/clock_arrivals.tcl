# =============================================================================
# clock_arrivals.tcl    Register clock arrivals of one mode and corner
# =============================================================================

# Run by clock_tree_report.py in a session of its own for each mode and
# corner. Prints one ARRIVAL line per register clock pin.

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
# A database before routing is timed on placement or global-route estimates,
# at the corner's own capacitance scale, as the flow sees them.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$::env(CLOCK_SPEF) eq "placement"} {
    source [file dirname [info script]]/../flow/layer_rc.tcl
    estimate_parasitics -placement
} elseif {$::env(CLOCK_SPEF) eq "global_route"} {
    source [file dirname [info script]]/../flow/layer_rc.tcl
    estimate_parasitics -global_routing
} else {
    read_spef $::env(CLOCK_SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 0

# -----------------------------------------------------------------------------
# Parts of the tree
# -----------------------------------------------------------------------------

# Each stage is a cell with the wire it drives, from the arrival at its
# input to the arrival at the next pin. Tap buffers are told by the net they
# drive, since they end the H-tree runs and carry those names. The port's own
# wire counts with the trunk.
set ::parts {trunk htree taps gates leaves padding cuts other}

proc part_of {cell net} {
    set name [get_full_name $cell]
    if {[regexp {^(clk_core_tap_[a-z0-9]+_\d+|clk_gate_\d+_tap(_\d+)?|clk_fab_tap_registers)$} $net]} {
        return taps
    }
    foreach {pattern part} {
        clock_pad_*   padding
        *_leaf_*      leaves
        clkbuf_*      leaves
        sram_clock_*  leaves
        clk_*_entry   trunk
        clk_*_trunk_* trunk
        clk_gate_*_driver gates
        clk_core_tree_*   htree
        clk_core_gates_*  htree
        clk_gate_*_tree_* htree
        max_length*   cuts
        wire*         cuts
    } {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[string match *gcp* [get_property $cell ref_name]]} {
        return gates
    }
    return other
}

proc late {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [$path arrival] * 1e9}]
}

# Parts summed from the port to a pin, as a dict. Cached at cell inputs.
proc parts_at {pin} {
    set drivers [sta::net_driver_pins [$pin net]]
    set zero [dict create]
    foreach part $::parts {
        dict set zero $part 0.0
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        dict set zero trunk [late $pin]
        return $zero
    }
    set cell [$driver instance]
    set key [get_full_name $cell]
    if {![info exists ::cached($key)]} {
        set input [$cell find_pin [expr {[string match *gcp* [get_property $cell ref_name]] ? "CLK" : "A"}]]
        set ::cached($key) [list $input [expr {$input eq "NULL" || $input eq "" ? "" : [parts_at $input]}]]
    }
    lassign $::cached($key) input above
    set arrival [late $pin]
    if {$above eq "" || $arrival eq ""} {
        return ""
    }
    set start [late $input]
    set part [part_of $cell [get_full_name [$pin net]]]
    dict set above $part [expr {[dict get $above $part] + $arrival - $start}]
    return $above
}

# -----------------------------------------------------------------------------
# Arrivals at register clock pins
# -----------------------------------------------------------------------------

# Clock gates are nodes of the tree, not its sinks. SRAM clock pins count,
# since they hang on the register leaves. Each ARRIVAL line ends with the
# late arrival split by part, in the order of the PARTS line.

puts "PARTS $::parts"
foreach clock {clk_core clk_fab} {
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *gcp* $cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set split [parts_at $pin]
        if {$late eq "NULL" || $early eq "NULL" || $split eq ""} {
            puts "UNTIMED $clock [get_full_name $pin]"
            continue
        }
        puts [format "ARRIVAL %s %.4f %.4f %s %s" $clock [expr {[$late arrival] * 1e9}] [expr {[$early arrival] * 1e9}] \
            [get_full_name $pin] [join [lmap part $::parts {format %.4f [dict get $split $part]}]]]
        incr count
    }
    puts "REGISTERS $clock $count"
}
puts "DONE"
