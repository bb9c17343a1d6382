# Power of the clock cells of the loaded database, by kind of cell
#
# Every buffer, inverter and clock gate whose output the timer reads as a clock net is a clock cell. Its power is
# OpenSTA's at the slow corner with the tool's default activity and the parasitics that the session read, not sign-off's
# workload at TT: the figures rank the kinds of clock cell against each other and against another database read the same
# way; sign-off's power check gives the block's figure. Cells are grouped by their leaf name with the numbers taken out
# and by master, so the balancing pads (clkpad_N) of flow/clock_balance.tcl form one group. A database without clock
# cells, or with a clock power of zero, stops the report.
set block [ord::get_db_block]
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

set groups [dict create]
set total 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
  set name [$inst getName]
  set pin [get_pins -quiet "$name/Y"]
  if {$pin eq ""} { set pin [get_pins -quiet "$name/GCLK"] }
  if {$pin eq "" || ![sta::is_clock $pin]} continue
  set power [lindex [sta::instance_power [get_cells $name] $scene] 3]
  regsub -all {[0-9]+} [lindex [split $name /] end] {#} kind
  set key [list $kind [regsub {_ASAP7_75t_.*$} $master {}]]
  dict update groups $key entry {
    if {![info exists entry]} { set entry {0 0.0} }
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    lset entry 1 [expr {[lindex $entry 1] + $power}]
  }
  set total [expr {$total + $power}]
  incr cells
}
if {!$cells || $total <= 0.0} {
  error "no clock cell with power in [$block getName] ($cells cells, [expr {1e3 * $total}] mW)"
}
puts [format "Clock cells: %d, %.3f mW at the slow corner, default activity" $cells [expr {1e3 * $total}]]
puts [format "  %-36s %-12s %6s %9s %6s" kind master cells mW share]
set rows {}
dict for {key entry} $groups {
  lappend rows [list [lindex $entry 1] [lindex $entry 0] {*}$key]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row power count kind master
  puts [format "  %-36s %-12s %6d %9.3f %5.1f%%" $kind $master $count [expr {1e3 * $power}] [expr {100.0 * $power / $total}]]
}
