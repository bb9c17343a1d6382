# Scan enable and scan mode trees
# scan_en and scan_mode are constant under the functional case analysis, so repair_design would leave their loads on
# one wire each from the port: ten thousand scan-enable pins, and the reset synchronizers' bypass muxes across the
# die, which signoff-1 read at 370 ps of slew at the slow corner against 320 (runs/signoff.rst). We lift the case
# analysis for this step only, so that both nets get buffers for their constant values and for shift.
unset_case_analysis [get_ports {scan_en scan_mode}]
