# =============================================================================
# report_place.tcl    Placed timing, size and constraint coverage
# =============================================================================

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

proc report_slack {label} {
    puts "Slow corner, estimated parasitics, $label"
    foreach group {clk_core clk_fab asynchronous} {
        set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1 -corner slow]
        set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        puts "  worst setup slack $group: $slack"
    }
    report_tns -digits 3
}

report_slack "after repair_design"

# A setup pass here shows what the netlist reaches once placed, and later
# stages start from its result. It runs to its own end, which took under a
# minute once the buffer trees were sized by gain. CI places without this
# pass to stay within its time, and says so. Chained rebuffers are taken out
# and the pass repeated.
source [file join [file dirname [info script]] rebuffer_chains.tcl]

if {![info exists ::env(PLACE_SETUP_REPAIR)] || $::env(PLACE_SETUP_REPAIR) != 0} {
    repair_timing -setup -verbose
    report_slack "after repair_timing"
    if {[remove_rebuffer_chains] > 0} {
        repair_timing -setup -verbose
        report_slack "after chain removal and repair_timing"
    }
} else {
    puts "Setup repair skipped (PLACE_SETUP_REPAIR=0)"
}

# Functional mode as sign-off reads it, with both scan controls at 0
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_slack "func mode"
unset_case_analysis [get_ports {scan_mode scan_en}]

# Repair buffers join the supplies
global_connect

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

set cells 0
set macros 0
set flops 0
set gates 0
set ties 0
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
    if {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}
puts "Placed: $cells cells, $flops scan flops, $gates clock gates, $ties tie cells, $macros macros"
report_design_area

# -----------------------------------------------------------------------------
# Local density of the limited regions
# -----------------------------------------------------------------------------

# Density in 50 um windows, over the rows that each window holds. Windows with
# less than half their area in rows lie along a macro halo and are left out.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set window [expr {50 * $dbu}]
set region_file [open $::env(RESULTS_DIR)/density_regions.txt]
set regions [lmap line [split [string trim [read $region_file]] \n] {lmap value $line {expr {round($value * $dbu)}}}]
close $region_file
foreach region $regions {
    lassign $region left bottom right top
    set row_area [dict create]
    set cell_area [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top} {
            continue
        }
        set j [expr {([$box yMin] - $bottom) / $window}]
        for {set x [expr {max([$box xMin], $left)}]} {$x < min([$box xMax], $right)} {set x $next} {
            set i [expr {($x - $left) / $window}]
            set next [expr {min($left + ($i + 1) * $window, [$box xMax], $right)}]
            dict incr row_area "$i $j" [expr {($next - $x) * [$box dy] / 1000}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            continue
        }
        dict incr cell_area "[expr {($x - $left) / $window}] [expr {($y - $bottom) / $window}]" \
            [expr {[$master getWidth] * [$master getHeight] / 1000}]
    }
    set densities {}
    dict for {key area} $row_area {
        if {$area * 1000 >= $window * $window / 2} {
            set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
            lappend densities [expr {double($cells) / $area}]
        }
    }
    set densities [lsort -real $densities]
    puts [format "Local density (%.0f, %.0f) to (%.0f, %.0f): %d windows, mean %.3f, 95th percentile %.3f, highest %.3f" \
        {*}[lmap value $region {expr {double($value) / $dbu}}] [llength $densities] \
        [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}] \
        [lindex $densities [expr {int(0.95 * ([llength $densities] - 1))}]] [lindex $densities end]]
}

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
