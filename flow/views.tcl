# Hand-off views of one corner and mode

# Libraries of this corner alone. read_liberty.tcl unsets the variable corner, so it comes first.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views $::env(OBJECTS_DIR) $::env(REPORTS_DIR)

# Timing of the final layout
# The SDC picks its reference registers from the clock arrival as it is read, so the parasitics come first. Loads
# that the SDC sets after them are timed right only once the SPEF is read again.
set spef $::env(RESULTS_DIR)/6_final.spef
set sdc [dict get [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Constraints with the port delays as numbers
source $::env(BATKEN_ROOT)/scripts/views_sdc.tcl
write_standalone_sdc $sdc $views/batken_rdo_${mode}_$corner.sdc $corner

if {$mode eq "func"} {
  source $::env(BATKEN_ROOT)/scripts/clock_insertion.tcl
  report_clock_insertion $corner $::env(REPORTS_DIR)/clock_insertion_$corner.txt

  # Liberty
  # write_timing_model would count each port's driving cell into every arc, about 25 ps on the clock, which the top
  # would then see twice. The ports drive ideally here, and the source latency is left to the top.
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $views/batken_rdo_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # Keep-out: the hard placement blockage under obstructions on exactly the keep-out layers
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $edges} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[lsort $layers] eq [lsort $::env(KEEPOUT_LAYERS)]} {
      lappend keepouts [lmap value $edges {expr {$value / double($dbu)}}]
    }
  }
  if {[llength $keepouts] != 1} {
    error "views: [llength $keepouts] keep-outs under obstructions on $::env(KEEPOUT_LAYERS), expected one"
  }

  # Signal layers that may cross the keep-out, with the spacing that their widest shapes need
  set crossing {}
  set above 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$above} {
      lappend crossing $name:[expr {[$layer getSpacing [expr {10 * $dbu}]] / double($dbu)}]
    }
    if {$name eq [lindex $::env(KEEPOUT_LAYERS) end]} {
      set above 1
    }
    if {$name eq $::env(MAX_ROUTING_LAYER)} break
  }

  # Abstract
  # The bloated abstract covers the whole block on every layer that it uses, the keep-out too. The keep-out is cut
  # out of it on M1 to M4, and on the layers above it is obstructed only where the final GDS has the block's shapes.
  set bloated $::env(OBJECTS_DIR)/batken_rdo_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  exec $::env(PYTHON_EXE) $::env(BATKEN_ROOT)/scripts/abstract_keepout.py --lef $bloated \
    --gds $::env(RESULTS_DIR)/6_final.gds --layer-map $::env(KLAYOUT_TECH_FILE) --keepout {*}[lindex $keepouts 0] \
    --open {*}$::env(KEEPOUT_LAYERS) --crossing {*}$crossing --out $views/batken_rdo.lef >@ stdout 2>@ stderr

  # Netlist, layout and parasitics
  write_verilog -remove_cells [find_physical_only_masters] $views/batken_rdo.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/batken_rdo.gds
  file copy -force $spef $views/batken_rdo.spef
}
