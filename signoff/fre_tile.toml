include = "signoff/fre_tile.limits.toml"
design = "designs/fre_tile.json"

[files]
synth = "build/fre_tile/1_synth.v"
odb = "build/fre_tile/6_final.odb"
gds = "build/fre_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
