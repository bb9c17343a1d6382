name,figure,value
batken_rdo,bench_group32_cycles,112
batken_rdo,bench_group_cycles,88
batken_rdo,bench_group_period_cycles,87
batken_rdo,bench_worst_context_group_cycles,205
batken_rdo,cell_area_um2,11280.2
batken_rdo,core_area_um2,37406.5
batken_rdo,die_area_um2,38346.5
batken_rdo,excepted_endpoints,986
batken_rdo,exceptions,10
batken_rdo,hold_slack_ns,0.004877
batken_rdo,max_delays_ns,0.909
batken_rdo,period_ns,0.909
batken_rdo,power_mw,65.0075
batken_rdo,setup_slack_ns,0.023071
batken_rdo,synth_cells,73594
batken_rdo,timed_endpoints,45011
batken_rdo,wire_length_um,643357
