name,figure,value
lzs_decomp,bench_tokens_per_cycle,3.22
lzs_decomp,cell_area_um2,9874.32
lzs_decomp,core_area_um2,30669.8
lzs_decomp,die_area_um2,32233.7
lzs_decomp,excepted_endpoints,390
lzs_decomp,exceptions,15
lzs_decomp,hold_slack_ns,0.008099
lzs_decomp,max_delays_ns,1
lzs_decomp,period_ns,1.111
lzs_decomp,power_mw,64.3754
lzs_decomp,setup_slack_ns,0.009514
lzs_decomp,synth_cells,58369
lzs_decomp,timed_endpoints,69618
lzs_decomp,wire_length_um,740525
lzs_decomp_eco,bench_tokens_per_cycle,3.22
lzs_decomp_eco,cell_area_um2,9881.33
lzs_decomp_eco,cells_added_or_moved,81
lzs_decomp_eco,core_area_um2,30669.8
lzs_decomp_eco,die_area_um2,32233.7
lzs_decomp_eco,excepted_endpoints,390
lzs_decomp_eco,exceptions,15
lzs_decomp_eco,hold_slack_ns,0.007272
lzs_decomp_eco,max_delays_ns,1
lzs_decomp_eco,period_ns,1.111
lzs_decomp_eco,power_mw,64.0979
lzs_decomp_eco,registers_added,4
lzs_decomp_eco,setup_slack_ns,0.00882
lzs_decomp_eco,synth_cells,58495
lzs_decomp_eco,timed_endpoints,69633
lzs_decomp_eco,wire_length_um,742204
