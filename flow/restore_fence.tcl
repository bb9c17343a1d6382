# Fence back after legalization
source $::env(BATKEN_ROOT)/flow/fence_settle.tcl

set block [ord::get_db_block]
lassign $::batken_fence fence_name fence_type x1 y1 x2 y2
set region [odb::dbRegion_create $block $fence_name]
$region setRegionType $fence_type
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region $fence_name]
foreach member $::batken_fence_members {
  $group addInst [$block findInst $member]
}
puts "Context fence restored with [llength [$group getInsts]] members"
