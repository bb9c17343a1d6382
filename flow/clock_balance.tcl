# Clock tree balance
# The builder balances the gated branches against the ungated registers with chains of delay buffers sized by its own
# delay estimate. In release 1.0 that left the context entries' gates up to 50 ps after the ungated registers at FF
# and the residual port 1 holding registers 58 ps after the port budgets' reference, and the hold repair filled the
# difference at the sinks (runs/tree.rst, tree-1). We keep the builder's tree, whose delay buffers also carry its
# branches, move late branches up past those buffers, and add delay from the timer's own arrivals at the highest node
# whose every leaf is early, so one pad serves a whole branch.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

proc balance_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    return $iterm
  }
  return {}
}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return {}
}

# Tree below a net
# Each node is a clock net. Its edges go to the flops' clock pins on it and to the clock inputs of the buffers,
# inverters and clock gates that it drives.
# A flop's arrival at the slow corner, a port input register's counted its lead later
proc balance_time {inst} {
  set lead [expr {[dict exists $::balance_port_inputs [$inst getName]] ? $::env(CLOCK_PORT_INPUT_LEAD_PS) : 0.0}]
  return [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] + $lead}]
}

proc balance_children {net} {
  set flops {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    if {[balance_clock_input $inst] ne $iterm} continue
    set output [balance_output_net $inst]
    if {$output ne ""} { lappend drivers $iterm $output }
  }
  return [list $flops $drivers]
}

# Delay that every flop below a net can still take, from the mean arrival of each leaf; a leaf later than the target
# takes none. The flops on a net count as one child of it. Each child that can take more than its parent collects in
# ::balance_edges as a list of clock pins with the difference.
proc balance_need {net target} {
  lassign [balance_children $net] flops drivers
  set below {}
  if {[llength $flops]} {
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [balance_time $inst]}]
    }
    lappend below [lmap inst $flops {$inst findITerm CLK}] [expr {max(0.0, $target - $sum / [llength $flops])}]
  }
  foreach {iterm child} $drivers {
    set need [balance_need $child $target]
    if {$need ne ""} { lappend below [list $iterm] $need }
  }
  if {![llength $below]} { return {} }
  set need [tcl::mathfunc::min {*}[dict values $below]]
  foreach {iterms child_need} $below {
    lappend ::balance_edges $iterms [expr {$child_need - $need}]
  }
  return $need
}

# Pads
# The pad chain goes in front of the child's clock inputs and stands at their centre, where the legalizer finds it
# sites.
proc balance_pad {iterms count master} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $master clkpad_$::balance_pads]
    set output [odb::dbNet_create $block clkpad_net_$::balance_pads]
    $output setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    if {[[lindex $iterms 0] getInst] ne "" && [[[lindex $iterms 0] getInst] getGroup] ne "NULL"} {
      [[[lindex $iterms 0] getInst] getGroup] addInst $pad
    }
    set net $output
    incr ::balance_pads
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc balance_flop_arrivals {net} {
  lassign [balance_children $net] flops drivers
  set times [lmap inst $flops {balance_time $inst}]
  foreach {iterm child} $drivers {
    lappend times {*}[balance_flop_arrivals $child]
  }
  return $times
}

# Registers that capture straight from a data input
# Their hold against the port's zero minimum delay counts from the reference register's early arrival to their own late
# one, with no common path to take back and only the input buffer between, so we keep them a little ahead of the
# others. Registers behind logic from a port keep the common target.
set ::balance_port_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(scan_|core_rst_n|apb_|core_clk)} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend nets [balance_output_net $inst]
      } elseif {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "D"} {
        dict set ::balance_port_inputs [$inst getName] 1
      }
    }
  }
}
puts "Clock balance: [dict size $::balance_port_inputs] registers capture straight from data inputs"

# Target
# A high percentile of the core flops' arrival at the slow corner, so a few late leaves don't set the delay of the
# whole tree. Rounding keeps each pad chain within half a step, and the next round corrects what a step's estimate missed.
estimate_parasitics -placement
set root [[$block findBTerm core_clk] getNet]
set times [lsort -real [balance_flop_arrivals $root]]
set target [lindex $times [expr {int([llength $times] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]]
puts [format "Clock balance: target %.1f ps at the slow corner, %d core flops from %.1f to %.1f ps" \
  $target [llength $times] [lindex $times 0] [lindex $times end]]
set ::balance_pads 0
set step $::env(CLOCK_PAD_STEP_PS)

# Late branches
# A branch whose flops arrive on average more than half a pad step after the target is moved up past the builder's
# delay buffer that feeds it, one buffer a round. Pads can only add delay, so this comes first.
proc balance_subtree {net} {
  # {sum count} of the flops' arrival below a net
  lassign [balance_children $net] flops drivers
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [balance_time $inst]}]
  }
  set count [llength $flops]
  foreach {iterm child} $drivers {
    lassign [balance_subtree $child] child_sum child_count
    set sum [expr {$sum + $child_sum}]
    incr count $child_count
  }
  return [list $sum $count]
}

set moved_total 0
for {set round 1} {$round <= 8} {incr round} {
  set moves {}
  foreach inst [$block getInsts] {
    set input [balance_clock_input $inst]
    if {$input eq "" || [[$input getNet] getSigType] ne "CLOCK"} continue
    set feeder [balance_driver [$input getNet]]
    if {$feeder eq "" || ![string match delaybuf_* [$feeder getName]]} continue
    set output [balance_output_net $inst]
    if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
    lassign [balance_subtree $output] sum count
    if {!$count || $sum / $count - $target <= $step / 2.0} continue
    lappend moves $input [[balance_clock_input $feeder] getNet]
  }
  foreach {input net} $moves {
    $input disconnect
    $input connect $net
  }
  incr moved_total [expr {[llength $moves] / 2}]
  puts "Clock balance: [expr {[llength $moves] / 2}] late branches moved up a delay buffer"
  if {![llength $moves]} break
  estimate_parasitics -placement
}

# Delay buffers left without loads
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set output [balance_output_net $inst]
  if {$output ne "" && [llength [$output getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$output ne ""} { odb::dbNet_destroy $output }
}
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set ::balance_edges {}
  balance_need $root $target
  set inserted 0
  foreach {iterms delay} $::balance_edges {
    set count [expr {int(floor($delay / $step + 0.5))}]
    if {$count < 1} continue
    balance_pad $iterms $count $pad_master
    incr inserted $count
  }
  estimate_parasitics -placement
  set times [lsort -real [balance_flop_arrivals $root]]
  puts [format "Clock balance round %d: %d pads inserted, core flops from %.1f to %.1f ps, median %.1f ps" \
    $round $inserted [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
  if {!$inserted} break
}
puts "Clock balance: $::balance_pads pads"
