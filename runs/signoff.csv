name,figure,value
ibanda,bench_throughput_mbps,2543
ibanda,cell_area_um2,3196.3
ibanda,core_area_um2,267462
ibanda,die_area_um2,267462
ibanda,excepted_endpoints,766
ibanda,exceptions,10
ibanda,hold_slack_ns,0.01064
ibanda,max_delays_ns,53.7035
ibanda,period_ns,0.7407
ibanda,power_mw,470.317
ibanda,setup_slack_ns,0.014755
ibanda,synth_cells,12537
ibanda,timed_endpoints,27755
ibanda,wire_length_um,286105
ibanda_final,bench_throughput_mbps,2541
ibanda_final,cell_area_um2,3263.85
ibanda_final,core_area_um2,267462
ibanda_final,die_area_um2,267462
ibanda_final,excepted_endpoints,766
ibanda_final,exceptions,10
ibanda_final,hold_slack_ns,0.010905
ibanda_final,max_delays_ns,53.7035
ibanda_final,period_ns,0.7407
ibanda_final,power_mw,485.728
ibanda_final,setup_slack_ns,0.028614
ibanda_final,synth_cells,12585
ibanda_final,timed_endpoints,27907
ibanda_final,wire_length_um,291279
ldpc_dec,bench_throughput_mbps,2543
ldpc_dec,cell_area_um2,10969.3
ldpc_dec,core_area_um2,43596.8
ldpc_dec,die_area_um2,43596.8
ldpc_dec,excepted_endpoints,8
ldpc_dec,exceptions,4
ldpc_dec,hold_slack_ns,0.010023
ldpc_dec,max_delays_ns,10.7407
ldpc_dec,period_ns,0.7407
ldpc_dec,power_mw,93.6285
ldpc_dec,row_utilisation_pct,52.2878
ldpc_dec,setup_slack_ns,0.019693
ldpc_dec,synth_cells,58053
ldpc_dec,timed_endpoints,65280
ldpc_dec,wire_length_um,980405
ldpc_dec_final,bench_throughput_mbps,2541
ldpc_dec_final,cell_area_um2,11772.4
ldpc_dec_final,core_area_um2,43596.8
ldpc_dec_final,die_area_um2,43596.8
ldpc_dec_final,excepted_endpoints,8
ldpc_dec_final,exceptions,4
ldpc_dec_final,flops_per_chain,1334.5
ldpc_dec_final,hold_slack_ns,0.006609
ldpc_dec_final,max_delays_ns,10.7407
ldpc_dec_final,period_ns,0.7407
ldpc_dec_final,power_mw,97.4153
ldpc_dec_final,row_utilisation_pct,56.0111
ldpc_dec_final,setup_slack_ns,0.021783
ldpc_dec_final,synth_cells,62476
ldpc_dec_final,timed_endpoints,68880
ldpc_dec_final,wire_length_um,1.13738e+06
llr_cond,bench_throughput_mbps,2543
llr_cond,cell_area_um2,6391.13
llr_cond,core_area_um2,42925.4
llr_cond,die_area_um2,42925.4
llr_cond,excepted_endpoints,8
llr_cond,exceptions,4
llr_cond,hold_slack_ns,0.007467
llr_cond,max_delays_ns,10.7407
llr_cond,period_ns,0.7407
llr_cond,power_mw,80.2219
llr_cond,setup_slack_ns,0.015852
llr_cond,synth_cells,28249
llr_cond,timed_endpoints,40324
llr_cond,wire_length_um,805940
