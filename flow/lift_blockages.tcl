# Placement blockages lifted for global placement
# The global placer counts every placement blockage into the fence's own area, which leaves the fence a negative
# density, so we take them out while it runs. The cut rows keep the cells out of the keep-out meanwhile.
set block [ord::get_db_block]
set ::lifted_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
