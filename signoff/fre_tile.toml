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

# The tile's own port budgets: 100 ps from an input pin to the first register and 150 ps
# from the last register to an output pin, with uncertainty and capture setup charged to
# the wire between tiles (specification, Pipeline and latency). The minimums are the
# boundary's hold budget (specification, Boundary hold budget).
[[timing.port]]
name = ["rst_n", "in_*", "cfg_*"]
modes = ["func"]
input_ns = [0.02, 0.83]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
