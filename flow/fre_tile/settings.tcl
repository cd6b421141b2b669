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
# LVT throughout, from the comparison in the specification's clock plan (tile-c1)
set clock_wire_layer M5
set clock_vt L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# port registers this far ahead of the mean arrival at SS, in ps
# The input registers gain hold on their 20 ps boundary budget, and the outputs still change
# well after the 38 ps that the next tile counts on.
set port_register_lead 5

# clock gates: registers per gate, their box's width plus height in um, and the gate size
# for up to so many registers
set gate_group 24
set gate_span 20
set gate_sizes {8 x1 12 x2 18 x3 24 x4}
# On the tree of split gates (tile-c2), hold read at most 4.4 ps worse on the routed tile than
# at this stage on every path within 20 ps of a miss, and sign-off reads input paths up to
# 3 ps below the flow's extraction (top-r16), so the margin covers both.
set hold_margin 8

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

# timing views, in ps
# The top's clock slew at the tiles' clock pins (release 1.0: 12.8 at SS, 9.1 at FF, TT not
# timed), and the input slews that the views' setup and hold tables are indexed by, up to the
# slew limit. In release 1.0 cfg_enable of u_tile_4 got 124 ps from the top and one input of
# u_tile_6 398 ps.
set view_clock_slew {slow 13 typical 11 fast 9}
set view_input_slews {5 20 40 80 160 320}
# clock uncertainty of the functional constraints, which the checks take back out
set view_uncertainty {max 30 min 8}
