# Clock arrival by branch of the tree, and the hold buffers behind scan hops, port registers and SRAM write data
# Run in openroad with TREE_ODB, TREE_CORNER (SS, TT or FF) and TREE_OUT set; TREE_SPEF names the corner's parasitics,
# and without it the wires are estimated from placement as the flow's tree step does.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TREE_CORNER)

# Session
define_corners $corner
foreach vt {LVT SLVT} {
  foreach {part end} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$end
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
# The port budgets' reference register is chosen when the SDC is read, so the wires come first. The estimate leaves
# out the nets of ideal clocks, so the clocks are made and propagated once ahead of the SDC for it.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  create_clock -name core_clk -period 909 [get_ports core_clk]
  create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(BATKEN_ROOT)/constraints/batken_rdo_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set out [open $::env(TREE_OUT) w]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

proc tree_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  return $inputs
}

# Branch of a clock net: the clock gate above it through buffers and inverters, or the clock port
proc tree_branch {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver [tree_driver $net]
    if {$driver eq ""} { return [$net getName] }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set inputs [tree_single_input $driver]
    if {[llength $inputs] != 1} { return [$driver getName] }
    set net [lindex $inputs 0]
  }
}

proc tree_hold_buffer {inst} {
  return [regexp {(?:^|/)hold[0-9]+$} [$inst getName]]
}

# Clock pins
set arrival {}
set branch_of {}
set leaf_of {}
set branch_members {}
set is_flop {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
  } elseif {[$master isSequential]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  set time [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  dict set arrival $name $time
  dict set branch_of $name [tree_branch [$pin getNet]]
  dict set leaf_of $name [[$pin getNet] getName]
  if {[string match SDFH* [$master getName]]} {
    dict set is_flop $name 1
    dict lappend branch_members [dict get $branch_of $name] $time
  }
}

proc tree_stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list $count [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted 0] [lindex $sorted end]]
}

# Arrival by branch
puts $out "Clock arrival at the scan flops by branch, $corner (ps, late edge)"
puts $out [format "  %-44s %6s %7s %7s %7s" branch flops mean min max]
foreach {branch times} [lsort -stride 2 -index 0 $branch_members] {
  lassign [tree_stats $times] count mean low high
  puts $out [format "  %-44s %6d %7.1f %7.1f %7.1f" $branch $count $mean $low $high]
}

# Port registers against the mean
# The registers that capture from a data input or launch to a data output, as sign-off's clock check takes them, here
# at the late edge only.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_|core_rst_n|apb_presetn)}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells -flat] \
                     [get_fanin -to [get_ports $data_outputs] -startpoints_only -only_cells -flat]] {
  set name [get_full_name $cell]
  if {[dict exists $is_flop $name] && [dict get $branch_of $name] ne "apb_pclk"} { dict set port_registers $name 1 }
}
set core_times {}
dict for {name time} $arrival {
  if {[dict exists $is_flop $name] && [dict get $branch_of $name] ne "apb_pclk"} { lappend core_times $time }
}
set mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set worst_name {}
set worst 0.0
foreach name [dict keys $port_registers] {
  set off [expr {[dict get $arrival $name] - $mean}]
  if {abs($off) > abs($worst)} {
    set worst $off
    set worst_name $name
  }
}
puts $out ""
puts $out [format "Core port registers, %s: %d, mean of all core registers %.1f ps, farthest %s at %+.1f ps" \
  $corner [dict size $port_registers] $mean $worst_name $worst]

# Scan hops
# Each flop's scan input is followed back through buffers to the flop, latch or port that drives it.
set pairs {}
set hops_total 0
set hop_list {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "" || [[$driver getMaster] isSequential] || [llength [$net getBTerms]]} break
    set inputs [tree_single_input $driver]
    if {[llength $inputs] != 1} break
    if {[tree_hold_buffer $driver]} { incr buffers }
    set net [lindex $inputs 0]
  }
  set capture [string map {\\ ""} [$inst getName]]
  if {$driver ne "" && [dict exists $branch_of [string map {\\ ""} [$driver getName]]]} {
    set launch [string map {\\ ""} [$driver getName]]
    set from [dict get $branch_of $launch]
    set same_leaf [expr {[dict get $leaf_of $launch] eq [dict get $leaf_of $capture]}]
    set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  } else {
    set from "(port)"
    set same_leaf 0
    set skew 0.0
  }
  lappend hop_list [list $skew $buffers $same_leaf]
  set key [list $from [dict get $branch_of $capture]]
  if {![dict exists $pairs $key]} { dict set pairs $key {0 0 0 0 0.0} }
  lassign [dict get $pairs $key] hops buffered buffer_count leaf_hops skew_sum
  dict set pairs $key [list [incr hops] [expr {$buffered + ($buffers > 0)}] [expr {$buffer_count + $buffers}] \
    [expr {$leaf_hops + $same_leaf}] [expr {$skew_sum + $skew}]]
  incr hops_total
}
puts $out ""
puts $out "Scan hops by launch and capture branch, $corner: hops, hops with hold buffers, hold buffers, hops within one leaf,"
puts $out "mean capture-minus-launch clock arrival (ps)"
set rows {}
dict for {key row} $pairs { lappend rows [list {*}$key {*}$row] }
foreach row [lsort -integer -decreasing -index 4 $rows] {
  lassign $row from to hops buffered buffer_count leaf_hops skew_sum
  puts $out [format "  %-32s -> %-32s %5d %5d %5d %5d %7.1f" $from $to $hops $buffered $buffer_count $leaf_hops \
    [expr {$skew_sum / $hops}]]
}
puts $out "  all hops: $hops_total"

