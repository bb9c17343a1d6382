# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps with the supply pins on M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# pdngen finds no via stack from M6 to M8 across an empty M7, so narrow M7 straps under the M8 straps carry it.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.416 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts closer than the deck's 45 nm, and V8 cuts closer than the GDS check allows,
# so these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins run along M4, so M5 straps cross each macro and meet the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
