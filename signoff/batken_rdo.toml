include = "signoff/batken_rdo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/batken_rdo/base/1_2_yosys.v"
odb = "build/flow/results/asap7/batken_rdo/base/6_final.odb"
gds = "build/flow/results/asap7/batken_rdo/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/batken_rdo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batken_rdo_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops after the floorplan and stitches the eight chains after global placement; in the RTL the scan outputs are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of the last chain, between the last core_clk flop and the first apb_pclk flop"