# Scan hops by clock skew
puts $out ""
puts $out "Scan hops by capture-minus-launch clock arrival, $corner: hops, hops with hold buffers, hold buffers (within one leaf / across leaves)"
set edges {-1000 -20 -10 -5 0 5 10 15 20 30 40 1000}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set counts {0 0 0 0 0 0}
  foreach hop $hop_list {
    lassign $hop skew buffers same_leaf
    if {$skew < $low || $skew >= $high} continue
    set base [expr {$same_leaf ? 0 : 3}]
    lset counts $base [expr {[lindex $counts $base] + 1}]
    lset counts [expr {$base + 1}] [expr {[lindex $counts [expr {$base + 1}]] + ($buffers > 0)}]
    lset counts [expr {$base + 2}] [expr {[lindex $counts [expr {$base + 2}]] + $buffers}]
  }
  puts $out [format "  %6s to %6s ps   %5d %5d %5d   /  %5d %5d %5d" $low $high {*}$counts]
}

# Hold buffers on the worst short path to each other endpoint
# The kinds are register data pins, SRAM pins and output ports; the launch is the startpoint's branch or input port.
proc tree_kind {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} { return "SRAM [string map {\[ "" \] ""} [regsub {\[.*} [get_property $pin lib_pin_name] ""]]" }
  return "flop [get_property $pin lib_pin_name]"
}
set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend endpoints [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[string match SDFH* [$master getName]]} {
    lappend endpoints [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI]
  }
}
lappend endpoints {*}[get_ports -quiet [all_outputs]]
set paths [find_timing_paths -path_delay min -to $endpoints -group_path_count [llength $endpoints] -endpoint_path_count 1]
set census {}
set deficits {}
set margin $::env(TREE_HOLD_MARGIN)
set step $::env(TREE_BUFFER_STEP)
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {(?:^|/)hold[0-9]+$} $cell] && [get_property $pin direction] eq "output"} { incr buffers }
  }
  if {[get_property $start is_port]} {
    set from "port [regsub {\[.*} [get_full_name $start] ""]"
  } else {
    set launch [get_full_name [get_cells -of_objects $start]]
    set from [expr {[dict exists $branch_of $launch] ? [dict get $branch_of $launch] : $launch}]
  }
  if {[get_property $end is_port]} {
    set to "port"
  } else {
    set capture [get_full_name [get_cells -of_objects $end]]
    set to [expr {[dict exists $branch_of $capture] ? [dict get $branch_of $capture] : $capture}]
  }
  set slack [get_property $path_end slack]
  set kind [tree_kind $end]
  if {![dict exists $deficits $kind]} { dict set deficits $kind {0 0 0} }
  lassign [dict get $deficits $kind] count short steps
  if {$slack < $margin} {
    incr short
    incr steps [expr {int(ceil(($margin - $slack) / $step))}]
  }
  dict set deficits $kind [list [incr count] $short $steps]
  if {$kind eq "flop SI"} continue
  set key [list $kind $from $to]
  if {![dict exists $census $key]} { dict set census $key {0 0 0 0 1000.0} }
  lassign [dict get $census $key] count buffered buffer_count short worst
  if {$slack < $margin} { incr short [expr {int(ceil(($margin - $slack) / $step))}] }
  dict set census $key [list [incr count] [expr {$buffered + ($buffers > 0)}] [expr {$buffer_count + $buffers}] $short \
    [expr {min($worst, $slack)}]]
}
puts $out ""
puts $out "Worst short path to each register data pin, SRAM pin and output port, $corner, by kind and by launch and"
puts $out "capture branch: endpoints, endpoints with hold buffers on that path, hold buffers on those paths, steps of $step ps"
puts $out "short of $margin ps, worst hold slack (ps); rows with neither buffers nor steps short left out"
set rows {}
dict for {key row} $census { lappend rows [list {*}$key {*}$row [expr {max([lindex $row 2], [lindex $row 3])}]] }
set total {0 0 0 0}
foreach row [lsort -integer -decreasing -index 8 $rows] {
  lassign $row kind from to count buffered buffer_count short worst
  foreach index {0 1 2 3} value [list $count $buffered $buffer_count $short] {
    lset total $index [expr {[lindex $total $index] + $value}]
  }
  if {!$buffer_count && !$short} continue
  puts $out [format "  %-16s %-34s -> %-34s %5d %5d %5d %5d %7.1f" $kind $from $to $count $buffered $buffer_count $short $worst]
}
puts $out "  all endpoints: [join $total { }]"

puts $out ""
puts $out "Hold slack short of $margin ps by kind of endpoint, $corner: endpoints, endpoints short, steps of $step ps short"
dict for {kind row} $deficits {
  puts $out [format "  %-16s %6d %6d %6d" $kind {*}$row]
}

# SRAM clocks
puts $out ""
puts $out "SRAM clock arrival, $corner"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $arrival $name]} {
    puts $out [format "  %-28s clk not connected" $name]
    continue
  }
  puts $out [format "  %-28s clk %7.1f ps on %s" $name [dict get $arrival $name] [dict get $branch_of $name]]
}
close $out
