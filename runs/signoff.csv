name,figure,value
lzs_decomp,bench_tokens_per_cycle,3.22
lzs_decomp,cell_area_um2,9930.69
lzs_decomp,core_area_um2,30669.8
lzs_decomp,die_area_um2,32233.7
lzs_decomp,excepted_endpoints,390
lzs_decomp,exceptions,15
lzs_decomp,hold_slack_ns,0.00799
lzs_decomp,max_delays_ns,1
lzs_decomp,period_ns,1.111
lzs_decomp,power_mw,64.4621
lzs_decomp,setup_slack_ns,0.008766
lzs_decomp,synth_cells,58672
lzs_decomp,timed_endpoints,69953
lzs_decomp,wire_length_um,730732
lzs_decomp_eco,bench_tokens_per_cycle,3.22
lzs_decomp_eco,cell_area_um2,9938.3
lzs_decomp_eco,cells_added_or_moved,88
lzs_decomp_eco,core_area_um2,30669.8
lzs_decomp_eco,die_area_um2,32233.7
lzs_decomp_eco,excepted_endpoints,390
lzs_decomp_eco,exceptions,15
lzs_decomp_eco,hold_slack_ns,0.007859
lzs_decomp_eco,max_delays_ns,1
lzs_decomp_eco,period_ns,1.111
lzs_decomp_eco,power_mw,64.184
lzs_decomp_eco,registers_added,4
lzs_decomp_eco,setup_slack_ns,0.009478
lzs_decomp_eco,synth_cells,59080
lzs_decomp_eco,timed_endpoints,69968
lzs_decomp_eco,wire_length_um,732138
