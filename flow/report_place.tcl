# =============================================================================
# report_place.tcl    Placed timing, size and constraint coverage
# =============================================================================

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

proc report_slack {label} {
    puts "Slow corner, estimated parasitics, $label"
    foreach clock {clk_core clk_fab} {
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
        set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        puts "  worst setup slack $clock: $slack"
    }
    report_tns -digits 3
}

report_slack "after repair_design"

# A setup pass here shows what the netlist reaches once placed, and later
# stages start from its result. The iteration cap holds the stage to a few
# minutes on a netlist far from closure, where the pass stalls on one path.
# CI places without this pass to stay within its time, and says so.
if {![info exists ::env(PLACE_SETUP_REPAIR)] || $::env(PLACE_SETUP_REPAIR) != 0} {
    repair_timing -setup -skip_last_gasp -max_iterations 1000 -verbose
    report_slack "after repair_timing"
} else {
    puts "Setup repair skipped (PLACE_SETUP_REPAIR=0)"
}

# Repair buffers join the supplies
global_connect

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

set cells 0
set macros 0
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } else {
        incr cells
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        incr flops
    }
    if {[string match sg13g2_*gcp_* [$master getName]]} {
        incr gates
    }
}
puts "Placed: $cells cells, $flops scan flops, $gates clock gates, $macros macros"
report_design_area

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/3_4_place_timing.rpt
set worst [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] 0 9]
foreach path $worst {
    puts [format "%8.3f  %-50s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 -format full > $report_file
puts "Worst paths in $report_file"

# Worst endpoint of each unit
set unit_slack [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $endpoint .] 0]
    set slack [get_property $path slack]
    if {![dict exists $unit_slack $unit] || $slack < [lindex [dict get $unit_slack $unit] 0]} {
        dict set unit_slack $unit [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
}
dict for {unit worst_path} $unit_slack {
    puts [format "Unit %-16s %8.3f  %s -> %s" $unit {*}$worst_path]
}

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach error $unconstrained {
    puts [lindex $error 0]
    foreach pin [lrange $error 1 10] {
        puts "  $pin"
    }
}
if {[llength $unconstrained] > 0} {
    utl::error FLW 930 "Unconstrained endpoints after placement"
}
