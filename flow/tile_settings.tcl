# Floorplan and grid settings of the tile

# Outline
set tile_utilization 0.60
set tile_aspect 1.4
# Final cell area over synthesized area: scan flops, taps, clock tree and repair buffers
set tile_area_growth 1.40
set tile_margin_x 1.08
set tile_margin_y 1.08

# West and east pin bands, as shares of the core height from the south
set tile_payload_band {0.04 0.46}
set tile_phv_band {0.50 0.97}

# Grid: M5 and M6 strap pairs (VDD then VSS)
set tile_m5_width 0.504
set tile_m5_spacing 0.1
set tile_m5_pitch 5.4
set tile_m5_offset 0.3
set tile_m6_width 0.544
set tile_m6_spacing 0.1
set tile_m6_pitch 5.4
set tile_m6_offset 0.513

set tap_distance 25
