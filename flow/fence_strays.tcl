# Buffers left inside the fence
# Hold and clock buffers join no group, and one that repair puts inside the exclusive fence, on a path leaving it, would
# have to be moved out by a later legalization, which found no site near it in cts-4 (DPL-0036). We join every such cell
# to the fence group where it stands instead, if it lies wholly inside; a cell across the edge stays out of the group.
set block [ord::get_db_block]
set group [$block findGroup context_fence]
set boxes [[$group getRegion] getBoundaries]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "Context fence: $joined cells inside it joined the group"
