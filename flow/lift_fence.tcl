# Fence lifted for legalization
# The legalizer, given the exclusive fence, piles the fence's cells into its corners around an empty diamond and adds
# half again to the wire length (runs/placement.rst). Global placement has already put the members inside, so we pull
# the few outside onto its edge, legalize without the region, and put the fence back afterwards (flow/restore_fence.tcl).
set block [ord::get_db_block]
set group [$block findGroup context_fence]
set region [$group getRegion]
set box [lindex [$region getBoundaries] 0]
set ::batken_fence [list [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set ::batken_fence_members {}
set pulled 0
foreach inst [$group getInsts] {
  lappend ::batken_fence_members [$inst getName]
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  lassign [$inst getLocation] x y
  set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
    incr pulled
  }
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "Context fence lifted: [llength $::batken_fence_members] members, $pulled pulled onto its edge"
