include = "signoff/shr_tile.limits.toml"
design = "designs/shr_tile.json"
[files]
synth = "build/shr_tile/1_synth.v"
odb = "build/shr_tile/6_final.odb"
gds = "build/shr_tile/6_final.gds"
