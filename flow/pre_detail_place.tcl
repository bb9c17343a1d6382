# Before detailed placement
source $::env(BATKEN_ROOT)/flow/fence_members.tcl
source $::env(BATKEN_ROOT)/flow/lift_fence.tcl
