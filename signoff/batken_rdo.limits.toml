# Batken-RDO sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Clock ports
[[timing.port]]
name = ["core_clk", "apb_pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Residual intake, abutting the prediction engine
[[timing.port]]
name = ["resid*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Candidate descriptors, from the CTU controller across the core
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Winner residual, to the abutting transform stage
[[timing.port]]
name = ["winres_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Results
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan, in shift at 100 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port in either mode, held to the tightest functional budget
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput: sixteen 16x16 candidates of twelve header bins each, read-out and base reload included
[[goal]]
figure = "bench_group_cycles"
max = 96

[[goal]]
figure = "bench_group_period_cycles"
max = 96

# Outline at RTL freeze: 53% starting utilization, 1.25 tall to wide (die 175.122 x 218.970 um)
[[goal]]
figure = "die_area_um2"
max = 38347
