# Timing ECO on the routed database
#
# Sourced once per step by make eco, each time in a fresh OpenROAD session, with ::batken_eco_step set first. The measure
# step extracts the routed wires and writes the SPEF. The repair step reads that SPEF for each corner, repairs what is
# left of slew and capacitance, setup at SS and hold at FF, legalizes only new and resized cells, takes the wires off
# the nets whose pins changed or moved and writes the unrouted result (5_4_eco_placed.odb, with the global router's
# guides). The route step routes it in detail, puts the fillers back and writes 5_4_eco.odb. Extraction drops the
# router's patches from its session's database, which in eco-1 left the incremental routing with 1.7 million violations
# (runs/route.rst), so routing and extraction never share a session before the database is written. With nothing to
# repair, or repair off (below), the routed database passes on as it was read.
#
# A second round (::batken_eco_round 2) runs only when the first round's routed result has a pin over its slew limit with
# the extracted wires. In signoff-15 the router had laid one net, which the repair had not touched and which it had
# judged at 241.5 ps with the routed wires before the ECO, 45% longer while it cleared the repair's violations, and the
# pin went to 353.6 ps against 320 ps (runs/signoff.rst). Round 2 repairs slew and capacitance alone, on round 1's routed
# database (5_4_eco_round1.odb) and its extracted wires (5_4_eco_round1.spef), and its result is routed as round 1's was;
# when round 2 leaves no routed result, round 1's database passes on (Makefile).
# It repairs no setup or hold, so that the few nets it touches are all that the router has to lay again. Its unfill step
# first takes the fillers out and routes the block globally again, in a session of its own without timing: fillers that the
# route step had tied to the supplies, taken out in the repair's session, left the estimator with parasitics it could not
# renew (EST-0104, inconsistent parasitics state), and the guides that round 1's database kept did not reach every pin of its
# new cells (RSZ-0074, EST-0026), in trials on the record build's database. On that database round 2 took the 2 pins over
# the limit to none and routed clean in 41 minutes at 14 threads (eco-17, runs/tree.rst).
set round [expr {[info exists ::batken_eco_round] ? $::batken_eco_round : 1}]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
# Repair sees the scan hops and the crossings at the common edge too, as after the tree (flow/post_cts.tcl).
source $::env(BATKEN_ROOT)/flow/cross_hold.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Margins over sign-off's zero. The block keeps 5 ps of hold at FF for the SoC's flat timing, and in signoff-5 sign-off
# read the worst hold 1.8 ps under the flow's extraction (3.3 ps against 5.1 ps on desc_data[41], runs/signoff.rst).
set setup_margin 5
set hold_margin 9

# Repair is on unless BATKEN_ECO_REPAIR=0. eco-3 routed its repair to 0 violations in this form and then stopped on a
# missing report folder, which the line below creates. eco-5 and eco-8 to eco-11 ran to their end; eco-6 and eco-7
# stopped in routing (route step, below; runs/route.rst).
set repair [expr {![info exists ::env(BATKEN_ECO_REPAIR)] || $::env(BATKEN_ECO_REPAIR)}]
file mkdir $::env(REPORTS_DIR)

