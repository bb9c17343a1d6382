# After detailed placement
source $::env(BATKEN_ROOT)/flow/restore_fence.tcl

# Supplies of the cells that placement repair added
# Buffers from repair_design come without supply connections, and the flow does not connect them again before the
# final report, so we connect them here and the placed database is complete.
global_connect
