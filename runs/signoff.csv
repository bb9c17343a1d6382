name,figure,value
batken_rdo,bench_group32_cycles,112
batken_rdo,bench_group_cycles,88
batken_rdo,bench_group_period_cycles,87
batken_rdo,bench_worst_context_group_cycles,205
batken_rdo,cell_area_um2,11425.2
batken_rdo,core_area_um2,37605.3
batken_rdo,die_area_um2,38547.7
batken_rdo,excepted_endpoints,986
batken_rdo,exceptions,10
batken_rdo,hold_slack_ns,-0.102896
batken_rdo,max_delays_ns,0.909
batken_rdo,period_ns,0.909
batken_rdo,power_mw,63.4447
batken_rdo,setup_slack_ns,0.026823
batken_rdo,synth_cells,74587
batken_rdo,timed_endpoints,45111
batken_rdo,wire_length_um,644063
