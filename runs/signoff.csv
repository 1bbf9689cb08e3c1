name,figure,value
sce,bench_pass_tail_cycles,6686
sce,bench_window_cycles,3454
sce,cell_area_um2,2.45838e+06
sce,core_area_um2,6.35297e+06
sce,die_area_um2,6.45236e+06
sce,excepted_endpoints,40786
sce,exceptions,10
sce,hold_slack_ns,0.017293
sce,max_delays_ns,48.47
sce,period_ns,8.47
sce,power_mw,38.5301
sce,setup_slack_ns,0.101686
sce,synth_cells,112590
sce,timed_endpoints,144536
sce,wire_length_um,8.46323e+06
sce_sky130,bench_pass_tail_cycles,6680
sce_sky130,bench_window_cycles,3448
sce_sky130,cell_area_um2,966333
sce_sky130,core_area_um2,0
sce_sky130,die_area_um2,0
sce_sky130,synth_cells,86809
sce_sky130,wire_length_um,0
