name,figure,value
nitratine_fcd,bench_decode_cycles,61875
nitratine_fcd,bench_decode_cycles_typical,55006
nitratine_fcd,cell_area_um2,1.34226e+06
nitratine_fcd,core_area_um2,5.72395e+06
nitratine_fcd,die_area_um2,5.90542e+06
nitratine_fcd,excepted_endpoints,20652
nitratine_fcd,exceptions,13
nitratine_fcd,hold_slack_ns,0.049947
nitratine_fcd,max_delays_ns,48.474
nitratine_fcd,period_ns,8.474
nitratine_fcd,power_mw,98.7859
nitratine_fcd,setup_slack_ns,0.355124
nitratine_fcd,synth_cells,110635
nitratine_fcd,timed_endpoints,58020
nitratine_fcd,wire_length_um,6.70758e+06
nitratine_fcd_eco,bench_decode_cycles,61875
nitratine_fcd_eco,bench_decode_cycles_typical,55006
nitratine_fcd_eco,cell_area_um2,1.34534e+06
nitratine_fcd_eco,core_area_um2,5.72395e+06
nitratine_fcd_eco,die_area_um2,5.90542e+06
nitratine_fcd_eco,eco_cells_added_moved,375
nitratine_fcd_eco,excepted_endpoints,20688
nitratine_fcd_eco,exceptions,13
nitratine_fcd_eco,hold_slack_ns,0.049842
nitratine_fcd_eco,max_delays_ns,48.474
nitratine_fcd_eco,period_ns,8.474
nitratine_fcd_eco,power_mw,98.8692
nitratine_fcd_eco,setup_slack_ns,0.19611
nitratine_fcd_eco,synth_cells,110487
nitratine_fcd_eco,timed_endpoints,58118
nitratine_fcd_eco,wire_length_um,6.75519e+06
nitratine_fcd_meco,bench_decode_cycles,61875
nitratine_fcd_meco,bench_decode_cycles_typical,55006
nitratine_fcd_meco,cell_area_um2,1.34534e+06
nitratine_fcd_meco,core_area_um2,5.72395e+06
nitratine_fcd_meco,die_area_um2,5.90542e+06
nitratine_fcd_meco,excepted_endpoints,20692
nitratine_fcd_meco,exceptions,13
nitratine_fcd_meco,hold_slack_ns,0.049842
nitratine_fcd_meco,max_delays_ns,48.474
nitratine_fcd_meco,period_ns,8.474
nitratine_fcd_meco,power_mw,98.89
nitratine_fcd_meco,setup_slack_ns,0.19611
nitratine_fcd_meco,synth_cells,110944
nitratine_fcd_meco,timed_endpoints,58132
nitratine_fcd_meco,wire_length_um,6.76899e+06
