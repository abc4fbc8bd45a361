name,figure,value
rcw_part,bench_ct_latency_cycles,12
rcw_part,bench_cycles,11352
rcw_part,bench_in_cycles_per_beat,2
rcw_part,bench_out_cycles_per_bin_chirp,2
rcw_part,cell_area_um2,482130
rcw_part,core_area_um2,2.9164e+06
rcw_part,die_area_um2,2.96967e+06
rcw_part,excepted_endpoints,0
rcw_part,exceptions,8
rcw_part,hold_slack_ns,0.086216
rcw_part,period_ns,9.708
rcw_part,power_mw,16.0368
rcw_part,setup_slack_ns,0.837184
rcw_part,synth_cells,15985
rcw_part,timed_endpoints,32758
rcw_part,wire_length_um,1.75388e+06
rcw_top,bench_ct_latency_cycles,12
rcw_top,bench_cycles,11352
rcw_top,bench_in_cycles_per_beat,2
rcw_top,bench_out_cycles_per_bin_chirp,2
rcw_top,cell_area_um2,754787
rcw_top,core_area_um2,1.3247e+07
rcw_top,die_area_um2,1.43613e+07
rcw_top,excepted_endpoints,3762
rcw_top,exceptions,15
rcw_top,hold_slack_ns,0.060291
rcw_top,max_delays_ns,9.708
rcw_top,period_ns,9.708
rcw_top,power_mw,83.5151
rcw_top,setup_slack_ns,0.533062
rcw_top,synth_cells,17573
rcw_top,timed_endpoints,59047
rcw_top,wire_length_um,3.75358e+06
rcw_top_eco,bench_ct_latency_cycles,12
rcw_top_eco,bench_cycles,11352
rcw_top_eco,bench_in_cycles_per_beat,2
rcw_top_eco,bench_out_cycles_per_bin_chirp,2
rcw_top_eco,cell_area_um2,754787
rcw_top_eco,core_area_um2,1.3247e+07
rcw_top_eco,die_area_um2,1.43613e+07
rcw_top_eco,excepted_endpoints,3770
rcw_top_eco,exceptions,15
rcw_top_eco,hold_slack_ns,0.060291
rcw_top_eco,max_delays_ns,9.708
rcw_top_eco,period_ns,9.708
rcw_top_eco,power_mw,83.5236
rcw_top_eco,setup_slack_ns,0.535205
rcw_top_eco,synth_cells,17620
rcw_top_eco,timed_endpoints,59056
rcw_top_eco,wire_length_um,3.75547e+06
