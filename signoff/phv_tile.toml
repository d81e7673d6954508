include = ["signoff/phv_tile.limits.toml", "signoff/feeds/feed_$copy.toml"]
design = "designs/phv_tile.json"

# The copy whose bump alignment gives the largest drop, by measurement of all eight with --only
# power,ir on the release-1.1 tile (R30): u_tile_5, 3.06% on VDD at the in registers' clock roots on
# the west edge (u_tile_6, the worst at release 1.0, now 2.60%)
[vars]
copy = "u_tile_5"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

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

# The tile alone: at the top a change to phv_tile acts in all eight copies, where an even number
# of inverted payload bits cancels
[[extra_bench]]
top = "phv_tile_tb"
files = ["tb/phv_tile_tb.sv"]
inc = ["rtl", "tb"]
plusargs = ["+seed=1", "+seed=2"]

[[allow]]
what = "constant_output"
names = ["cfg_rdata[5]", "cfg_rdata[6]", "cfg_rdata[7]", "cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "a map word holds a container or column number in bits 4:0 and an enable in bit 8; the other read-back bits are 0 by the specification"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "a map word holds a container or column number in bits 4:0 and an enable in bit 8; writes ignore the other bits by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
