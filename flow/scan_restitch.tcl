# Scan chains in clock-tree order
# The chains stitched at placement run in horizontal bands and cross between clock branches at every few flops. Each
# such hop is timed for hold at the core clock in shift, across the skew between the two leaves and the derate on
# their unshared tree, and release 1.0 carried 6,630 hold buffers on scan inputs (runs/tree.rst, tree-1). Once the tree
# stands we stitch the flops again in depth-first order of the tree, so consecutive flops share a leaf and a chain
# leaves a leaf only for a sibling of it. Children are visited nearest first from where the chain stands, so the
# chains stay short. The cut into chains, the lockup latch and the APB tail are as at placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
source $::env(BATKEN_ROOT)/flow/scan_settled_end.tcl

proc restitch_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return {}
}

# Children of a clock net: scan flops, and the nets below its buffers, inverters and clock gates
proc restitch_children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[string match SDFH* $cell]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
      continue
    }
    if {[string match DLL* $cell] || [string match DHL* $cell]} continue
    if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set output [restitch_output_net $inst]
    if {$output ne "" && $output ne $net} { lappend nets $output }
  }
  return [list $flops $nets]
}

# Centre of the flops below each net, kept per net id
proc restitch_centre {net} {
  set id [$net getId]
  if {[dict exists $::restitch_centres $id]} { return [dict get $::restitch_centres $id] }
  dict set ::restitch_centres $id {0 0 0}
  lassign [restitch_children $net] flops nets
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child $nets {
    lassign [restitch_centre $child] x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr count $weight
  }
  set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0}}]
  dict set ::restitch_centres $id $centre
  return $centre
}

proc restitch_distance {from x y} {
  return [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}]
}

# Depth-first walk: a net's own flops first, nearest first, then its child nets, nearest centre first
proc restitch_walk {net} {
  lassign [restitch_children $net] flops nets
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] x y
      set distance [restitch_distance $::restitch_at $x $y]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ::restitch_order $inst
    set ::restitch_at [$inst getLocation]
  }
  set nets [lmap child $nets {expr {[lindex [restitch_centre $child] 2] ? $child : [continue]}}]
  while {[llength $nets]} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      lassign [restitch_centre [lindex $nets $index]] x y
      set distance [restitch_distance $::restitch_at $x $y]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set child [lindex $nets $best]
    set nets [lreplace $nets $best $best]
    restitch_walk $child
  }
}

proc restitch_tree_order {port start} {
  set ::restitch_centres {}
  set ::restitch_order {}
  set ::restitch_at $start
  restitch_walk [[[ord::get_db_block] findBTerm $port] getNet]
  return $::restitch_order
}

# Chain ends as stitched at placement
# Each chain's head is the net that reaches its first flop's scan input from scan_in (through the input buffer),
# and its tail the pin that takes the last output towards scan_out (the output buffer's input, or the port itself).
proc restitch_source_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
}

set heads {}
set scan_inputs {}
set core_count 0
set apb_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  lappend scan_inputs $si
  set port [restitch_source_port [$si getNet]]
  if {[regexp {^scan_in\[([0-9]+)\]$} $port -> chain]} { dict set heads $chain [$si getNet] }
}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set tail $bterm
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  dict set tails $chain $tail
  if {![dict exists $heads $chain]} { error "scan_in\[$chain\] reaches no scan flop" }
}
set latch [$block findInst scan_lockup]
if {$latch eq "NULL"} { error "no lockup latch scan_lockup" }

# New order
set start [[lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0] getInst]
set order [restitch_tree_order core_clk [$start getLocation]]
set apb_order [settled_end [restitch_tree_order apb_pclk [[lindex $order end] getLocation]]]
set flop_count [llength $scan_inputs]
if {[llength $order] + [llength $apb_order] != $flop_count} {
  error "tree walk found [llength $order] core and [llength $apb_order] APB scan flops of $flop_count"
}

# Stitch
foreach si $scan_inputs { $si disconnect }
[$latch findITerm D] disconnect
dict for {chain tail} $tails { $tail disconnect }
set total $flop_count
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == $chains - 1} {
    set members [lrange $order $first end]
  } else {
    set members [lrange $order $first [expr {$first + $length - 1}]]
  }
  set members [settled_end $members]
  incr first $length

  set previous [dict get $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set count [llength $members]
  # The lockup latch moves to the last core flop and joins its leaf, so the hop into it shares that flop's clock.
  if {$chain == $chains - 1} {
    set last [lindex $members end]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[$last getLocation]
    [$latch findITerm D] connect $previous
    set previous [[$latch findITerm Q] getNet]
    foreach inst $apb_order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr count [llength $apb_order]
  }
  [dict get $tails $chain] connect $previous
  puts "Scan chain $chain in tree order: $count flops"
}

# Buffers that served only the old chains
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [restitch_output_net $inst]
    if {$output eq "" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    incr dropped
  }
}
puts "Scan restitch: $dropped buffers left without loads removed"
