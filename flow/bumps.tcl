# Bump array and the tile row under it, shared by the tile and the top

# 50 um pitch from 25 um, 20 um M9 landing squares, VDD where column + row is even
set bump_pitch 50.0
set bump_first 25.0
set bump_size 20.0

# South edge of the tile row in the top, on the 0.192 um tile grid (105 steps); the tile's
# bump rows follow from it
set top_tile_south 20.16
