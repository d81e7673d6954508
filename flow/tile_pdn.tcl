# Tile power grid: M1/M2 rails under the rows, M5 and M6 straps, M6 straps as the power pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_m5_width -spacing $tile_m5_spacing -pitch $tile_m5_pitch -offset $tile_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $tile_m6_width -spacing $tile_m6_spacing -pitch $tile_m6_pitch -offset $tile_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
