kind = "block"
kit = "asap7"
cells = 50000                 # ceiling at twice the corrected size: 24,700 synthesized cells at 18 columns

[limits]
ir_drop_pct = 1.8             # the tile's share of 3% at 1.25 times virus power, 2.4% at virus power

[power]
mode = "func"
corner = "SS"                 # every target is at SS, 0.63 V, 100 C

[routing]
top_layer = "M6"              # the tile routes on M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline at 60% utilization of the frozen RTL's 5,633 um2 of placed cells, west and east edges
# 1.4 times north and south, with the 1.08 um ring: 84.0 x 116.8 um
[[goal]]
figure = "die_area_um2"
max = 9900.0
