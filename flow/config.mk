# Batken-RDO on ASAP7 with OpenROAD-flow-scripts

export BATKEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = batken_rdo
export DESIGN_NICKNAME = batken_rdo
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(sort $(wildcard $(BATKEN_ROOT)/rtl/*.sv))
export SDC_FILE        = $(BATKEN_ROOT)/constraints/batken_rdo_func.sdc
export SHIFT_SDC_FILE  = $(BATKEN_ROOT)/constraints/batken_rdo_shift.sdc
export NUM_CORES       = 8

# Libraries
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Synthesis
# The stock adder map and ABC's own pass inside synth give slow arithmetic on ASAP7, so both are off.
export SYNTH_HDL_FRONTEND      = slang
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The register arrays (the context file's 64 base entries, the lanes' partial products and others) stay registers
# under their own names. Inferred as memories, Yosys merged the base plane's 64 words of 7 bits into 4 of 112, and
# sign-off's RTL comparison, matching registers by name, then read 1,342 registers as different (signoff-1,
# runs/signoff.rst).
export SYNTH_SLANG_ARGS        = --no-implicit-memories
export ABC_CLOCK_PERIOD_IN_PS  = 909

# Floorplan targets
# The core is frozen at the size that synth-3's netlist gave at 53% and 1.25 tall to wide (doc/spec.rst). The flow
# still derives the utilization of each netlist inside it and stops beyond 2 points from 53%.
export CORE_SIZE             = 172.962 216.27
export FLOORPLAN_UTILIZATION = 53
export UTILIZATION_SLACK     = 2
export FLOORPLAN_ASPECT      = 1.25
export KEEPOUT_SHARE         = 6
export KEEPOUT_CENTER        = 0.6 0.4
export KEEPOUT_LAYERS        = M1 M2 M3 M4
export FENCE_MODULES         = u_ctx_file u_bit_est
export FENCE_DENSITY         = 0.45
export FENCE_SHARE_MAX       = 16
export SCAN_CHAINS           = 8

# Floorplan
export PRE_FLOORPLAN_TCL   = $(BATKEN_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(BATKEN_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BATKEN_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(BATKEN_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY                 = 0.60
export SKIP_REPORT_METRICS           = 1
export IO_PLACER_H                   = M6
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(BATKEN_ROOT)/flow/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(BATKEN_ROOT)/flow/lift_blockages.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BATKEN_ROOT)/flow/post_skip_io.tcl
export PRE_GLOBAL_PLACE_TCL          = $(BATKEN_ROOT)/flow/lift_blockages.tcl
export POST_GLOBAL_PLACE_TCL         = $(BATKEN_ROOT)/flow/restore_blockages.tcl
export PRE_RESIZE_TCL                = $(BATKEN_ROOT)/flow/scan_enable_tree.tcl
export PRE_DETAIL_PLACE_TCL          = $(BATKEN_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL         = $(BATKEN_ROOT)/flow/post_detail_place.tcl

# Clock tree and timing repair
# Port budgets follow the built tree, so the SDC is read again after CTS and timing is repaired there. The tree is
# built of BUFx12f on M4 and above (flow/pre_cts.tcl); the SRAM clock pins join register leaves afterwards.
export PRE_CTS_TCL            = $(BATKEN_ROOT)/flow/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BATKEN_ROOT)/flow/post_cts.tcl
export FUNC_SDC_FILE          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# The repair after the tree keeps 10 ps of setup over sign-off's zero: cts-11 repaired to 0 and route-4 reached the
# ECO at +1.1 ps. The floorplan step's repair keeps the platform's zero (SETUP_SLACK_MARGIN).
export CTS_SETUP_SLACK_MARGIN = 10
# The tree is balanced from the timer's arrivals at the slow corner (flow/clock_balance.tcl): pads of this cell, of about
# this delay each, bring every leaf up to this percentile of the flops' arrival. Registers that capture from data
# inputs are kept this much ahead.
export CLOCK_PAD_CELL            = BUFx12f_ASAP7_75t_L
export CLOCK_PAD_STEP_PS         = 20
export CLOCK_BALANCE_PERCENTILE  = 90
export CLOCK_PORT_INPUT_LEAD_PS  = 25
# Leaf sinks farther than this from their leaf driver get a buffer of their own after the tree (flow/post_cts.tcl).
export STRAY_SINK_UM          = 40

# Routing
# Detailed routing, and the ECO's routing of its repair, run on this many threads (route-9 took 2 h 2 min on 8 at 710% of
# one core, eco-16's route 1 h 13 min). Results repeat at a fixed count; the steps up to global route keep NUM_CORES.
export ROUTE_NUM_CORES = 14
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
# Repair buffers in the context file's hierarchy join the fence before each legalization of the global-route step.
export PRE_GLOBAL_ROUTE_TCL  = $(BATKEN_ROOT)/flow/pre_global_route.tcl
# Repair margins at global route (ps, and percent of the limits). route-4 lost 9 ps of hold at FF and 1.3 ps of setup
# at SS from global route to the extracted wires, and two pins went over the slew limit, so the ECO had work left on
# nearly every run (runs/route.rst). The hold margin stays at the tree step's 10 ps: at 16 ps it would buffer about 1,300
# scan hops within one leaf and 1,200 data pins that the tree step left between 10 and 16 ps (runs/tree.rst, cts-16), and
# the ECO repairs what routing takes below its own 9 ps.
export GRT_SETUP_SLACK_MARGIN = 10
export GRT_HOLD_SLACK_MARGIN  = 10
export GRT_SLEW_MARGIN        = 20
export GRT_CAP_MARGIN         = 20

# Final
export PRE_FINAL_REPORT_TCL = $(BATKEN_ROOT)/flow/pre_final_report.tcl
