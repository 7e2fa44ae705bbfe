# =============================================================================
# clock_arrivals.tcl    Register clock arrivals of one mode and corner
# =============================================================================

# Run by clock_tree_report.py in a session of its own for each mode and
# corner. Prints one ARRIVAL line per register clock pin.

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
# A database before routing is timed on placement estimates
if {$::env(CLOCK_SPEF) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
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
# Arrivals at register clock pins
# -----------------------------------------------------------------------------

# Clock gates are nodes of the tree, not its sinks. SRAM clock pins count,
# since they hang on the register leaves.

foreach clock {clk_core clk_fab} {
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *gcp* $cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts "UNTIMED $clock [get_full_name $pin]"
            continue
        }
        puts [format "ARRIVAL %s %.4f %.4f %s" $clock [expr {[$late arrival] * 1e9}] [expr {[$early arrival] * 1e9}] \
            [get_full_name $pin]]
        incr count
    }
    puts "REGISTERS $clock $count"
}
puts "DONE"
