include = "signoff/shr_tile.limits.toml"
design = "designs/shr_tile.json"
[files]
synth = "build/shr_tile/1_synth.v"
odb = "build/shr_tile/6_final.odb"
gds = "build/shr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/shr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shr_tile_shift.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
