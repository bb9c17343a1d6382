# Hold buffers of the loaded database by unit and kind of endpoint, with their area and longest chains
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers
# repair_timing names each hold buffer holdN, in the hierarchy where it is inserted (hold9265, u_desc/hold9266), and
# marks it as a timing cell. The design's own names contain "hold" too (u_intake/g_holding[0].block[5]), so the
# leaf name must match exactly, and a match that is not such a buffer stops the census.
set hold {}
set hold_area 0.0
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {(?:^|/)hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  if {$inputs != 1 || $outputs != 1 || [$master isSequential] || [$inst getSourceType] ne "TIMING"} {
    error "[$inst getName] ([$master getName], source [$inst getSourceType]) is named like a hold buffer but is not one"
  }
  dict set hold [$inst getId] $inst
  dict incr masters [$master getName]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {![dict size $hold]} {
  error "no hold buffers (instances named holdN) in [$block getName]"
}

proc census_unit {name} {
  if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> unit]} {
    return $unit
  }
  return (top)
}

proc census_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Endpoints below a net
# Repair puts a hold buffer anywhere on the failing path, so a chain often runs through an input buffer, inverter or
# gate to the next hold buffer (port, hold buffer, input buffer, hold buffer, AO21, flop D). The walk therefore goes on
# through every combinational cell and stops at registers, clock gates, latches, SRAMs and output ports. Each net keeps
# the units and kinds found below it, and each endpoint is kept once in ::census_endpoints.
proc census_below {net} {
  set id [$net getId]
  if {[dict exists $::census_below $id]} {
    return [dict get $::census_below $id]
  }
  dict set ::census_below $id {{} {}}
  set units {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      dict set ::census_endpoints "port [$bterm getName]" [list "(output ports)" "output port" $net port]
      dict set units "(output ports)" 1
      dict set kinds "output port" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"} {
      set found 0
      foreach output [census_output_nets $inst] {
        lassign [census_below $output] below_units below_kinds
        set units [dict merge $units $below_units]
        set kinds [dict merge $kinds $below_kinds]
        incr found [dict size $below_kinds]
      }
      # A gate that leads to no endpoint is listed under other itself.
      if {$found} continue
    }

    # ASAP7 register and clock-gate masters, fakeram pin groups
    regsub {\[[0-9]+\]$} $pin {} group
    if {[$master isBlock] && [dict exists $::census_sram_groups $group]} {
      set kind "SRAM [dict get $::census_sram_groups $group]"
    } elseif {[regexp {^ICG} $cell] && $pin eq "ENA"} {
      set kind "clock-gate enable"
    } elseif {[regexp {^(S?DFF|SDF|ASYNC_DFF)} $cell] && $pin in {D SI}} {
      set kind "flop $pin"
    } else {
      set kind other
    }
    set unit [census_unit [$inst getName]]
    dict set ::census_endpoints "[$inst getName]/$pin" [list $unit $kind $net $cell]
    dict set units $unit 1
    dict set kinds $kind 1
  }
  dict set ::census_below $id [list $units $kinds]
  return [list $units $kinds]
}

# Hold buffers in series in front of a net
# The most on any path from a register, macro or port, kept with the start of that path
proc census_chain {net} {
  set id [$net getId]
  if {[dict exists $::census_chain $id]} {
    return [dict get $::census_chain $id]
  }
  set chain [list 0 "port [join [lmap bterm [$net getBTerms] {$bterm getName}]]"]
  dict set ::census_chain $id $chain
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set chain [list 0 "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} break
    set longest -1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set before [census_chain [$input getNet]]
        if {[lindex $before 0] > $longest} {
          set chain $before
          set longest [lindex $before 0]
        }
      }
    }
    if {[dict exists $::census_hold [$inst getId]]} {
      lset chain 0 [expr {[lindex $chain 0] + 1}]
    }
    break
  }
  dict set ::census_chain $id $chain
  return $chain
}

# SRAM pin groups
set ::census_sram_groups {addr_in address wd_in "write data" we_in "write enable" ce_in "chip enable"}

