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

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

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
