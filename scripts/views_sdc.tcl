# Standalone SDC of one mode and corner, written in a timing session of the final layout

proc views_sdc_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views_sdc: no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc views_sdc_number {value} {
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-0"} ? 0 : $text}]
}

# The same delay command with -clock and a number for each of -min and -max. The project SDC counts from the clock's
# arrival at the register that at_mean_arrival names (-reference_pin), and OpenSTA takes the late arrival there for
# -max and the early one for -min, at inputs and outputs alike, with no pessimism removal against the other clock path.
# So the number is the budget plus that arrival on an input and the budget less it on an output.
proc views_sdc_delay {command reference arguments arrivals} {
  set clock [lindex $reference [expr {[lsearch -exact $reference -clock] + 1}]]
  set sides {}
  set flags {}
  set words $arguments
  while {[regexp {^\s*(-\w+)\s+(.*)$} $words -> flag rest]} {
    switch -- $flag {
      -min - -max { lappend sides [string range $flag 1 end] }
      -rise - -fall - -add_delay { lappend flags $flag }
      default { error "views_sdc: $command option $flag is not handled" }
    }
    set words $rest
  }
  if {![regexp {^\s*(-?[0-9.]+)\s+(\[.*\])\s*$} $words -> budget objects]} {
    error "views_sdc: can't read the delay and the ports of: $command $arguments"
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set arrival [lindex [dict get $arrivals $clock] [expr {$side eq "min" ? 0 : 1}]]
    set value [views_sdc_number [expr {$budget + $sign * $arrival}]]
    set line "$command -clock $clock -$side"
    foreach flag $flags {
      append line " $flag"
    }
    lappend lines "$line $value $objects"
  }
  return $lines
}

# Rewrite the project SDC for this session's corner
proc write_standalone_sdc {source_file out_file corner} {
  set input [open $source_file]
  set lines [split [read $input] \n]
  close $input

  # References of the port budgets
  set arrivals {}
  set notes {}
  foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} continue
    set reference [set ::$name]
    set pin_index [lsearch -exact $reference -reference_pin]
    if {$pin_index < 0} {
      error "views_sdc: $clock has no reference pin, so the clock tree is missing or not propagated"
    }
    set pin [lindex $reference [expr {$pin_index + 1}]]
    lassign [views_sdc_arrival $pin $clock] early late
    dict set arrivals $clock [list $early $late]
    set mean [format %.2f [mean_clock_arrival $clock]]
    lappend notes "# $clock reaches its registers at $mean ps on average. The register nearest that mean,"
    lappend notes "# [get_full_name $pin], sees it at [format %.2f $early] ps early and [format %.2f $late] ps late."
  }
  if {![dict size $arrivals]} {
    error "views_sdc: $source_file sets no port budget from at_mean_arrival"
  }

  set out [open $out_file w]
  set title [string trim [lindex $lines 0] "# "]
  puts $out "# $title, at the $corner corner"
  puts $out "# Written by flow/views.tcl from [file tail $source_file] on the final layout, so it needs no helper script."
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      puts $out "# With clocks propagated on this layout at this corner:"
      foreach note $notes {
        puts $out $note
      }
      puts $out "# Each input delay below is its budget plus that arrival, each output delay its budget less it, with the"
      puts $out "# early arrival for -min and the late one for -max. The numbers hold only with the clocks propagated."
      puts $out "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]} $line]} continue
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> command name arguments]} {
      foreach written [views_sdc_delay $command [set ::$name] $arguments $arrivals] {
        puts $out $written
      }
      continue
    }
    if {[regexp {\$|at_mean_arrival|mean_clock_arrival} $line] && ![regexp {^\s*#} $line]} {
      error "views_sdc: no plain form for: $line"
    }
    puts $out $line
  }
  close $out
  puts "views: wrote $out_file"
}
