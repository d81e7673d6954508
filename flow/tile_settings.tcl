# Floorplan and grid settings of the tile

# Outline
set tile_utilization 0.60
set tile_aspect 1.4
# Final cell area over synthesized area: scan flops, taps, clock tree and repair buffers (1.33 at
# release 1.1). At 60% that outline is shorter than the three bump rows need, so their height sets it.
set tile_area_growth 1.33
set tile_margin_x 1.08
set tile_margin_y 1.08

# West and east pin bands, as shares of the core height from the south
set tile_payload_band {0.04 0.46}
set tile_phv_band {0.50 0.97}

# Grid: M5 strap pairs (VDD then VSS) over the whole core
set tile_m5_width 0.6
set tile_m5_spacing 0.1
set tile_m5_pitch 5.4
set tile_m5_offset 0.3

# M6 trunks under the three bump rows: strap pairs at the widest M6 width, close together, in a
# band of each row; current enters the tile only there
source $::env(FLOW_DIR)/bumps.tcl
set tile_band_height 19.0
set tile_trunk_width 0.544
set tile_trunk_spacing 0.1
set tile_trunk_pitch 1.6

# Between the bands, M6 strap pairs on the 5.4 um grid that the top's M6 straps share
set tile_m6_width 0.544
set tile_m6_spacing 0.1
set tile_m6_pitch 5.4
set tile_m6_offset 0.513
set tile_m6_clearance 0.5

set tap_distance 25
