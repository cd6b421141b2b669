set sdc_func constraints/fre_top_func.sdc
set sdc_shift constraints/fre_top_shift.sdc

# floorplan
# The die follows the tile side T, read from the tile's abstract:
# width west + 6T + 5 column channels + east, height south + 2T + middle + north.
set tile_columns 6
set tile_rows 2
set west_strip 25
set east_strip 12
set south_strip 14
set north_margin 4
set column_channel 10
set middle_channel 12
set south_row_orient R0
set north_row_orient R180
set tile_halo 0
set keep_outs {}

# power grid
set rail_width 0.018
set tile_strap_layer M5
set mesh_layers {M8 M9}
set landing_layers {M6 M7}

# taps, the platform's rule
set tap_distance 25

# pins
# west: smp_*, fld_*, pt_in_*; east: pt_out_*; south: AHB-Lite, hclk and hresetn at the
# west end, clk and rst_n at the centre, scan_* spread along the strip
set west_layer M4
set east_layer M4
set south_layer M5
set pin_length 0.24

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# scan, the last chain on hclk
set scan_chains 16

# placement
set place_density 0.65

# repair, in ps
set setup_margin 0
