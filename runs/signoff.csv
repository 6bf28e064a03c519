name,figure,value
ibanda,bench_throughput_mbps,2543
ibanda,cell_area_um2,3301.55
ibanda,core_area_um2,275020
ibanda,die_area_um2,275020
ibanda,excepted_endpoints,766
ibanda,exceptions,10
ibanda,hold_slack_ns,0.006766
ibanda,max_delays_ns,53.7035
ibanda,period_ns,0.7407
ibanda,power_mw,556.491
ibanda,setup_slack_ns,0.027384
ibanda,synth_cells,12661
ibanda,timed_endpoints,27687
ibanda,wire_length_um,295341
ldpc_dec,bench_throughput_mbps,2543
ldpc_dec,cell_area_um2,11787
ldpc_dec,core_area_um2,45376.2
ldpc_dec,die_area_um2,45376.2
ldpc_dec,excepted_endpoints,8
ldpc_dec,exceptions,4
ldpc_dec,hold_slack_ns,0.008894
ldpc_dec,max_delays_ns,10.7407
ldpc_dec,period_ns,0.7407
ldpc_dec,power_mw,114.557
ldpc_dec,setup_slack_ns,0.020118
ldpc_dec,synth_cells,69068
ldpc_dec,timed_endpoints,65190
ldpc_dec,wire_length_um,1.03165e+06
llr_cond,bench_throughput_mbps,2543
llr_cond,cell_area_um2,6395.63
llr_cond,core_area_um2,50063.8
llr_cond,die_area_um2,50063.8
llr_cond,excepted_endpoints,8
llr_cond,exceptions,4
llr_cond,hold_slack_ns,0.017426
llr_cond,max_delays_ns,10.7407
llr_cond,period_ns,0.7407
llr_cond,power_mw,80.6112
llr_cond,setup_slack_ns,0.002267
llr_cond,synth_cells,28347
llr_cond,timed_endpoints,40310
llr_cond,wire_length_um,835729
