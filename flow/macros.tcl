# Macros at the places that flow/floorplan.py chose from the data flow
source $::env(OBJECTS_DIR)/floorplan/plan.tcl

foreach {name spot} $macros {
  lassign $spot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
