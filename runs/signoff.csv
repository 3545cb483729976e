name,figure,value
cn_slice-func,bench_long_codeword_cycles,17664
cn_slice-func,cell_area_um2,378616
cn_slice-func,core_area_um2,560143
cn_slice-func,die_area_um2,749250
cn_slice-func,excepted_endpoints,4656
cn_slice-func,exceptions,14
cn_slice-func,hold_slack_ns,0.063016
cn_slice-func,max_delays_ns,11
cn_slice-func,period_ns,8
cn_slice-func,power_mw,20.4252
cn_slice-func,setup_slack_ns,0
cn_slice-func,synth_cells,18408
cn_slice-func,timed_endpoints,33375
cn_slice-func,wire_length_um,1.20324e+06
cn_slice-shift,bench_long_codeword_cycles,17664
cn_slice-shift,cell_area_um2,378616
cn_slice-shift,core_area_um2,560143
cn_slice-shift,die_area_um2,749250
cn_slice-shift,excepted_endpoints,4656
cn_slice-shift,exceptions,14
cn_slice-shift,hold_slack_ns,0.063016
cn_slice-shift,max_delays_ns,11
cn_slice-shift,period_ns,8
cn_slice-shift,power_mw,3.24308
cn_slice-shift,setup_slack_ns,0
cn_slice-shift,synth_cells,18408
cn_slice-shift,timed_endpoints,33375
cn_slice-shift,wire_length_um,1.20324e+06
