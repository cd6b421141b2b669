set sdc_func constraints/fre_top_func.sdc
set sdc_shift constraints/fre_top_shift.sdc

# floorplan
# The die follows the tile side T, read from the tile's abstract: west strip, six columns
# with five channels, east strip across, and south strip, two rows, middle channel and
# north margin up.
set tile_master fre_tile
set tile_count 12
set tile_columns 6
set west_strip 38
set east_strip 12
set south_strip 14
set north_margin 4
set column_channel 10
set middle_channel 9.8
set south_row_orient R0
set north_row_orient R180
set core_margin 1.08
set tile_halo 0.54
set max_channel 12

# units by strip, as prefixes of their cells' names
set west_units {u_initial_estimate u_output u_monitor u_passthrough_west}
set east_units {u_passthrough_east}
set south_units {u_registers u_reset_sync u_control_fanout}

# Starting density of a strip, with the scan flops counted, above which the floorplan stops.
set max_strip_density 0.55

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set mesh_width 2.0
set mesh_spacing 1.6
# At 5.0 um the last M8 straps at 7.2 um left the tiles' M5 straps at the north edge unjoined,
# which pdngen could not repair (PDN-0179, top-r11).
set mesh_offset 4.4

# With each tile counted at its own 14 mW the top grid's static drop read 4.09% on VDD and
# 4.42% on VSS (top-r9: M8 at 12.5 um and M9 at 25 um, both 1.6 um wide) against 2.3%. Grid
# probes put the drop in the number of stacks and the M8 metal: M8 and M9 at 2.0 um, M8 at
# 7.2 um and M9 at 12.5 um read 2.25% on VDD, close to the limit, and M9 at 25 um 2.63%.
# Both layers therefore run at 7.2 um, the least pitch for their widest straps, which also
# puts two or three straps of a rail under each bump's 16 um pad.
set m8_pitch 7.2
set mesh_pitch 7.2
set via_pitch_m6_m7 0.078
set via_pitch_m8_m9 0.114
set stack_rows 8
set v7_m7_enclosure 0.011
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# taps, the platform's rule
set tap_distance 25

# pins
set west_layer M4
set pass_layer M6
set east_layer M6
set south_layer M5
set pin_length 0.24

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# scan, the last chain on hclk, stitched in upright bands
set scan_chains 16
set scan_band 4.0
set tile_scan_report build/fre_tile/reports/scan_chains.txt

# placement, and how near a fence a free repair buffer joins it
set place_density 0.65
set join_reach 5.0

# detailed placement, farthest move in um
set legal_reach 40

# repair, in ps
# Legalization took up to 44 ps of the slack that repair had left, so repair aims higher.
set setup_margin 30

# pass-through repeater banks, in the channels after these columns
set bus_banks {1 3}
set bank_buffer BUFx8_ASAP7_75t_R

# loads of one tie cell
set tie_fanout 16

# Legalization also moves the monitor's cells by a few sites, which left 713 of its pins
# up to 1 ps over the 320 ps slew limit, so repair aims 10% lower.
set slew_margin 10

# clock tree
set clock_port_name clk
# The tree is balanced on estimated clock wires, and the top's clock is routed on M4 to M7.
# With M5's resistance and capacitance the estimate read the groups' mean arrivals 16 to 46 ps
# later than the extraction of the routed top (top-r14), least for the groups that are mostly
# delay buffers, which then ended up to 29 ps after the registers' mean. With M7's figures the
# estimate lay within 13 ps of the extraction in every group.
set clock_wire_layer M7

# SLVT, as in release 1.0 (specification, Clocking and clock gating). An LVT tree put the
# registers' mean arrival 57 ps later at SS, and with only the trunk, the spine and the tiles'
# drivers SLVT still 29 ps later, which the scan enable's 1 ns crossing bound could not spare
# on the global routes (top-c2: -29.6 and -17.8 ps after repair).
set clock_vt SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set trunk_buffer BUFx12_ASAP7_75t_SL
set tile_clock_buffer BUFx24_ASAP7_75t_SL
set spine_buffer BUFx24_ASAP7_75t_SL
set pad_buffer BUFx4_ASAP7_75t_SL
set fine_pad_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set max_pad_rounds 12

# scan enable and core reset trees
set reset_net core_rst_n
set scan_enable_buffer BUFx16f_ASAP7_75t_SL
set scan_enable_leaf BUFx8_ASAP7_75t_SL
set scan_enable_fanout 24
set repeater_pitch 80
set tile_report build/fre_tile/reports/6_final_func.rpt
set tree_level_delay 30
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set hold_margin 6

# hold margins of the boundary paths, in ps: how much earlier each group of inputs is taken
# (data, scan and AHB-Lite), and the hold uncertainty of the registers behind a tile
# Release 1.0 repaired the inputs to 21 ps on the global routes, and the routed top read
# pt_in_* from 25.3 ps and smp_* from 29.2 ps, but the AHB-Lite inputs from 16.3 ps and
# scan_in from 20.0 ps. The data inputs take no more than the repair's own 6 ps, the others
# 8 ps more, which keeps the worst above sign-off's release figure. The tile's timing view
# now reads the paths out of a tile within 1 ps of flat timing (record top-c1), so those
# registers keep the constraints' 8 ps.
set port_hold_extra {data 0 scan 8 fabric 8}
set tile_hold_uncertainty 8

# global route, and the share of failing endpoints that setup repair takes on there
set congestion_iterations 30
set route_repair_tns 0

# Extraction read long nets' capacitance about a fifth above the global-route estimate
# (top-r3), so slew repair there aims that much lower.
set route_slew_margin 20

# Drivers of one or two folds on nets whose pins span this far, in um, are made four- or
# three-fold before repair: an INVx1 over 78 um of M7 read 344 ps of slew (top-r10).
set long_net_span 50
set long_net_drives {4 3}
set route_legal_reach 70

# leakage recovery, in ps
# A cell becomes RVT only where the paths through it keep this much setup slack on the
# flow's extraction, which has read within 1 ps of sign-off's (tile-r3, top-r12).
set vt_setup_margin 10

# detailed route
set route_iterations 64
set antenna_rounds 5

# fill
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }

# stream, the tile as its own flow routed it
set tile_gds [file normalize build/fre_tile/6_final.gds]
