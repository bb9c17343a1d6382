# Check of the ECO route step's verdict on what the detailed router left (flow/eco.tcl, route step)
#
# Sourced by make eco_route_check in an OpenROAD session on a copy of the repaired, unrouted database. The router is
# replaced by a stub that writes its report with one violation, writes no report, or writes it empty, and the fillers by a
# stub that stops the step. The first two cases must fail the attempt before the fillers; the third must reach them.
# ::batken_eco_tcl names the route step's file, so that an older copy of it can be checked too.
set ::batken_eco_step route
set ::batken_eco_attempt 1

proc detailed_route {args} {
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  switch $::batken_stub {
    violation {
      set out [open $report w]
      puts $out "violation type: Metal Spacing"
      puts $out "\tsrcs: net:stub inst:stub"
      puts $out "\tbbox = (0.0000, 0.0000) - (0.0100, 0.0100) on Layer M2"
      close $out
    }
    clean {
      close [open $report w]
    }
    none {}
  }
}
proc filler_placement {args} {
  error "the step reached the fillers"
}

set wrong 0
foreach {case expected} {
  violation "1 violations left after detailed routing"
  none "the router wrote no report"
  clean "the step reached the fillers"
} {
  set ::batken_stub $case
  catch {source $::batken_eco_tcl} message
  if {[string first $expected $message] >= 0} {
    puts "ECO route check, report $case: as expected ($message)"
  } else {
    puts "ECO route check, report $case: WRONG, expected '$expected', got '$message'"
    incr wrong
  }
}
if {$wrong} {
  puts "ECO route check: FAIL, $wrong of 3 cases wrong"
  exit 1
}
puts "ECO route check: PASS, 3 of 3 cases as expected"
exit 0