# Units and kinds of each buffer
set ::census_hold $hold
set ::census_below {}
set ::census_chain {}
set ::census_endpoints {}
set by_unit {}
set unit_area {}
set by_kind {}
set kind_area {}
set kind_endpoints {}
foreach kind [list "flop D" "flop SI" {*}[lmap group [dict values $::census_sram_groups] {string cat "SRAM " $group}] \
  "clock-gate enable" "output port" other] {
  dict set by_kind $kind 0
  dict set kind_area $kind 0
  dict set kind_endpoints $kind 0
}
set several_units 0
set several_kinds 0
dict for {id inst} $hold {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set units {}
  set kinds {}
  foreach net [census_output_nets $inst] {
    lassign [census_below $net] below_units below_kinds
    set units [dict merge $units $below_units]
    set kinds [dict merge $kinds $below_kinds]
  }
  if {![dict size $units]} {
    dict set ::census_endpoints "[$inst getName]/(no load)" \
      [list [census_unit [$inst getName]] other [lindex [census_output_nets $inst] 0] [$master getName]]
    set units [dict create [census_unit [$inst getName]] 1]
    set kinds [dict create other 1]
  }
  foreach unit [dict keys $units] {
    dict incr by_unit $unit
    dict incr unit_area $unit $area
  }
  foreach kind [dict keys $kinds] {
    dict incr by_kind $kind
    dict incr kind_area $kind $area
  }
  if {[dict size $units] > 1} { incr several_units }
  if {[dict size $kinds] > 1} { incr several_kinds }
}

# Endpoints and chains
set unit_endpoints {}
set chains {}
set lengths {}
dict for {endpoint entry} $::census_endpoints {
  lassign $entry unit kind net
  dict incr unit_endpoints $unit
  dict incr kind_endpoints $kind
  set chain [expr {$net eq "" ? {1 -} : [census_chain $net]}]
  lappend chains [list $endpoint $kind {*}$chain]
  dict incr lengths [lindex $chain 0]
}

# Report
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr cells }
}
puts "\nHold buffers"
puts [format "  %d of %d standard cells (%.1f%%), %.1f um2" [dict size $hold] $cells \
  [expr {100.0 * [dict size $hold] / $cells}] $hold_area]
dict for {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}

puts "\nBy unit of the endpoint         buffers       um2  endpoints"
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "  %-28s %8d %9.1f %10d" $unit [dict get $by_unit $unit] \
    [expr {[dict get $unit_area $unit] / double($dbu * $dbu)}] [dict get $unit_endpoints $unit]]
}
puts "  $several_units buffers feed endpoints in more than one unit and count under each."

puts "\nBy kind of endpoint             buffers       um2  endpoints"
dict for {kind count} $by_kind {
  puts [format "  %-28s %8d %9.1f %10d" $kind $count [expr {[dict get $kind_area $kind] / double($dbu * $dbu)}] \
    [dict get $kind_endpoints $kind]]
}
puts "  $several_kinds buffers feed more than one kind of endpoint and count under each."

puts "\nEndpoints by chain length (hold buffers in series on the longest path into the endpoint)"
foreach length [lsort -integer [dict keys $lengths]] {
  puts [format "  %3d %8d endpoints" $length [dict get $lengths $length]]
}
puts "Longest chains"
foreach chain [lrange [lsort -integer -decreasing -index 2 [lsort -index 0 $chains]] 0 9] {
  lassign $chain endpoint kind length start
  puts [format "  %3d  %-8s %s from %s" $length $kind [string map {\\ ""} $endpoint] [string map {\\ ""} $start]]
}

puts "\nOther endpoints"
set others 0
foreach endpoint [lsort [dict keys $::census_endpoints]] {
  lassign [dict get $::census_endpoints $endpoint] unit kind net cell
  if {$kind ne "other"} continue
  puts [format "  %-60s %s" [string map {\\ ""} $endpoint] $cell]
  incr others
}
puts "  $others in all"
