# The first M3 track outside each SRAM's vertical edges, taken out of routing before global route
#
# route-8 (runs/tree.rst) left one violation that stayed through the router's last passes: an M2 line end of
# snap_wdata[335] 15 nm from u_snap_hi's M2 obstruction, at the macro's west (pin) edge, where the nearest M3 track
# outside the edge lies 29 nm from it; eco-13 had left one of the same kind at the same edge. A via from M2 to M3 on
# that track has an M2 landing that reaches within the 18 nm M2 spacing of the macro, whichever way its minimum-area
# extension goes (29 nm - 9 nm half width - its extension), and the same holds at the other macros, whose first outside
# track lies 23 nm (residual banks) and 35 nm (u_snap_lo) from the edge. The global router still counts that track as
# capacity in the GCell that straddles the edge, so a guide can hold a net on it, and the detailed router then has
# no legal via there (the case of OpenROAD-flow-scripts issue 2382 on asap7/swerv_wrapper, where the global router
# was later kept off single-track GCells at macros).
#
# Here an M3 routing obstruction covers exactly that first outside track along each vertical edge of every block
# instance, over the macro's height: from the edge to the far side of the track's wire (track + half the M3 width).
# The second track then keeps the 18 nm M3 spacing to the obstruction, so one track per edge is lost and no other.
# The macros' M4 pins are reached on M4 and are not covered. Obstructions are not drawn in the GDS; the global and
# detailed routers and the ECO's route step read them from the database.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
if {$m3 eq "NULL"} {
  error "Macro edge tracks: no layer M3 in the technology"
}
set grid [$block findTrackGrid $m3]
if {$grid eq "NULL"} {
  error "Macro edge tracks: no M3 track grid in the block"
}
set tracks [lsort -integer [$grid getGridX]]
if {![llength $tracks]} {
  error "Macro edge tracks: the M3 track grid has no vertical tracks"
}
set half [expr {[$m3 getWidth] / 2}]
set um [$block getDbUnitsPerMicron]

set made 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set west ""
  set east ""
  foreach x $tracks {
    if {$x < $x0} {set west $x}
    if {$x > $x1 && $east eq ""} {set east $x}
  }
  if {$west eq "" || $east eq ""} {
    error "Macro edge tracks: [$inst getName] has no M3 track outside one of its vertical edges"
  }
  odb::dbObstruction_create $block $m3 [expr {$west - $half}] $y0 $x0 $y1
  odb::dbObstruction_create $block $m3 $x1 $y0 [expr {$east + $half}] $y1
  incr made 2
  puts [format "Macro edge tracks: %s, M3 tracks at %.3f um west and %.3f um east of its edges taken out" \
    [$inst getName] [expr {double($x0 - $west) / $um}] [expr {double($east - $x1) / $um}]]
}
if {$made == 0} {
  error "Macro edge tracks: no block instance found"
}
puts "Macro edge tracks: $made M3 obstructions"
