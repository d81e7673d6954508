kind = "block"
kit = "asap7"
cells = 20000                 # ceiling at twice the corrected size: 9,800 synthesized cells of the top's own

[limits]
ir_drop_pct = 0.6             # the top's share of 3% at 1.25 times virus power, 2.4% at virus power

[power]
mode = "func"
corner = "SS"                 # every target is at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"              # signals to M7, M8 and M9 for power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.4            # crossings settle within two core periods

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["par_*", "tm_*", "dep_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["res_*", "byp_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_ingress_mpps"
min = 675.0

[[goal]]
figure = "bench_egress_mpps"
min = 675.0

# Outline: eight tiles at their 60% outline in a row, channels of at most 10 um, head and tail
[[goal]]
figure = "die_area_um2"
max = 114000.0
