include = "signoff/fre_top.limits.toml"
design = "design.json"

[files]
synth = "build/fre_top/1_synth.v"
odb = "build/fre_top/6_final.odb"
gds = "build/fre_top/6_final.gds"

[[macro]]
name = "fre_tile"
lef = "build/fre_tile/fre_tile.lef"
gds = "build/fre_tile/6_final.gds"
lib = { slow = "build/fre_tile/fre_tile_slow.lib", typical = "build/fre_tile/fre_tile_typical.lib", fast = "build/fre_tile/fre_tile_fast.lib" }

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

# Port budgets beyond the specification's: scan_en reaches the tiles by 500 ps, their own
# budget, and in shift every port has a fifth of the 10 ns cycle each way.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["smp_*", "fld_*", "pt_in_*", "pt_out_*", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in func, as the specification's timing targets give them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
