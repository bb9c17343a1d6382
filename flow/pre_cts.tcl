# Clock tree set-up
# The platform estimates clock wire at 51 ohm/um; the tree's nets are routed on M4 and above (MIN_CLK_ROUTING_LAYER),
# where M4 and M5 have 20 and 19 ohm/um, so the builder spaces its buffers for M5's figures.
set_wire_rc -clock -layer M5

# The builder would put the SRAMs on a macro tree of their own and clock them ahead of the registers that feed them,
# which costs hold buffers at the SRAMs' 50 ps hold. Their clock pins leave the builder's sinks here and are hung on
# the nearest register leaf once the tree stands (flow/post_cts.tcl).
set block [ord::get_db_block]
set ::batken_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::batken_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::batken_sram_clocks]"

# The flow legalizes the new tree buffers right after the tree is built, before flow/post_cts.tcl runs. With the
# exclusive fence in place that failed on place-7's database (DPL-0036 on two tree buffers and one fence cell, runs/cts.rst),
# so the fence is lifted for the whole tree step and put back in flow/post_cts.tcl ahead of the repair.
source $::env(BATKEN_ROOT)/flow/fence_members.tcl
source $::env(BATKEN_ROOT)/flow/lift_fence.tcl
