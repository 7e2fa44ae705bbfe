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

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
