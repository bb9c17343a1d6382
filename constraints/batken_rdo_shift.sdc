# Batken-RDO scan shift mode, in ps and fF

# Both clocks come from the tester at 100 MHz and in phase, so paths between them are timed as one clock's.

# core_clk
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 -waveform {0 5000} [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Scan shift
# The tester holds scan_en and scan_mode high for the whole shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Scan chains
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max 4000 [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 4000 [get_ports scan_out*]

# APB
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_clock -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Core-side ports
set_input_delay {*}$core_clock -min 0 [get_ports {resid*_valid resid*_data* desc_valid desc_data* result_ready winres_ready}]
set_input_delay {*}$core_clock -max 320 [get_ports {resid*_valid resid*_data* desc_valid desc_data* result_ready winres_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {resid*_ready desc_ready result_valid result_data* winres_valid winres_last winres_data*}]
set_output_delay {*}$core_clock -max 320 [get_ports {resid*_ready desc_ready result_valid result_data* winres_valid winres_last winres_data*}]

# Resets
# In scan mode the reset pins bypass their synchronizers and the tester drives them like any other input, so they
# are timed against the clocks here.
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_clock -max 320 [get_ports core_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_presetn]
set_input_delay {*}$apb_clock -max 4000 [get_ports apb_presetn]
