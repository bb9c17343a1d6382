# Placement report: cells by unit, Vt mix, region densities and the worst paths at the slow corner
source $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by unit
set count {}
set area {}
set flavour {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  dict incr count $unit
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr flavour $vt
}
puts "\nCells by unit"
set total 0
set total_area 0
foreach unit [lsort [dict keys $count]] {
  puts [format "  %-20s %7d cells %9.1f um2" $unit [dict get $count $unit] [dict get $area $unit]]
  incr total [dict get $count $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "  %-20s %7d cells %9.1f um2" total $total $total_area]
puts "\nThreshold voltages"
dict for {vt number} $flavour {
  puts [format "  %-4s %7d cells %5.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}

# Fence
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach region [$block getRegions] {
  set region_area 0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
  set cell_area 0
  set cells 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
  }
  puts [format "\nFence %s: %.0f um2, %.1f%% of the core, %d cells, density %.1f%%" [$region getName] $region_area \
    [expr {100 * $region_area / $core_area}] $cells [expr {100 * $cell_area / $region_area}]]
}

# Density by region of the floorplan, over the room left by macros, blockages and cut rows
source $::env(OBJECTS_DIR)/floorplan/plan.tcl
set row_area 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx1 cy1 cx2 cy2
set width [expr {$cx2 - $cx1}]
set height [expr {$cy2 - $cy1}]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
lassign [lmap value $fence {expr {round($value * $dbu)}}] fx1 fy1 fx2 fy2
set lanes_east [expr {$cx1 + round(0.46 * $width)}]
set named [list \
  "bank column and lanes" [list $cx1 $cy1 $lanes_east $cy2] \
  "south band" [list $lanes_east $cy1 $cx2 $ky1] \
  "east of the keep-out" [list $kx2 $ky1 $cx2 $ky2] \
  "fence" [list $fx1 $fy1 $fx2 $fy2] \
  "north band outside the fence" [list $lanes_east $ky2 $cx2 $cy2] \
  "whole core" [list $cx1 $cy1 $cx2 $cy2]]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set ibox [$inst getBBox]
  lappend boxes [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
}
proc covered {boxes box} {
  set sum 0.0
  foreach one $boxes {
    set sum [expr {$sum + [overlap $one $box]}]
  }
  return $sum
}
puts "\nDensity by region (cell area over row area)"
set fence_box [list $fx1 $fy1 $fx2 $fy2]
foreach {name box} $named {
  set free [covered $rows $box]
  set used [covered $boxes $box]
  if {$name eq "north band outside the fence"} {
    set free [expr {$free - [covered $rows $fence_box]}]
    set used [expr {$used - [covered $boxes $fence_box]}]
  }
  puts [format "  %-30s %5.1f%% of %7.0f um2" $name [expr {$free > 0 ? 100 * $used / $free : 0}] [expr {$free / double($dbu * $dbu)}]]
}

# Timing at the slow corner, with the scan flops and the derates of the SDC
puts "\nSlow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
puts "\nFast corner hold"
report_worst_slack -min -digits 1

# Context update loop: working plane through the read mux and the transition back into the working plane
puts "\nContext update loop"
set working [get_cells -regexp {u_ctx_file/g_entry.*value.*}]
puts "[llength $working] working-plane flops"
report_checks -path_delay max -corner slow -from $working -to $working -fields {fanout cap slew} -digits 1
