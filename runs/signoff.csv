name,figure,value
cn_slice-func,bench_long_codeword_cycles,17664
cn_slice-func,cell_area_um2,382171
cn_slice-func,core_area_um2,562870
cn_slice-func,die_area_um2,749250
cn_slice-func,excepted_endpoints,4656
cn_slice-func,exceptions,14
cn_slice-func,hold_slack_ns,0.046305
cn_slice-func,max_delays_ns,11
cn_slice-func,period_ns,8
cn_slice-func,power_mw,20.5576
cn_slice-func,setup_slack_ns,0
cn_slice-func,synth_cells,18571
cn_slice-func,timed_endpoints,33375
cn_slice-func,wire_length_um,1.26446e+06
cn_slice-shift,bench_long_codeword_cycles,17664
cn_slice-shift,cell_area_um2,382171
cn_slice-shift,core_area_um2,562870
cn_slice-shift,die_area_um2,749250
cn_slice-shift,excepted_endpoints,4656
cn_slice-shift,exceptions,14
cn_slice-shift,hold_slack_ns,0.046305
cn_slice-shift,max_delays_ns,11
cn_slice-shift,period_ns,8
cn_slice-shift,power_mw,3.35747
cn_slice-shift,setup_slack_ns,0
cn_slice-shift,synth_cells,18571
cn_slice-shift,timed_endpoints,33375
cn_slice-shift,wire_length_um,1.26446e+06
ldpc_dec-func,bench_long_codeword_cycles,17664
ldpc_dec-func,cell_area_um2,902617
ldpc_dec-func,core_area_um2,6.97987e+06
ldpc_dec-func,die_area_um2,6.9984e+06
ldpc_dec-func,excepted_endpoints,16701
ldpc_dec-func,exceptions,31
ldpc_dec-func,hold_slack_ns,0.071564
ldpc_dec-func,max_delays_ns,13
ldpc_dec-func,period_ns,8
ldpc_dec-func,power_mw,177.106
ldpc_dec-func,setup_slack_ns,0.203206
ldpc_dec-func,synth_cells,44726
ldpc_dec-func,timed_endpoints,68112
ldpc_dec-func,wire_length_um,6.67421e+06
ldpc_dec-shift,bench_long_codeword_cycles,17664
ldpc_dec-shift,cell_area_um2,902617
ldpc_dec-shift,core_area_um2,6.97987e+06
ldpc_dec-shift,die_area_um2,6.9984e+06
ldpc_dec-shift,excepted_endpoints,16701
ldpc_dec-shift,exceptions,31
ldpc_dec-shift,hold_slack_ns,0.071564
ldpc_dec-shift,max_delays_ns,13
ldpc_dec-shift,period_ns,8
ldpc_dec-shift,power_mw,20.451
ldpc_dec-shift,setup_slack_ns,0.203206
ldpc_dec-shift,synth_cells,44726
ldpc_dec-shift,timed_endpoints,68112
ldpc_dec-shift,wire_length_um,6.67421e+06
