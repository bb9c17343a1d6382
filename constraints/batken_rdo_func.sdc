# Batken-RDO functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Scan held off
# The tester owns scan_en and scan_mode, and in functional mode both stay low, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n apb_presetn resid*_valid resid*_data* desc_valid desc_data* result_ready winres_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_mode scan_in*}]

# Loads
set_load 5 [get_ports {resid*_ready winres_valid winres_last winres_data*}]
set_load 10 [get_ports {desc_ready result_valid result_data* apb_prdata* apb_pready apb_pslverr scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival apb_pclk]

# Residual intake
set_input_delay {*}$core_clock -min 0 [get_ports {resid*_valid resid*_data*}]
set_input_delay {*}$core_clock -max 320 [get_ports {resid*_valid resid*_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports resid*_ready]
set_output_delay {*}$core_clock -max 320 [get_ports resid*_ready]

# Descriptors
set_input_delay {*}$core_clock -min 0 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_clock -max 450 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 450 [get_ports desc_ready]

# Winner residual
set_input_delay {*}$core_clock -min 0 [get_ports winres_ready]
set_input_delay {*}$core_clock -max 360 [get_ports winres_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {winres_valid winres_last winres_data*}]
set_output_delay {*}$core_clock -max 360 [get_ports {winres_valid winres_last winres_data*}]

# Results
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]
set_input_delay {*}$core_clock -max 410 [get_ports result_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {result_valid result_data*}]
set_output_delay {*}$core_clock -max 410 [get_ports {result_valid result_data*}]

# APB
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_clock -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan data, idle in this mode
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max 320 [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 320 [get_ports scan_out*]

# Resets
# Both reset pins are asynchronous and feed only a two-flop synchronizer each. We keep the path from the pin's
# driver to the synchronizer, 320 ps outside included, within one core period and check no hold against an edge
# that the pin does not follow. The bound ignores the synchronizer's clock latency, so the input delays count from
# the clock's edge, not from the registers' mean arrival. Otherwise the APB tree's insertion delay, about 500 ps
# with the delay at its root, would be taken out of the wire's budget while the capture side gets no credit for it.
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -max 320 [get_ports core_rst_n]
set_input_delay -clock apb_pclk -min 0 [get_ports apb_presetn]
set_input_delay -clock apb_pclk -max 320 [get_ports apb_presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# Clock crossings
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer, a Gray-coded count
# or the 448-bit staging that the four-phase handshake holds stable until it is acknowledged, so we bound each
# path to one core period and drop the hold check, which has no edge relation to stand on.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
