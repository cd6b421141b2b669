include = "signoff/fre_top.limits.toml"
design = "design.json"

[files]
synth = "build/fre_top/1_synth.v"
odb = "build/fre_top/6_final.odb"
gds = "build/fre_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[mutants.keep]]
module = "fre_reset_sync"
reason = "rst_n asserts the synchroniser asynchronously between clk edges; in the flattened netlist that Yosys writes, the simulator takes the assertion at the next clk edge, one cycle late, so the bench's exact reset timing fails with no mutant on"
