# After the clock tree: balance, SRAM clocks, scan order, then timing repair on the built tree
set block [ord::get_db_block]

# The fence was lifted for the tree step's own legalization (flow/pre_cts.tcl). It comes back first, on the legal
# placement that the flow leaves, with any member that the legalizer moved out brought inside.
source $::env(BATKEN_ROOT)/flow/restore_fence.tcl
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc batken_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

proc batken_parent {net} {
  # The net that feeds the buffer or inverter driving this one, or nothing at a port, gate or other cell
  set driver [batken_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]]} { return {} }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  if {[llength $inputs] != 1} { return {} }
  return [lindex $inputs 0]
}

proc batken_root {net} {
  while {[set parent [batken_parent $net]] ne ""} { set net $parent }
  return $net
}

proc batken_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc batken_mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

source $::env(BATKEN_ROOT)/flow/clock_balance.tcl

# SRAM clocks
# Each SRAM gets a clock buffer of its own, fed from the branch of the tree that clocks the registers driving its
# inputs, at the level whose arrival at the SRAM comes closest to 70 ps (slow corner) ahead of those registers. The
# SRAMs' 50 ps hold is then met with few buffers, their inputs keep hundreds of ps of setup slack, and the read data
# gains that much. The buffer stands at the branch's driver, so the branch sees one input pin and the buffer drives
# the wire to the SRAM. Each level is tried for all SRAMs at once.
proc batken_source {net} {
  # The clock port above a net, through buffers, inverters and clock gates
  while {1} {
    set net [batken_root $net]
    set driver [batken_driver $net]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm CLK] getNet]
  }
}

proc batken_launch_clocks {inst} {
  # Clock pins of the registers that drive the SRAM's write data, found back through the logic between
  set pins {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [batken_driver $net]
      if {$driver eq "" || [dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend pins [$driver findITerm CLK]
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return $pins
}

set levels 6
set ::batken_branches {}
foreach entry $::batken_sram_clocks {
  set name [lindex $entry 0]
  set launches {}
  set counts {}
  set source [batken_source [$block findNet [lindex $entry 1]]]
  foreach iterm [batken_launch_clocks [$block findInst $name]] {
    if {[batken_source [$iterm getNet]] ne $source} continue
    lappend launches [batken_arrival "[[$iterm getInst] getName]/CLK"]
    dict incr counts [[$iterm getNet] getName]
  }
  if {![llength $launches]} {
    error "No registers found driving $name"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set nets [list [$block findNet $leaf]]
  while {[llength $nets] < $levels} {
    set net [lindex $nets end]
    set parent [batken_parent $net]
    if {$parent eq ""} {
      set driver [batken_driver $net]
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm CLK] getNet]
    }
    lappend nets $parent
  }
  dict set ::batken_branches $name [dict create nets $nets mean [batken_mean $launches] target [expr {[batken_mean $launches] - 70.0}]]
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffers {}
foreach entry $::batken_sram_clocks {
  set name [lindex $entry 0]
  set index [llength $sram_buffers]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [[$block findInst $name] findITerm clk] connect $net
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  dict set ::batken_branches $name buffer $buffer
}

proc batken_feed {block name level} {
  # Feed the SRAM's buffer from the branch net at this level, standing at that net's driver
  set nets [dict get $::batken_branches $name nets]
  set net [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
  set buffer [dict get $::batken_branches $name buffer]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[[batken_driver $net] getLocation]
  return $net
}

set choice {}
for {set level 0} {$level < $levels} {incr level} {
  foreach entry $::batken_sram_clocks {
    batken_feed $block [lindex $entry 0] $level
  }
  estimate_parasitics -placement
  foreach entry $::batken_sram_clocks {
    set name [lindex $entry 0]
    set arrival [batken_arrival $name/clk]
    set error [expr {abs($arrival - [dict get $::batken_branches $name target])}]
    if {![dict exists $choice $name] || $error < [lindex [dict get $choice $name] 1]} {
      dict set choice $name [list [expr {min($level, [llength [dict get $::batken_branches $name nets]] - 1)}] $error $arrival]
    }
  }
}
foreach entry $::batken_sram_clocks {
  set name [lindex $entry 0]
  lassign [dict get $choice $name] level error arrival
  set net [batken_feed $block $name $level]
  puts [format "SRAM %s clocked from %s (%d above its writers' leaf) at %.1f ps, the writers at %.1f ps" \
    $name [$net getName] $level $arrival [dict get $::batken_branches $name mean]]
}

# Stray leaf sinks
# The builder can hang a lone register on a leaf whose other sinks stand far away: in the clean run at commit 253cc08,
# u_bit_est/cost_state[19] inside the context fence shared a leaf with u_decide registers 68 um and 47 um off, and its
# clock pin's slew at TT reached 71.6 ps against sign-off's 60 ps (runs/signoff.rst, signoff-5). Sinks more than
# STRAY_SINK_UM (Manhattan) from their leaf's driver get a clock buffer of their own at their centre, fed from that leaf.
# Only register and lockup-latch clock pins count: the trunk's nets and the SRAMs' own clock buffers span the die by
# design.
set stray_limit [expr {$::env(STRAY_SINK_UM) * [$block getDbUnitsPerMicron]}]
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [batken_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![string match SDFH* $master] && ![string match DLL* $master]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $stray_limit} continue
    lappend far $iterm
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $far]} continue
  puts "Stray leaf sinks of [$net getName]: [join [lmap iterm $far {[$iterm getInst] getName}] {, }]"
  set buffer [odb::dbInst_create $block $buffer_master stray_clkbuf_$strays]
  set branch [odb::dbNet_create $block stray_clknet_$strays]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set group "NULL"
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
    if {[[$iterm getInst] getGroup] ne "NULL"} { set group [[$iterm getInst] getGroup] }
  }
  # A buffer for sinks inside the context fence joins it, so the legalizer keeps it beside them.
  if {$group ne "NULL"} { $group addInst $buffer }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr strays
}
puts "Stray leaf sinks: $strays leaves given a buffer at their far sinks"
estimate_parasitics -placement

