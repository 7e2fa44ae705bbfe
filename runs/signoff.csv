name,figure,value
nitratine_fcd,bench_decode_cycles,55006
nitratine_fcd,cell_area_um2,1.33493e+06
nitratine_fcd,core_area_um2,5.72395e+06
nitratine_fcd,die_area_um2,5.90542e+06
nitratine_fcd,excepted_endpoints,20638
nitratine_fcd,exceptions,13
nitratine_fcd,hold_slack_ns,0.050793
nitratine_fcd,max_delays_ns,48.474
nitratine_fcd,period_ns,8.474
nitratine_fcd,power_mw,99.4862
nitratine_fcd,setup_slack_ns,0.309958
nitratine_fcd,synth_cells,110110
nitratine_fcd,timed_endpoints,57977
nitratine_fcd,wire_length_um,6.89253e+06
