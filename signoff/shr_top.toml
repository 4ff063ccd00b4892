include = "signoff/shr_top.limits.toml"
design = "designs/shr_top.json"
patience = 4

# The tile's views from its routed database; CI's early run, which has only
# the placed tile, reads those written from the placement.
[vars]
views = "abstract"

[files]
synth = "build/shr_top/1_synth.v"
odb = "build/shr_top/6_final.odb"
gds = "build/shr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/shr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shr_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "shr_tile"
lef = "build/shr_tile/$views/shr_tile.lef"
gds = "build/shr_tile/6_final.gds"
lib = { slow = "build/shr_tile/$views/shr_tile_slow.lib", typical = "build/shr_tile/$views/shr_tile_typical.lib", fast = "build/shr_tile/$views/shr_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan data moves only in shift, at 200 MHz (Requirements, Targets); in func
# scan_en is held low and the ports keep a tenth of the period outside (the
# func constraints give the reason).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ray_req_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ray_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# register map and retire lane format (Interface, Register port and Retire)
[[allow]]
what = "constant_output"
names = ["cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register has a field in bits 29 and 31, and the ID value has zeros there"

[[allow]]
what = "constant_output"
names = ["ret_data[0]", "ret_data[16]", "ret_data[32]", "ret_data[48]", "ret_data[64]", "ret_data[80]", "ret_data[96]", "ret_data[112]"]
reason = "bit 0 of each retire lane is zero by the lane format"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a field above bit 27"

# register port handshake and resets (Specification, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
reason = "core reset input, two-flop synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first"]
reason = "register port reset input, two-flop synchronizer into cfg_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.reset"]
reason = "the synchronized core reset withholds cfg_ack through its own two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.front.request", "u_cfg.front.clear_request", "u_cfg.regs.acknowledge", "u_cfg.port_reset_sync.sync_out"]
reason = "four-phase request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.front.write_data", "u_cfg.front.address", "u_cfg.front.write"]
reason = "held in cfg_clk from request to acknowledge, and taken in clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.regs.read_data"]
to = ["u_cfg.front.cfg_rdata"]
reason = "held in clk until the request falls, and captured in cfg_clk under the synchronized acknowledge"
