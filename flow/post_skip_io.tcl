# After the first global placement
source $::env(BATKEN_ROOT)/flow/restore_blockages.tcl
source $::env(BATKEN_ROOT)/flow/scan_stitch.tcl
