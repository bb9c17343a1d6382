# Scan enable tree
# scan_en is constant under the functional case analysis, so repair_design would leave its ten thousand loads on
# one wire. We lift the case analysis for this step only, so that the net gets a buffer tree for shift.
unset_case_analysis [get_ports scan_en]
