# Pin regions by interface, written by flow/floorplan.py
source $::env(OBJECTS_DIR)/floorplan/pins.tcl
