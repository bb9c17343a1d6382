# Clock insertion delay at the port registers and at the SRAM clock pins, in a timing session of the final layout

# {clock {early late}} of every clock that reaches the pin with a rising edge
proc clock_insertion_at {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach {-> clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

proc report_clock_insertion {corner out_file} {
  set sram_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend sram_masters [$master getName]
      }
    }
  }

  # Registers that capture from a data input or launch to a data output; scan and reset pins are left out
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|core_rst_n|apb_presetn)} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_registers {}
  foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }

  # Arrivals by clock and kind of sink
  set times {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
      set kind "SRAM clock pins"
    } elseif {[dict exists $port_registers [get_full_name $cell]]} {
      set kind "port registers"
    } else {
      continue
    }
    dict for {clock arrival} [clock_insertion_at $pin] {
      dict lappend times [list $clock $kind] $arrival
    }
  }

  set lines [list "Clock insertion delay at the $corner corner, ps (early minimum, late maximum, mean of early and late)"]
  foreach key [lsort [dict keys $times]] {
    lassign $key clock kind
    set arrivals [dict get $times $key]
    set early [lmap arrival $arrivals {lindex $arrival 0}]
    set late [lmap arrival $arrivals {lindex $arrival 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    lappend lines [format "%-9s %-16s %5d  early min %7.1f  late max %7.1f  mean %7.1f" $clock $kind \
      [llength $arrivals] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
  }
  set out [open $out_file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