proc batken_extract {name} {
  # Extraction with the platform's rules, then the SPEF read for each corner: read once, the fast corner would keep
  # the slow corner's figures (several corners in one session).
  global results
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $results/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc batken_slack {label} {
  # STA gives slack in seconds.
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

if {$::batken_eco_step eq "measure"} {
  define_process_corner -ext_model_index 0 X
  batken_extract 5_4_eco_before
  batken_slack "ECO before"
  return
}

# Unfill step (round 2 only; see the head of this file)
if {$::batken_eco_step eq "unfill"} {
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  write_db $results/5_4_eco_round1_unfilled.odb
  puts "ECO round 2: fillers out and guides laid again on round 1's database"
  return
}

# Route step
# The incremental detailed route of eco-6 and eco-7 stopped in its third pass with DRT-1231 (no access point) on a
# context flop's scan-enable pin, on a net that the repair had not touched. Each attempt here starts again from the
# unrouted result of the repair step. Nets whose pins
# an earlier attempt named in DRT-1231 (5_4_eco_access.txt, one pin a line, as the router prints it) lose their wires as
# well. The third attempt, or the second when the first failed for another reason, takes the wires off every signal and
# clock net and routes the whole block again along the stored guides.
if {$::batken_eco_step eq "route"} {
  set attempt $::batken_eco_attempt
  set pins {}
  if {[file exists $results/5_4_eco_access.txt]} {
    set listed [open $results/5_4_eco_access.txt]
    set pins [lsort -unique [split [string trim [read $listed]] \n]]
    close $listed
  }
  set everything [expr {$attempt >= 3 || ($attempt == 2 && ![llength $pins])}]
  set cleared 0
  if {$everything} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "ECO route attempt $attempt: wires taken off all $cleared routed nets, guides kept"
  } else {
    foreach pin $pins {
      if {$pin eq ""} continue
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO route: no instance for pin $pin named by the router"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route: no net on pin $pin named by the router"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
      puts "ECO route attempt $attempt: net [$net getName] of pin $pin routed again"
    }
  }
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # A route that ends with violations left is not passed on: the attempt fails without a database, and the stage goes to
  # the next attempt or stops. The third attempt, run for real in eco-13, left one M2 spacing violation at a snapshot macro's
  # pin, unchanged over the last 42 of its 48 passes (runs/route.rst). The router writes its report empty when nothing is
  # left; a missing report fails the attempt too.
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {![file exists $drc_report]} {
    error "ECO route attempt $attempt: the router wrote no report ($drc_report)"
  }
  set listed [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $listed]]
  close $listed
  puts "ECO route attempt $attempt: $left violations left"
  if {$left > 0} {
    error "ECO route attempt $attempt: $left violations left after detailed routing ($drc_report)"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  # The database goes out before extraction, which drops the router's patches.
  write_db $results/5_4_eco.odb
  define_process_corner -ext_model_index 0 X
  batken_extract 5_4_eco_after
  batken_slack "ECO after"
  set slews [sta::max_slew_violation_count]
  puts "ECO after: $slews pins over their slew limit"
  # The count, for the stage's decision on a second round (Makefile)
  set listed [open $results/5_4_eco_slew.txt w]
  puts $listed $slews
  close $listed
  return
}

# Repair step
set spef [expr {$round == 1 ? "$results/5_4_eco_before.spef" : "$results/5_4_eco_round1.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
batken_slack "ECO read"
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set slews [sta::max_slew_violation_count]
puts "ECO read: $slews pins over their slew limit"
if {$round == 2} {
  # Round 2 judges slew alone (above): setup and hold count as met.
  set setup $setup_margin
  set hold $hold_margin
}

if {!$repair} {
  puts [format "ECO: repair off; worst setup %.1f ps, worst hold %.1f ps over both corners" $setup $hold]
} elseif {$setup < $setup_margin || $hold < $hold_margin || $slews > 0} {
  # The global router's layers as the flow's global route stage sets them
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {$round == 1} {
    remove_fillers
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$round == 2} {
    # Nets that the repair changes are estimated along Steiner trees rather than the global router's guides, which stopped
    # repair_design with RSZ-0074 on a resized flop's net in a trial on the record build's database; every other net keeps
    # its extracted wires, read again over the estimate.
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    puts "ECO round 2: [sta::max_slew_violation_count] pins over their slew limit after the incremental start"
  }
  set rerouted {}

  # APB clock delay trim
  # The APB tree's delay chain (flow/post_cts.tcl) holds the crossings into the core at the common edge of shift. The reset
  # pin apb_presetn's path to its synchronizer is bounded by one core period, and its input budget counts from the clock's
  # edge with the synchronizer's clock latency ignored (functional SDC), so the chain does not move that path's slack. The
  # loop takes one buffer at a time out of the chain (about 17 ps at SS) only while that path misses the setup margin with
  # the routed parasitics and the worst hold into the core stays above the margin less 25 ps after it (each buffer costs
  # about 9 ps at FF). It stops at its first check while the path meets the margin, and a miss that a trim can't mend is
  # left to the sign-off timing.
  proc batken_worst {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return 1000.0 }
    return [get_property [lindex $paths 0] slack]
  }
  set trimmed 0
  while {$round == 1} {
    set reset_setup [batken_worst -path_delay max -from [get_ports apb_presetn]]
    set into_hold [batken_worst -path_delay min -from [get_clocks apb_pclk] -to [get_clocks core_clk]]
    puts [format "ECO: APB delay chain less %d buffers: reset pin setup %.1f ps, hold into the core %.1f ps" \
      $trimmed $reset_setup $into_hold]
    if {$reset_setup >= $setup_margin || $into_hold - 9.0 < $hold_margin - 25.0} break
    # The chain's last buffer, the one that feeds the tree: its input and output nets are both short, local wires,
    # while the port's long wire keeps its extracted parasitics.
    set last {}
    foreach inst [$block getInsts] {
      if {![string match apb_clkdelay_* [$inst getName]]} continue
      set feeds_chain 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [string match apb_clkdelay_* [[$iterm getInst] getName]]} { set feeds_chain 1 }
      }
      if {!$feeds_chain} { set last $inst }
    }
    if {$last eq ""} break
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    incr trimmed
  }
  if {$trimmed} {
    # The net that now feeds the tree: the remaining chain's last output, or the port's own net
    set feed [[$block findBTerm apb_pclk] getNet]
    foreach inst [$block getInsts] {
      if {![string match apb_clkdelay_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set feeds_chain 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst && [string match apb_clkdelay_* [[$iterm getInst] getName]]} { set feeds_chain 1 }
      }
      if {!$feeds_chain} { set feed $output }
    }
    lappend rerouted $feed
  }

  # Slew and capacitance first, on the extracted parasitics: the route-3 database read 24 pins over the 320 ps slew limit at
  # SS with the flow's extraction (most on high-fanout nets of the context file), which the global-route step's repair
  # had left with its estimates. A 10% margin covers the difference between the flow's extraction and sign-off's.
  # The session has no dont-use list of its own; without it eco-9's hold repair chose an HB4xp67.
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  if {$round == 1} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Unchanged cells stay where they are: only new and resized ones move in legalization.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells in the context file's hierarchy join the fence first, so legalization keeps them inside it.
  source $::env(BATKEN_ROOT)/flow/fence_members.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Nets of new and resized cells are routed again: their pins changed or moved.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net $rerouted {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  write_db $results/5_4_eco_placed.odb
  set listed [open $results/5_4_eco_nets.txt w]
  puts $listed [join [dict keys $nets] \n]
  close $listed
  return
}
if {![file exists $results/5_4_eco_placed.odb]} {
  # Nothing repaired: the routed database passes on as it was read.
  file copy -force [expr {$round == 1 ? "$results/5_3_fillcell.odb" : "$results/5_4_eco_round1.odb"}] $results/5_4_eco.odb
  puts "ECO: database passed on unchanged"
}
