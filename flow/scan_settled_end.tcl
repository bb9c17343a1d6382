# A synchronizer's first stage never ends a chain, since its output may be metastable in capture.
proc settled_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {/meta} [[lindex $flops $index] getName]]} break
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}
