name,figure,value
nitratine_fcd,bench_decode_cycles,55006
nitratine_fcd,cell_area_um2,1.33225e+06
nitratine_fcd,core_area_um2,5.72395e+06
nitratine_fcd,die_area_um2,5.90542e+06
nitratine_fcd,excepted_endpoints,20638
nitratine_fcd,exceptions,13
nitratine_fcd,hold_slack_ns,0.050141
nitratine_fcd,max_delays_ns,48.474
nitratine_fcd,period_ns,8.474
nitratine_fcd,power_mw,99.3934
nitratine_fcd,setup_slack_ns,0.302429
nitratine_fcd,synth_cells,110110
nitratine_fcd,timed_endpoints,58005
nitratine_fcd,wire_length_um,6.89004e+06
nitratine_fcd_eco,bench_decode_cycles,55006
nitratine_fcd_eco,cell_area_um2,1.33491e+06
nitratine_fcd_eco,core_area_um2,5.72395e+06
nitratine_fcd_eco,die_area_um2,5.90542e+06
nitratine_fcd_eco,eco_cells_added_moved,331
nitratine_fcd_eco,excepted_endpoints,20674
nitratine_fcd_eco,exceptions,13
nitratine_fcd_eco,hold_slack_ns,0.050137
nitratine_fcd_eco,max_delays_ns,48.474
nitratine_fcd_eco,period_ns,8.474
nitratine_fcd_eco,power_mw,99.476
nitratine_fcd_eco,setup_slack_ns,0.264637
nitratine_fcd_eco,synth_cells,110321
nitratine_fcd_eco,timed_endpoints,58103
nitratine_fcd_eco,wire_length_um,6.94492e+06
