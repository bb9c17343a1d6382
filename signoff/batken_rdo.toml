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
