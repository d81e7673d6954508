kind = "block"
kit = "asap7"
cells = 74000                 # ceiling at twice the estimate of 37,000 cells per tile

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
