# Fence membership during the global-route step
# The step repairs timing and legalizes twice (detailed_placement in the flow's global_route.tcl). Its hold buffers
# join no group, so in signoff-1 ten of them in the context file's hierarchy stood just outside the fence's edge
# (make check_layout, runs/signoff.rst). Each legalization here first joins such cells to the fence group
# (flow/fence_members.tcl), so the legalizer keeps them inside the inclusive fence; a legalization that fails with
# that is run again with a reach of 60 um, and check_placement in the step still fails it if that is not enough.
if {![llength [info commands ::batken_detailed_placement]]} {
  rename ::detailed_placement ::batken_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(BATKEN_ROOT)/flow/fence_members.tcl
    if {[catch {::batken_detailed_placement {*}$args} message]} {
      puts "Detailed placement: $message; again with a reach of 60 um"
      ::batken_detailed_placement -max_displacement {60 60}
    }
  }
}

# Repair margins of this step
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)

# The first M3 track outside each SRAM's vertical edges is taken out of routing before the global router counts its
# capacity (flow/macro_edge_tracks.tcl).
if {![info exists ::batken_macro_edge_tracks]} {
  set ::batken_macro_edge_tracks 1
  source $::env(BATKEN_ROOT)/flow/macro_edge_tracks.tcl
}
