# Members left outside the fence
# Legalization without the region leaves a few members just outside the fence's edge, and the legalizer cannot bring
# them in with the region set (DPL-0017). With the region still lifted, we move each of them 3 um inside the edge and
# legalize them alone, every other cell locked, so that nothing else moves.
set block [ord::get_db_block]
lassign $::batken_fence fence_name fence_type x1 y1 x2 y2
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set outside {}
foreach member $::batken_fence_members {
  set inst [$block findInst $member]
  set cell [$inst getBBox]
  if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} continue
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {min(max($x, $x1 + $margin), $x2 - $margin - $width)}] \
    [expr {min(max($y, $y1 + $margin), $y2 - $margin - $height)}]
  lappend outside $inst
}
if {[llength $outside]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $outside $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "Context fence: [llength $outside] members brought inside"
