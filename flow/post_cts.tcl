# Timing repair on the built tree
# The port budgets count from the mean arrival at the registers, which exists only now, so the SDC is read again
# before the repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source $::env(BATKEN_ROOT)/flow/fence_members.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
