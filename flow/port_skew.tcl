# Port register skew trim on the routed database
# Sign-off holds every core_clk register next to a port within 45.45 ps of their mean arrival at each corner. The tree step
# balances at SS, and at FF a leaf near the die's edge can come out late on its own. We give each leaf buffer that clocks a
# port register later than the trim limit the SLVT twin of its cell, which has the same footprint and pins, so no wire
# changes. Run by make final on the ECO's result, at FF with the ECO's extracted wires, before the final report.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set limit_ps 45.45
set trim_ps [expr {$limit_ps - 8.0}]

# Session
define_corners FF
foreach vt {LVT SLVT} {
  foreach {part end} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_FF_nldm_$end
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $results/5_4_eco.odb
read_spef $results/5_4_eco_after.spef
set ::clock_tree_built 1
read_sdc $::env(BATKEN_ROOT)/constraints/batken_rdo_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc skew_is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match BUF* $cell] || [string match INV* $cell]}]
}

# Port registers of core_clk
# A register whose D or SI comes from a core_clk input through buffers alone, or whose output reaches a core_clk output
# through buffers alone.
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(apb_|core_clk|core_rst_n|scan_en|scan_mode)} $name]} continue
  set nets [list [$bterm getNet]]
  if {[$bterm getIoType] eq "INPUT"} {
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[skew_is_buffer $inst]} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  } else {
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[skew_is_buffer $inst]} {
          foreach in [$inst getITerms] { if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] } }
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  }
}

# Arrivals and trim
set arrival {}
set sum 0.0
set hold_before [worst_slack -min]
dict for {name inst} $registers {
  if {[lsearch [get_property [get_pins $name/CLK] clocks] [get_clocks core_clk]] < 0} {
    dict unset registers $name
    continue
  }
  set time [get_property [get_pins $name/CLK] arrival_max_rise]
  dict set arrival $name $time
  set sum [expr {$sum + $time}]
}
set count [dict size $arrival]
if {$count == 0} { error "port skew: no port register found" }
set mean [expr {$sum / $count}]
set swapped {}
set worst 0.0
dict for {name time} $arrival {
  set skew [expr {abs($time - $mean)}]
  if {$skew > $worst} { set worst $skew; set worst_name $name }
  if {$time - $mean <= $trim_ps} continue
  set driver {}
  foreach iterm [[[[dict get $registers $name] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set cell [[$driver getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_L$} $cell _SL]]
  puts [format "Port skew: %s at %.1f ps, %.1f ps after the mean, clocked by %s (%s)" $name $time [expr {$time - $mean}] \
    [$driver getName] $cell]
  if {[lsearch $swapped [$driver getName]] >= 0} continue
  if {![string match *_L $cell] || $twin eq "NULL"} { error "port skew: no SLVT twin for $cell" }
  $driver swapMaster $twin
  lappend swapped [$driver getName]
}
puts [format "Port skew: %d port registers, mean %.1f ps at FF, worst %.1f ps (%s) before the trim, %d leaf buffers to SLVT" \
  $count $mean $worst $worst_name [llength $swapped]]
foreach name $swapped {
  puts "Port skew: $name now [[[$block findInst $name] getMaster] getName]"
}
if {[llength $swapped]} {
  set worst 0.0
  dict for {name time} $arrival {
    set time [get_property [get_pins $name/CLK] arrival_max_rise]
    dict set arrival $name $time
  }
  set sum 0.0
  dict for {name time} $arrival { set sum [expr {$sum + $time}] }
  set mean [expr {$sum / $count}]
  dict for {name time} $arrival { set worst [expr {max($worst, abs($time - $mean))}] }
  set hold_after [worst_slack -min]
  puts [format "Port skew: worst %.1f ps after the trim, worst hold at FF %.1f ps before it and %.1f ps after" $worst \
    $hold_before $hold_after]
  if {$hold_after < 0.0} { error "port skew: the trim leaves hold at FF at $hold_after ps" }
}
write_db $results/5_route.odb
