# Scan chains
# We stitch after the first global placement, so each chain runs through neighbours. The flops are taken in
# horizontal bands of alternating direction and cut into equal runs, one run a chain, to within one flop.
# The APB flops form the tail of the last chain behind a lockup latch, which holds the last core flop's
# value through the low phase of core_clk.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set apb_clock [[$block findBTerm apb_pclk] getNet]
set core_clock [[$block findBTerm core_clk] getNet]

# Flops in band order
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set stripe [expr {$y / $band}]
  set key [list $stripe [expr {$stripe % 2 ? -$x : $x}] [$inst getName]]
  if {[[$inst findITerm CLK] getNet] eq $apb_clock} {
    lappend apb_flops [list {*}$key $inst]
  } else {
    lappend core_flops [list {*}$key $inst]
  }
}
set order {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $core_flops]]] {
  lappend order [lindex $entry 3]
}
set apb_order {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $apb_flops]]] {
  lappend apb_order [lindex $entry 3]
}

source $::env(BATKEN_ROOT)/flow/scan_settled_end.tcl
set apb_order [settled_end $apb_order]

set total [expr {[llength $order] + [llength $apb_order]}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  if {$chain == $chains - 1} {
    set members [lrange $order $first end]
  }
  set members [settled_end $members]
  incr first $length

  # Scan input to the first flop, each flop's output to the next one's scan input
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Lockup latch and the APB flops
  if {$chain == $chains - 1 && [llength $apb_order]} {
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
    set latched [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm CLK] connect $core_clock
    [$latch findITerm D] connect $previous
    [$latch findITerm Q] connect $latched
    $latch setLocation {*}[[lindex $members end] getLocation]
    $latch setPlacementStatus PLACED
    set previous $latched
    foreach inst $apb_order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }

  # Last output to the scan output port, in place of the tie that the RTL put there
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $chain: [expr {[llength $members] + ($chain == $chains - 1 ? [llength $apb_order] : 0)}] flops"
}
