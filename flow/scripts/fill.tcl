source flow/scripts/common.tcl

set ::clock_tree_built 1
load_stage $build/5_2_route.odb

# Plain fillers only. Decaps carry M1 shapes, which the router did not see.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
report_design_area

save_stage 6_1_fill
