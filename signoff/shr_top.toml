include = "signoff/shr_top.limits.toml"
design = "designs/shr_top.json"
patience = 4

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
lef = "build/shr_tile/abstract/shr_tile.lef"
gds = "build/shr_tile/6_final.gds"
lib = { slow = "build/shr_tile/abstract/shr_tile_slow.lib", fast = "build/shr_tile/abstract/shr_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
