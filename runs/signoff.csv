name,figure,value
ibanda,bench_throughput_mbps,2542
ibanda,cell_area_um2,3197.66
ibanda,core_area_um2,267462
ibanda,die_area_um2,267462
ibanda,excepted_endpoints,786
ibanda,exceptions,13
ibanda,hold_slack_ns,0.010302
ibanda,max_delays_ns,54.3035
ibanda,period_ns,0.7407
ibanda,power_mw,470.697
ibanda,setup_slack_ns,0.020477
ibanda,synth_cells,12507
ibanda,timed_endpoints,27786
ibanda,wire_length_um,298518
ibanda_eco,bench_throughput_mbps,2542
ibanda_eco,cell_area_um2,3255.58
ibanda_eco,core_area_um2,267462
ibanda_eco,die_area_um2,267462
ibanda_eco,excepted_endpoints,766
ibanda_eco,exceptions,10
ibanda_eco,hold_slack_ns,0.008583
ibanda_eco,max_delays_ns,53.7035
ibanda_eco,period_ns,0.7407
ibanda_eco,power_mw,470.707
ibanda_eco,setup_slack_ns,0.011119
ibanda_eco,synth_cells,12566
ibanda_eco,timed_endpoints,27770
ibanda_eco,wire_length_um,306008
ibanda_final,bench_throughput_mbps,2540
ibanda_final,cell_area_um2,3198.37
ibanda_final,core_area_um2,267462
ibanda_final,die_area_um2,267462
ibanda_final,excepted_endpoints,786
ibanda_final,exceptions,13
ibanda_final,hold_slack_ns,0.002613
ibanda_final,max_delays_ns,54.3035
ibanda_final,period_ns,0.7407
ibanda_final,power_mw,479.449
ibanda_final,setup_slack_ns,0.019317
ibanda_final,synth_cells,12474
ibanda_final,timed_endpoints,27934
ibanda_final,wire_length_um,301014
ibanda_final_eco,bench_throughput_mbps,2540
ibanda_final_eco,cell_area_um2,3286.87
ibanda_final_eco,core_area_um2,267462
ibanda_final_eco,die_area_um2,267462
ibanda_final_eco,excepted_endpoints,766
ibanda_final_eco,exceptions,10
ibanda_final_eco,hold_slack_ns,0.011005
ibanda_final_eco,max_delays_ns,53.7035
ibanda_final_eco,period_ns,0.7407
ibanda_final_eco,power_mw,479.703
ibanda_final_eco,setup_slack_ns,0.012676
ibanda_final_eco,synth_cells,12642
ibanda_final_eco,timed_endpoints,27918
ibanda_final_eco,wire_length_um,299987
ldpc_dec,bench_throughput_mbps,2542
ldpc_dec,cell_area_um2,10998.3
ldpc_dec,core_area_um2,43596.8
ldpc_dec,die_area_um2,43596.8
ldpc_dec,excepted_endpoints,8
ldpc_dec,exceptions,4
ldpc_dec,hold_slack_ns,0.009512
ldpc_dec,max_delays_ns,10.7407
ldpc_dec,period_ns,0.7407
ldpc_dec,power_mw,93.7862
ldpc_dec,row_utilisation_pct,52.422
ldpc_dec,setup_slack_ns,0.018109
ldpc_dec,synth_cells,58053
ldpc_dec,timed_endpoints,65280
ldpc_dec,wire_length_um,991398
ldpc_dec_final,bench_throughput_mbps,2540
ldpc_dec_final,cell_area_um2,11725.8
ldpc_dec_final,core_area_um2,43596.8
ldpc_dec_final,die_area_um2,43596.8
ldpc_dec_final,excepted_endpoints,8
ldpc_dec_final,exceptions,4
ldpc_dec_final,flops_per_chain,1334.5
ldpc_dec_final,hold_slack_ns,0.009827
ldpc_dec_final,max_delays_ns,10.7407
ldpc_dec_final,period_ns,0.7407
ldpc_dec_final,power_mw,95.9873
ldpc_dec_final,row_utilisation_pct,55.795
ldpc_dec_final,setup_slack_ns,0.007289
ldpc_dec_final,synth_cells,62476
ldpc_dec_final,timed_endpoints,68880
ldpc_dec_final,wire_length_um,1.13179e+06
llr_cond,bench_throughput_mbps,2542
llr_cond,cell_area_um2,6444.27
llr_cond,core_area_um2,40189.9
llr_cond,die_area_um2,40189.9
llr_cond,excepted_endpoints,8
llr_cond,exceptions,4
llr_cond,hold_slack_ns,0.00451
llr_cond,max_delays_ns,10.7407
llr_cond,period_ns,0.7407
llr_cond,power_mw,79.8822
llr_cond,setup_slack_ns,0.014401
llr_cond,synth_cells,27726
llr_cond,timed_endpoints,41946
llr_cond,wire_length_um,831952
