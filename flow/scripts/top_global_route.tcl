source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl
source flow/scripts/top_bus_guides.tcl
source flow/scripts/top_hold.tcl
source flow/scripts/top_drivers.tcl

set ::clock_tree_built 1
load_stage $build/4_1_cts.odb
routing_layers

# Over the tiles M6 is the only horizontal layer, and the bus takes a third of it. Derated
# like the others, it sent 937 of the bus's 1,539 segments round through the middle channel
# and the strips on M2 and M4 (top-r4's first global route), so M6 and M7 keep their whole
# capacity.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
set_wire_rc -clock -layer $clock_wire_layer

# A top net over a tile runs on M7 between the bus on M6 and the M8 straps, where extraction
# read 0.26 fF/um (top-r9: 21.7 fF on working_shift[38], 78 um of it on M7, an INVx1 net 35 ps over
# the slew limit) against the platform's 0.147, so repair here takes the extracted figure.
set_layer_rc -layer M7 -capacitance 0.26

set block [ord::get_db_block]

# Resized after the estimate, the drivers left the parasitics inconsistent (EST-0104), so they
# change before the route, and the repair's legalization places them.
size_long_net_drivers $long_net_span $long_net_drives

# global route
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [report_file 5_1_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
read_constraints $sdc_func
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The bus's segments keep their banks. A wire buffer that repair adds over a tile is legalized
# into the middle channel, and the segment then runs there on M2 (top-r4's first global route:
# 595 of 1,539 segments).
set bus_nets [get_nets bus_bank*_net*]
set_dont_touch $bus_nets
puts "[llength $bus_nets] bus segments kept out of repair"

# setup and hold on the routed estimates
# Every repair here routes the nets it touches again, and on the scan enable misses, which
# repair cannot close, a full pass ran for over 20 minutes. Setup repair therefore works on
# the worst paths only.
repair_design -slew_margin $route_slew_margin
# A cloned gate landed where the fences left it no legal site, and legalization stopped on
# the overlap (DPL-0033, top-c2), so repair here sizes and buffers but does not clone.
repair_timing -setup -setup_margin $setup_margin -repair_tns $route_repair_tns -skip_gate_cloning
hold_margins
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
join_fences

# Repair drops some long-wire buffers over a tile's middle, and the channels beside such a
# spot are full of the bus's repeaters, so these cells may move up to a tile side.
detailed_placement -max_displacement [list $route_legal_reach $route_legal_reach]
global_route -end_incremental -congestion_report_file [report_file 5_1_grt_congestion_repair.rpt]
check_placement -verbose
connect_supplies
guide_bus

estimate_parasitics -global_routing
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage 5_1_grt
