# Scan flops, keep-out, macro halos and the context fence
source $::env(BATKEN_ROOT)/flow/scan_swap.tcl
source $::env(OBJECTS_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Rows go where a box leaves no room for cells, and the rails that follow them stop at its edge.
proc cut_rows_under {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set west_sites [expr {($x1 - $row_x) / $pitch}]
    set east_x [expr {$row_x + (($x2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Keep-out for the monitor
# Cells and M1 to M4 stay out, and the rows are cut at its edge.
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}
cut_rows_under $block $x1 $y1 $x2 $y2

# Macro halos, as rows cut around each macro
foreach halo $halos {
  cut_rows_under $block {*}[lmap value $halo {expr {round($value * $dbu)}}]
}

# Context fence
# Only the context file and the bit estimator may sit inside, so the one-cycle update loop stays compact.
lassign [lmap value $fence {expr {round($value * $dbu)}}] x1 y1 x2 y2
set region [odb::dbRegion_create $block context_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region context_fence]
set pattern "^([join $fence_modules |])/"
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    $group addInst $inst
  }
}
puts "Context fence holds [llength [$group getInsts]] cells"
