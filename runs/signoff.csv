name,figure,value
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
