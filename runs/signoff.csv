name,figure,value
agg_slice,bench_rows_per_kcycle,4934
agg_slice,cell_area_um2,5722.88
agg_slice,core_area_um2,15762.8
agg_slice,die_area_um2,16866.2
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.004722
agg_slice,period_ns,1
agg_slice,power_mw,22.9832
agg_slice,setup_slack_ns,0.002728
agg_slice,synth_cells,29991
agg_slice,timed_endpoints,34395
agg_slice,wire_length_um,342177
rorqual_agg,bench_rows_per_kcycle,4939
rorqual_agg,cell_area_um2,14128.6
rorqual_agg,core_area_um2,207756
rorqual_agg,die_area_um2,210869
rorqual_agg,excepted_endpoints,1256
rorqual_agg,exceptions,10
rorqual_agg,hold_slack_ns,-0.05139
rorqual_agg,max_delays_ns,11
rorqual_agg,period_ns,1
rorqual_agg,setup_slack_ns,-0.268908
rorqual_agg,synth_cells,62047
rorqual_agg,timed_endpoints,70252
rorqual_agg,wire_length_um,1.67033e+06
