name,figure,value
nitratine_fcd,bench_decode_cycles,55006
nitratine_fcd,cell_area_um2,1.34206e+06
nitratine_fcd,core_area_um2,5.72395e+06
nitratine_fcd,die_area_um2,5.90542e+06
nitratine_fcd,excepted_endpoints,20652
nitratine_fcd,exceptions,13
nitratine_fcd,hold_slack_ns,0.052456
nitratine_fcd,max_delays_ns,48.474
nitratine_fcd,period_ns,8.474
nitratine_fcd,power_mw,99.292
nitratine_fcd,setup_slack_ns,0.211876
nitratine_fcd,synth_cells,110110
nitratine_fcd,timed_endpoints,58020
nitratine_fcd,wire_length_um,6.72304e+06
nitratine_fcd_eco,bench_decode_cycles,55006
nitratine_fcd_eco,cell_area_um2,1.34483e+06
nitratine_fcd_eco,core_area_um2,5.72395e+06
nitratine_fcd_eco,die_area_um2,5.90542e+06
nitratine_fcd_eco,eco_cells_added_moved,327
nitratine_fcd_eco,excepted_endpoints,20688
nitratine_fcd_eco,exceptions,13
nitratine_fcd_eco,hold_slack_ns,0.052546
nitratine_fcd_eco,max_delays_ns,48.474
nitratine_fcd_eco,period_ns,8.474
nitratine_fcd_eco,power_mw,99.3636
nitratine_fcd_eco,setup_slack_ns,0.232214
nitratine_fcd_eco,synth_cells,110321
nitratine_fcd_eco,timed_endpoints,58118
nitratine_fcd_eco,wire_length_um,6.76542e+06
nitratine_fcd_meco,bench_decode_cycles,55006
nitratine_fcd_meco,cell_area_um2,1.34483e+06
nitratine_fcd_meco,core_area_um2,5.72395e+06
nitratine_fcd_meco,die_area_um2,5.90542e+06
nitratine_fcd_meco,excepted_endpoints,20692
nitratine_fcd_meco,exceptions,13
nitratine_fcd_meco,hold_slack_ns,0.052546
nitratine_fcd_meco,max_delays_ns,48.474
nitratine_fcd_meco,period_ns,8.474
nitratine_fcd_meco,power_mw,99.3806
nitratine_fcd_meco,setup_slack_ns,0.232214
nitratine_fcd_meco,synth_cells,111075
nitratine_fcd_meco,timed_endpoints,58132
nitratine_fcd_meco,wire_length_um,6.77705e+06
