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
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer; in scan mode the synchronizers pass the pins through"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable", "u_apb.init_req", "u_snapshot.init_ack", "u_status.error_toggle", "u_status.groups_gray", "u_status.status_active", "u_status.status_core_reset"]
reason = "level signals and toggles, each bit into a two-flop synchronizer; the group count crosses in Gray code, one bit per core edge, and is read only while CORE_RESET is clear"

[[crossing]]
scheme = "qualified"
from = ["u_apb.init_slot", "u_apb.init_data"]
to = ["u_snap_hi.u_macro.addr_in", "u_snap_lo.u_macro.addr_in", "u_snap_hi.u_macro.wd_in", "u_snap_lo.u_macro.wd_in"]
reason = "initialization slot and data (the RTL's init_word registers, named after the APB unit's init_data output in the netlist), held stable by the four-phase handshake; the snapshot writes them only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_apb.init_data"]
to = ["scan_out"]
reason = "the last scan chain ends on the APB flops, so its scan output leaves from apb_pclk; it carries nothing outside shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops after the floorplan and stitches the eight chains after global placement; in the RTL the scan outputs are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of the last chain, between the last core_clk flop and the first apb_pclk flop"

[[allow]]
what = "constant_output"
names = ["result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]"]
reason = "bits 63 to 60 of the result beat are zero by the interface"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "APB addresses are of 32-bit words, and descriptor bits 127 to 104 are reserved in both beat types"

[[retimed]]
registers = ["u_intake.pending_last_beat[1]", "u_intake.pending_last_beat[0]", "u_intake.last_beat[1]", "u_intake.last_beat[0]", "u_intake.pending_stored_last[1]", "u_intake.pending_stored_last[0]", "u_intake.stored_last[1]", "u_intake.stored_last[0]", "u_lane0.product_partial[0][0]", "u_lane0.product_partial[0][1]", "u_lane0.product_partial[0][2]", "u_lane0.product_partial[0][3]", "u_lane0.product_partial[0][4]", "u_lane0.product_partial[0][5]", "u_lane0.product_partial[0][6]", "u_lane1.product_partial[0][0]", "u_lane1.product_partial[0][1]", "u_lane1.product_partial[0][2]", "u_lane1.product_partial[0][3]", "u_lane1.product_partial[0][4]", "u_lane1.product_partial[0][5]", "u_lane1.product_partial[0][6]", "u_lane2.product_partial[0][0]", "u_lane2.product_partial[0][1]", "u_lane2.product_partial[0][2]", "u_lane2.product_partial[0][3]", "u_lane2.product_partial[0][4]", "u_lane2.product_partial[0][5]", "u_lane2.product_partial[0][6]", "u_lane3.product_partial[0][0]", "u_lane3.product_partial[0][1]", "u_lane3.product_partial[0][2]", "u_lane3.product_partial[0][3]", "u_lane3.product_partial[0][4]", "u_lane3.product_partial[0][5]", "u_lane3.product_partial[0][6]", "u_decide.cost_partial[0][0]", "u_decide.cost_partial[0][1]", "u_decide.cost_partial[0][2]", "u_decide.cost_partial[0][3]", "u_decide.cost_partial[0][4]", "u_decide.cost_partial[0][5]", "u_decide.cost_partial[0][6]"]
reason = "synthesis removes these register bits, so they have no partner in the netlist: the last-beat and last-stored-beat indices are always loaded with 3 in their two low bits, and the low seven bits of the first partial sum of each lane product and of the decision cost have no load, since only the sum from bit 8 (lanes) or 16 (cost) up is read; the rtl check on place-9 found every other register paired"
