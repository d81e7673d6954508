# Floorplan and grid settings of the top

# Row of tiles: head region west, tail region east, channels between tiles
set top_head_width 40.0
set top_tail_width 35.0
# The die keeps release 1.0's width when the tile narrows, the tail region taking the difference, so
# that the bump column at 775 um stays on the die and over the tail
set top_least_width 786.35
set top_channel 6.0
set top_north_margin 6.0
set top_least_height 135.0
set top_margin 1.08
# Tile origins stay on a common multiple of the M4/M5 (0.048) and M6/M7 (0.064) track pitches
set top_tile_grid 0.192

# Bumps and the tile row's south edge
source $::env(FLOW_DIR)/bumps.tcl

# Grid straps (width, spacing between VDD and VSS, pitch, offset from the core's corner)
# M6 follows the tile's own M6 straps, so that pins placed clear of the tile's straps are clear of the
# top's too. M8 and M9 straps over 1 um wide need 1 um between them. M8 and M9 are 2 um wide, the
# widest the deck allows for those layers, on a 6 um pitch (a pair takes 5 um), which adds about 8% of
# M8/M9 metal over 1.6 um straps on a 5.2 um pitch.
# M5 pairs stand 2.7 um apart, so that no cell of the head or tail lies more than about 1.35 um along
# its row's M1/M2 rails (18 nm wide) from a riser to M5, the rails being the costliest part of the drop
# at a cell midway between two pairs.
set top_m5 {0.504 0.1 2.7 0.3}
set top_m6 {0.544 0.1 5.4 4.473}
set top_m7 {0.544 0.128 4.32 0.2}
# Over the tile row two more sets of M7 pairs sit a third and two thirds of the way between the first,
# a pair every 1.44 um, which triples the M7 that carries the tiles' current down to their M6 pins; the
# head's and tail's M7 pins keep their tracks
set top_m7_tile_shifts {1.44 2.88}
set top_m8 {2.0 1.0 6.0 0.5}
set top_m9 {2.0 1.0 6.0 0.5}

set tap_distance 25
