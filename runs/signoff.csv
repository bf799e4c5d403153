name,figure,value
gru_slice,cell_area_um2,4523.79
gru_slice,core_area_um2,18083.2
gru_slice,die_area_um2,18200.7
gru_slice,excepted_endpoints,0
gru_slice,exceptions,2
gru_slice,hold_slack_ns,0.00614
gru_slice,period_ns,1.25
gru_slice,power_mw,28.5757
gru_slice,setup_slack_ns,0.019508
gru_slice,synth_cells,31359
gru_slice,timed_endpoints,16802
gru_slice,wire_length_um,246616
gru_top,bench_products_per_cycle,8
gru_top,cell_area_um2,6456.29
gru_top,core_area_um2,111789
gru_top,die_area_um2,114585
gru_top,excepted_endpoints,2312
gru_top,exceptions,19
gru_top,hold_slack_ns,0.006979
gru_top,max_delays_ns,16.25
gru_top,period_ns,1.25
gru_top,power_mw,121.594
gru_top,setup_slack_ns,0.011641
gru_top,synth_cells,26061
gru_top,timed_endpoints,48018
gru_top,wire_length_um,592809
