set sdc_func constraints/fre_tile_func.sdc
set sdc_shift constraints/fre_tile_shift.sdc

# floorplan
set core_utilization 0.60
set core_margin 1.08
set keep_outs {}

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# taps, the platform's rule
set tap_distance 25

# pins
set side_layer M4
set north_layer M5
set pin_length 0.24

# routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# scan
set scan_chains 4
set scan_band 2.0

# placement
set place_density 0.65

# repair, in ps
set setup_margin 0

# clock tree
set clock_wire_layer M5
set clock_vt SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# The routed tile at five lanes missed hold by up to 5 ps with a margin of 6 ps on the
# global routes, so the margin covers that.
set hold_margin 14

# hold ECO, in ps
# The routed tile missed hold by up to 5 ps in func, and the shift mode's port budgets count
# from another reference register, a few ps off, so the ECO aims above both.
set eco_hold_margin 10

# leakage recovery, in ps
# A cell becomes RVT only where the paths through it keep this much setup slack on the
# flow's extraction, which has read within 1 ps of sign-off's (tile-r3, top-r12).
set vt_setup_margin 10

# global route
set congestion_iterations 30

# detailed route
set route_iterations 64
set antenna_rounds 5

# fill
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