source $::env(BATKEN_ROOT)/flow/scan_restitch.tcl

# APB clock delay
# In shift the tester drives apb_pclk and core_clk in phase, and the APB staging writes the snapshot SRAMs through
# their write-data muxes. In signoff-1 the APB tree reached its registers at about 150 ps at SS and the SRAMs' clocks
# stood at about 300 ps, so 438 SRAM data pins and 13 flops missed hold from apb_pclk by up to 103 ps in shift, while
# the worst hold the other way had 180 ps to spare (runs/signoff.rst). Hold buffers on every such pin would crowd the
# SRAMs' pin edges; we delay the whole APB tree at its root instead, one buffer at a time, while the worst hold from
# apb_pclk to core_clk at the common edge is under 15 ps. The paths the other way, a few dozen into the APB side's
# synchronizers, lose that much hold; the repair below mends them with the rest (at cts-8's placement parasitics the
# window between the two directions' worst hold was only 198 ps, against 283 ps routed in signoff-1). The functional mode does not see this delay: the APB ports' budgets count from the
# APB registers' mean arrival, and the paths between the clocks are bounded without clock latency.
# The hold between the clocks is judged under the shift SDC, with both clocks at the tester's period, and without the
# functional SDC's hold exceptions between them (flow/cross_hold.tcl); the functional SDC is read again for the repair
# below and overrides each of the shift SDC's settings.
source $::env(SHIFT_SDC_FILE)
source $::env(BATKEN_ROOT)/flow/cross_hold.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc batken_cross_hold {from to} {
  # Worst hold slack in ps from one clock's registers to the other's, over both corners
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
  if {![llength $paths]} { return 1000.0 }
  return [get_property [lindex $paths 0] slack]
}

set apb_root [[$block findBTerm apb_pclk] getNet]
set apb_delays 0
while {1} {
  set into [batken_cross_hold apb_pclk core_clk]
  set back [batken_cross_hold core_clk apb_pclk]
  puts [format "APB clock delay of %d buffers: worst hold %.1f ps from apb_pclk to core_clk, %.1f ps back" \
    $apb_delays $into $back]
  if {$into >= 15.0 || $back < -100.0 || $apb_delays >= 16} break
  # Each buffer stands at the port net's load, so the chain adds no wire.
  set apb_place [[[lindex [$apb_root getITerms] 0] getInst] getLocation]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$apb_root getName] -location [lmap v $apb_place {expr {double($v) / [$block getDbUnitsPerMicron]}}] \
    -buffer_name apb_clkdelay_$apb_delays -net_name apb_clkdelay_net_$apb_delays
  # insert_buffer appends a number to the names it is given; the new buffer is the port net's only load.
  set delay_buffer [[lindex [$apb_root getITerms] 0] getInst]
  [[$delay_buffer findITerm Y] getNet] setSigType CLOCK
  incr apb_delays
  estimate_parasitics -placement
}
puts "APB clock delay: $apb_delays buffers at the tree's root"

# Timing repair
# The port budgets count from the mean arrival at the registers, which exists only now, so the SDC is read again
# before the repair. Repair sees the scan paths too: with scan_en free, each flop-to-SI hop of the chains is timed
# for hold at the core clock, as it runs in shift. scan_en itself has no input delay here, so it adds no setup path.
source $::env(FUNC_SDC_FILE)
source $::env(BATKEN_ROOT)/flow/cross_hold.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
source $::env(BATKEN_ROOT)/flow/fence_members.tcl
source $::env(BATKEN_ROOT)/flow/lift_fence.tcl

# A buffer next to a crowded spot may find no site within the legalizer's default reach of 500 sites and 100 rows. We
# allow 60 um then, and check_placement below still fails the stage if that is not enough.
if {[catch {detailed_placement} message]} {
  puts "Detailed placement: $message; again with a reach of 60 um"
  detailed_placement -max_displacement {60 60}
}
source $::env(BATKEN_ROOT)/flow/restore_fence.tcl
source $::env(BATKEN_ROOT)/flow/fence_strays.tcl

# From here on the fence is inclusive. Its members must stay inside, but a cell of another unit may stand inside it or
# across its edge. The legalizer, with the exclusive fence restored, left 12 such cells across the edge in cts-6 (DPL-0008,
# runs/cts.rst), and the router's own repair would meet the same buffers on nets that leave the fence; an exclusive fence
# would also have to push a buffer out of the fence's middle, beyond the legalizer's reach (DPL-0036 in cts-4).
[[$block findGroup context_fence] getRegion] setRegionType INCLUSIVE
puts "Context fence: inclusive from here on"
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency
