include = ["signoff/phv_top.limits.toml", "signoff/feeds/feed_top.toml"]
design = "designs/phv_top.json"
# The timing audit searches from each of the top's 4,453 input bits on its own, twice a mode, on one
# thread: about 45 minutes a mode alone and just over 60 in a whole run, past the 60-minute time-out
patience = 3

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[files]
synth = "build/phv_top/synth.v"
def = "build/phv_top/final.def"
gds = "build/phv_top/final.gds"

[[macro]]
name = "phv_tile"
lef = "build/phv_tile/views/phv_tile.lef"
gds = "build/phv_tile/final.gds"
lib = { slow = "build/phv_tile/views/phv_tile_SS.lib", typical = "build/phv_tile/views/phv_tile_TT.lib", fast = "build/phv_tile/views/phv_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/phv_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phv_top.sdc"]

# Shift-mode budgets of the functional ports, as in func
[[timing.port]]
name = ["par_*", "tm_*", "dep_*"]
modes = ["shift"]
input_ns = [0.0, 0.3334]
output_ns = [0.0, 0.3334]

[[timing.port]]
name = ["pay_*"]
modes = ["shift"]
input_ns = [0.0, 0.2593]
output_ns = [0.0, 0.2593]

[[timing.port]]
name = ["opd_*"]
modes = ["shift"]
output_ns = [0.0, 0.2963]

[[timing.port]]
name = ["res_*", "byp_*"]
modes = ["shift"]
input_ns = [0.0, 0.3704]
output_ns = [0.0, 0.3704]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports
[[timing.port]]
name = ["scan_in[174]", "scan_out[174]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.0741]
output_ns = [0.0, 0.0741]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
reason = "the core reset is asynchronous at the top and meets only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first", "u_reg_reset_sync.second", "u_handshake_reset_sync.first", "u_handshake_reset_sync.second"]
reason = "the register-port reset is asynchronous and meets only its two reset synchronizers, one on reg_clk and one on clk for the core side's handshake flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "the captured request crosses from reg_clk into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.done"]
reason = "the core side's done flag crosses from clk into reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["reg_reset_n"]
reason = "the reg_clk side's reset crosses into clk through a two-flop synchronizer, so that the core side's handshake flags accept requests only once that reset has been seen asserted and released"

[[crossing]]
scheme = "qualified"
from = ["u_regport.address", "u_regport.write_data", "u_regport.write_enable"]
reason = "held data: the reg_clk side loads address, data and write enable only as it takes a request and holds them until the next, and the core side reads them only while the synchronized request is high, which falls at least a reg_clk cycle before the next load"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "held data: the done flag is set only for the standing request and only after its access has had its 17 cycles, when no read data is still on the way back, and no access is issued while it is high, so read_data stays still until the request drops; reg_rdata loads only when the synchronized done flag is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
