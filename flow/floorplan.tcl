# Size the outline from the netlist and write the floorplan scripts of the later steps
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir

# Dead logic goes first, so the outline counts only the cells that stay.
eliminate_dead_logic

# Names may carry backslashes from escaped Verilog identifiers.
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Site, tap cell and hold buffer
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap getSite]
set buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]

# Cells, with each flop counted at its scan twin's area
set facts [open $plan_dir/netlist.json w]
puts $facts "{"
puts $facts "  \"dbu\": $dbu,"
puts $facts "  \"site\": \[[expr {[$site getWidth] / double($dbu)}], [expr {[$site getHeight] / double($dbu)}]\],"
puts $facts "  \"tap\": \[[expr {[$tap getWidth] / double($dbu)}], [expr {[$tap getHeight] / double($dbu)}]\],"
puts $facts "  \"buffer\": [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}],"
puts $facts "  \"cells\": \["
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set edge_x {}
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
      set box [$mterm getBBox]
      lappend edge_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$edge_x] / [llength $edge_x]}]
    lappend rows "    {\"name\": [quoted [$inst getName]], \"master\": \"$name\", \"macro\": true, \"area\": $area,\
      \"size\": \[[expr {[$master getWidth] / double($dbu)}], [expr {[$master getHeight] / double($dbu)}]\],\
      \"pins\": [llength $edge_x], \"inputs\": $inputs, \"pin_x\": $pin_x}"
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  lappend rows "    {\"name\": [quoted [$inst getName]], \"area\": $area}"
}
puts $facts [join $rows ",\n"]
puts $facts "  \],"

# Ports
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend rows "    [quoted [$bterm getName]]"
}
puts $facts "  \"ports\": \["
puts $facts [join $rows ",\n"]
puts $facts "  \]"
puts $facts "}"
close $facts

# Floorplan generator
exec $::env(PYTHON_EXE) $::env(BATKEN_ROOT)/flow/floorplan.py $plan_dir/netlist.json $plan_dir >@ stdout 2>@ stderr
source $plan_dir/outline.tcl
