name,figure,value
cn_slice-func,bench_long_codeword_cycles,17664
cn_slice-func,cell_area_um2,381361
cn_slice-func,core_area_um2,559811
cn_slice-func,die_area_um2,749250
cn_slice-func,excepted_endpoints,4656
cn_slice-func,exceptions,14
cn_slice-func,hold_slack_ns,0.064483
cn_slice-func,max_delays_ns,11
cn_slice-func,period_ns,8
cn_slice-func,power_mw,20.368
cn_slice-func,setup_slack_ns,0
cn_slice-func,synth_cells,18571
cn_slice-func,timed_endpoints,33375
cn_slice-func,wire_length_um,1.25174e+06
cn_slice-shift,bench_long_codeword_cycles,17664
cn_slice-shift,cell_area_um2,381361
cn_slice-shift,core_area_um2,559811
cn_slice-shift,die_area_um2,749250
cn_slice-shift,excepted_endpoints,4656
cn_slice-shift,exceptions,14
cn_slice-shift,hold_slack_ns,0.064483
cn_slice-shift,max_delays_ns,11
cn_slice-shift,period_ns,8
cn_slice-shift,power_mw,3.30844
cn_slice-shift,setup_slack_ns,0
cn_slice-shift,synth_cells,18571
cn_slice-shift,timed_endpoints,33375
cn_slice-shift,wire_length_um,1.25174e+06
ldpc_dec-func,bench_long_codeword_cycles,17664
ldpc_dec-func,cell_area_um2,1.04452e+06
ldpc_dec-func,core_area_um2,6.97987e+06
ldpc_dec-func,die_area_um2,6.9984e+06
ldpc_dec-func,excepted_endpoints,16814
ldpc_dec-func,exceptions,31
ldpc_dec-func,hold_slack_ns,0.052797
ldpc_dec-func,max_delays_ns,13
ldpc_dec-func,period_ns,8
ldpc_dec-func,power_mw,184.257
ldpc_dec-func,setup_slack_ns,0.182771
ldpc_dec-func,synth_cells,44632
ldpc_dec-func,timed_endpoints,68070
ldpc_dec-func,wire_length_um,6.87764e+06
ldpc_dec-shift,bench_long_codeword_cycles,17664
ldpc_dec-shift,cell_area_um2,1.04452e+06
ldpc_dec-shift,core_area_um2,6.97987e+06
ldpc_dec-shift,die_area_um2,6.9984e+06
ldpc_dec-shift,excepted_endpoints,16814
ldpc_dec-shift,exceptions,31
ldpc_dec-shift,hold_slack_ns,0.052797
ldpc_dec-shift,max_delays_ns,13
ldpc_dec-shift,period_ns,8
ldpc_dec-shift,power_mw,21.2501
ldpc_dec-shift,setup_slack_ns,0.182771
ldpc_dec-shift,synth_cells,44632
ldpc_dec-shift,timed_endpoints,68070
ldpc_dec-shift,wire_length_um,6.87764e+06
