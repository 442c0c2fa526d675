name,figure,value
kyle_rnc,bench_hop_cycles,19990
kyle_rnc,bench_speaker_latency,542
kyle_rnc,cell_area_um2,1.023e+06
kyle_rnc,core_area_um2,9.0522e+06
kyle_rnc,die_area_um2,9.31063e+06
kyle_rnc,excepted_endpoints,430
kyle_rnc,exceptions,10
kyle_rnc,hold_slack_ns,0.038612
kyle_rnc,max_delays_ns,9.433
kyle_rnc,period_ns,9.433
kyle_rnc,power_mw,165.724
kyle_rnc,setup_slack_ns,0.471188
kyle_rnc,synth_cells,67311
kyle_rnc,timed_endpoints,71933
kyle_rnc,wire_length_um,7.23601e+06
kyle_rnc_1_1,bench_hop_cycles,19990
kyle_rnc_1_1,bench_speaker_latency,542
kyle_rnc_1_1,cell_area_um2,1.00278e+06
kyle_rnc_1_1,core_area_um2,9.0522e+06
kyle_rnc_1_1,die_area_um2,9.31063e+06
kyle_rnc_1_1,excepted_endpoints,430
kyle_rnc_1_1,exceptions,10
kyle_rnc_1_1,hold_slack_ns,0.051744
kyle_rnc_1_1,max_delays_ns,9.433
kyle_rnc_1_1,period_ns,9.433
kyle_rnc_1_1,power_mw,238.755
kyle_rnc_1_1,setup_slack_ns,0.106229
kyle_rnc_1_1,synth_cells,68195
kyle_rnc_1_1,timed_endpoints,71503
kyle_rnc_1_1,wire_length_um,6.92319e+06
kyle_rnc_1_3,bench_hop_cycles,19990
kyle_rnc_1_3,bench_speaker_latency,542
kyle_rnc_1_3,cell_area_um2,1.02801e+06
kyle_rnc_1_3,core_area_um2,9.0522e+06
kyle_rnc_1_3,die_area_um2,9.31063e+06
kyle_rnc_1_3,excepted_endpoints,430
kyle_rnc_1_3,exceptions,10
kyle_rnc_1_3,hold_slack_ns,0.084508
kyle_rnc_1_3,max_delays_ns,9.433
kyle_rnc_1_3,period_ns,9.433
kyle_rnc_1_3,power_mw,247.39
kyle_rnc_1_3,setup_slack_ns,0.415882
kyle_rnc_1_3,synth_cells,67485
kyle_rnc_1_3,timed_endpoints,71667
kyle_rnc_1_3,wire_length_um,7.0243e+06
