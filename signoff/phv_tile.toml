include = "signoff/phv_tile.limits.toml"
design = "designs/phv_tile.json"

[files]
synth = "build/phv_tile/synth.v"
def = "build/phv_tile/final.def"
gds = "build/phv_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phv_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phv_tile.sdc"]

# The tile's own port budgets, derived from the top's less the top-level wire
[[timing.port]]
name = ["phv_in_valid", "phv_in_thread", "phv_in_data", "pay_in"]
input_ns = [0.0, 0.3804]

[[timing.port]]
name = ["phv_out_valid", "phv_out_thread", "phv_out_data", "pay_out"]
output_ns = [0.0, 0.3804]

[[timing.port]]
name = ["opd_valid", "opd_thread", "opd_data"]
output_ns = [0.0, 0.3463]

[[timing.port]]
name = ["res_data", "byp_sel"]
input_ns = [0.0, 0.4204]
output_ns = [0.0, 0.4204]

[[timing.port]]
name = ["cfg_valid", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_rdata"]
input_ns = [0.0, 0.5185]
output_ns = [0.0, 0.5185]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.3704]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1241]
output_ns = [0.0, 0.1241]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.05]
output_ns = [0.0, 5.05]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
