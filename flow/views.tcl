# Hand-off views of one corner
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model would count each port's driving cell into every arc, about 25 ps on the clock, which the top
# would then see twice. The ports drive ideally here, and the source latency is left to the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/batken_rdo_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/batken_rdo.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/batken_rdo.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/batken_rdo.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/batken_rdo.spef
  foreach sdc [list $::env(FUNC_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    file copy -force $sdc $views/[file tail $sdc]
  }
}
