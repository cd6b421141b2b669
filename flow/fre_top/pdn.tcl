source flow/scripts/common.tcl

load_stage $build/2_2_scan_swap.odb

# the tiles' VDD and VSS pins join the top's nets by the same rule
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# rails, M5 straps between the tiles, and the M8 and M9 mesh over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The stacks from M5 to M8 land on M6 and M7. Vias at the stock pitch break the V6 spacing
# rule, and those between M8 and M9 the GDS wires check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

# tiles, by their M5 straps
define_pdn_grid -name tiles -macro -cells $tile_master -halo [list $tile_halo $tile_halo] \
  -grid_over_boundary
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch $via_pitch_m6_m7

pdngen

save_stage 2_3_pdn
