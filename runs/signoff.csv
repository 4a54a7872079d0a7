name,figure,value
ldpc_decoder,bench_cycles,656
ldpc_decoder,bench_throughput_mbps,24582
ldpc_decoder,cell_area_um2,9046.6
ldpc_decoder,core_area_um2,44910
ldpc_decoder,die_area_um2,44910
ldpc_decoder,excepted_endpoints,864
ldpc_decoder,exceptions,10
ldpc_decoder,hold_slack_ns,0.009227
ldpc_decoder,max_delays_ns,0.889
ldpc_decoder,period_ns,0.889
ldpc_decoder,power_mw,74.0275
ldpc_decoder,setup_slack_ns,0.053875
ldpc_decoder,synth_cells,54590
ldpc_decoder,timed_endpoints,41624
ldpc_decoder,wire_length_um,865592
ldpc_decoder_eco,bench_cycles,656
ldpc_decoder_eco,bench_throughput_mbps,24582
ldpc_decoder_eco,cell_area_um2,9160.48
ldpc_decoder_eco,core_area_um2,44910
ldpc_decoder_eco,die_area_um2,44910
ldpc_decoder_eco,excepted_endpoints,864
ldpc_decoder_eco,exceptions,10
ldpc_decoder_eco,hold_slack_ns,0.002093
ldpc_decoder_eco,max_delays_ns,0.889
ldpc_decoder_eco,period_ns,0.889
ldpc_decoder_eco,power_mw,72.715
ldpc_decoder_eco,setup_slack_ns,0.013611
ldpc_decoder_eco,synth_cells,54890
ldpc_decoder_eco,timed_endpoints,41568
ldpc_decoder_eco,wire_length_um,881380
ldpc_decoder_fast,bench_cycles,656
ldpc_decoder_fast,bench_throughput_mbps,26235
ldpc_decoder_fast,cell_area_um2,9043.25
ldpc_decoder_fast,core_area_um2,44910
ldpc_decoder_fast,die_area_um2,44910
ldpc_decoder_fast,excepted_endpoints,864
ldpc_decoder_fast,exceptions,10
ldpc_decoder_fast,hold_slack_ns,0.007844
ldpc_decoder_fast,max_delays_ns,0.833
ldpc_decoder_fast,period_ns,0.833
ldpc_decoder_fast,power_mw,77.3262
ldpc_decoder_fast,setup_slack_ns,0.04067
ldpc_decoder_fast,synth_cells,54590
ldpc_decoder_fast,timed_endpoints,41624
ldpc_decoder_fast,wire_length_um,865648
ldpc_decoder_fast_eco,bench_cycles,656
ldpc_decoder_fast_eco,bench_throughput_mbps,26235
ldpc_decoder_fast_eco,cell_area_um2,9162.93
ldpc_decoder_fast_eco,core_area_um2,44910
ldpc_decoder_fast_eco,die_area_um2,44910
ldpc_decoder_fast_eco,excepted_endpoints,864
ldpc_decoder_fast_eco,exceptions,10
ldpc_decoder_fast_eco,hold_slack_ns,0.010412
ldpc_decoder_fast_eco,max_delays_ns,0.833
ldpc_decoder_fast_eco,period_ns,0.833
ldpc_decoder_fast_eco,power_mw,77.216
ldpc_decoder_fast_eco,setup_slack_ns,0.018998
ldpc_decoder_fast_eco,synth_cells,54890
ldpc_decoder_fast_eco,timed_endpoints,41568
ldpc_decoder_fast_eco,wire_length_um,857601
ldpc_decoder_fast_recovered,bench_cycles,656
ldpc_decoder_fast_recovered,bench_throughput_mbps,26235
ldpc_decoder_fast_recovered,cell_area_um2,9043.25
ldpc_decoder_fast_recovered,core_area_um2,44910
ldpc_decoder_fast_recovered,die_area_um2,44910
ldpc_decoder_fast_recovered,excepted_endpoints,864
ldpc_decoder_fast_recovered,exceptions,10
ldpc_decoder_fast_recovered,hold_slack_ns,0.008276
ldpc_decoder_fast_recovered,max_delays_ns,0.833
ldpc_decoder_fast_recovered,period_ns,0.833
ldpc_decoder_fast_recovered,power_mw,77.1788
ldpc_decoder_fast_recovered,setup_slack_ns,0.016815
ldpc_decoder_fast_recovered,synth_cells,54590
ldpc_decoder_fast_recovered,timed_endpoints,41624
ldpc_decoder_fast_recovered,wire_length_um,865648
ldpc_decoder_recovered,bench_cycles,656
ldpc_decoder_recovered,bench_throughput_mbps,24582
ldpc_decoder_recovered,cell_area_um2,9046.6
ldpc_decoder_recovered,core_area_um2,44910
ldpc_decoder_recovered,die_area_um2,44910
ldpc_decoder_recovered,excepted_endpoints,864
ldpc_decoder_recovered,exceptions,10
ldpc_decoder_recovered,hold_slack_ns,0.007684
ldpc_decoder_recovered,max_delays_ns,0.889
ldpc_decoder_recovered,period_ns,0.889
ldpc_decoder_recovered,power_mw,73.718
ldpc_decoder_recovered,setup_slack_ns,0.017331
ldpc_decoder_recovered,synth_cells,54590
ldpc_decoder_recovered,timed_endpoints,41624
ldpc_decoder_recovered,wire_length_um,865592
ldpc_decoder_rectangle,bench_cycles,656
ldpc_decoder_rectangle,bench_throughput_mbps,24582
ldpc_decoder_rectangle,cell_area_um2,9098.37
ldpc_decoder_rectangle,core_area_um2,42358
ldpc_decoder_rectangle,die_area_um2,42358
ldpc_decoder_rectangle,excepted_endpoints,864
ldpc_decoder_rectangle,exceptions,10
ldpc_decoder_rectangle,hold_slack_ns,0.004783
ldpc_decoder_rectangle,max_delays_ns,0.889
ldpc_decoder_rectangle,period_ns,0.889
ldpc_decoder_rectangle,power_mw,73.3198
ldpc_decoder_rectangle,setup_slack_ns,0.045961
ldpc_decoder_rectangle,synth_cells,54890
ldpc_decoder_rectangle,timed_endpoints,41568
ldpc_decoder_rectangle,wire_length_um,862695
ldpc_decoder_rectangle_recovered,bench_cycles,656
ldpc_decoder_rectangle_recovered,bench_throughput_mbps,24582
ldpc_decoder_rectangle_recovered,cell_area_um2,9098.37
ldpc_decoder_rectangle_recovered,core_area_um2,42358
ldpc_decoder_rectangle_recovered,die_area_um2,42358
ldpc_decoder_rectangle_recovered,excepted_endpoints,864
ldpc_decoder_rectangle_recovered,exceptions,10
ldpc_decoder_rectangle_recovered,hold_slack_ns,0.004443
ldpc_decoder_rectangle_recovered,max_delays_ns,0.889
ldpc_decoder_rectangle_recovered,period_ns,0.889
ldpc_decoder_rectangle_recovered,power_mw,73.1169
ldpc_decoder_rectangle_recovered,setup_slack_ns,0.007434
ldpc_decoder_rectangle_recovered,synth_cells,54890
ldpc_decoder_rectangle_recovered,timed_endpoints,41568
ldpc_decoder_rectangle_recovered,wire_length_um,862695
