# =============================================================================
# views.tcl    Timing view of the routed block at one corner
# =============================================================================

# The model is written without the SDC's driving cells, because
# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the chip look better than the block's own timing.
set sdc_in  [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(RESULTS_DIR)/6_final_views.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![string match "set_driving_cell *" $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# One corner a session, timed on sign-off's extraction of that corner
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 960 "views.tcl takes one corner a session, not $::env(CORNERS)"
}
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef]} {
    utl::error FLW 961 "No sign-off extraction for corner $corner: $spef"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef -corner $corner $spef
report_parasitic_annotation
set_propagated_clock [all_clocks]

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
