name,figure,value
attn_partition,bench_draw1_token_cycles,16.18
attn_partition,bench_draw2_token_cycles,16.24
attn_partition,bench_draw3_token_cycles,16.15
attn_partition,bench_mbist_cycles,5363
attn_partition,bench_token_cycles,15.99
attn_partition,cell_area_um2,6627.12
attn_partition,core_area_um2,23685.2
attn_partition,die_area_um2,24354.7
attn_partition,excepted_endpoints,0
attn_partition,exceptions,2
attn_partition,hold_slack_ns,0.007264
attn_partition,period_ns,1.111
attn_partition,power_mw,63.5169
attn_partition,setup_slack_ns,0.010892
attn_partition,synth_cells,47484
attn_partition,timed_endpoints,35110
attn_partition,wire_length_um,242569
attn_slice,bench_draw1_token_cycles,16.18
attn_slice,bench_draw2_token_cycles,16.24
attn_slice,bench_draw3_token_cycles,16.15
attn_slice,bench_mbist_cycles,5363
attn_slice,bench_shortctx_token_cycles,33.32
attn_slice,bench_stream_token_cycles_1,15.87
attn_slice,bench_stream_token_cycles_2,15.919
attn_slice,bench_stream_token_cycles_4,15.928
attn_slice,bench_stream_token_cycles_ahead,15.928
attn_slice,bench_token_cycles,15.99
attn_slice,cell_area_um2,15335.2
attn_slice,core_area_um2,173336
attn_slice,die_area_um2,175595
attn_slice,excepted_endpoints,1096
attn_slice,exceptions,6
attn_slice,hold_slack_ns,-0.000115
attn_slice,max_delays_ns,1.111
attn_slice,period_ns,1.111
attn_slice,power_mw,301.62
attn_slice,setup_slack_ns,-0.071155
attn_slice,synth_cells,66134
attn_slice,timed_endpoints,138494
attn_slice,wire_length_um,1.22129e+06
