source flow/scripts/common.tcl

set ::clock_tree_built 1
# the routed database after leakage recovery
set from 5_5_vt_recovery
if {[info exists ::env(FILL_FROM)]} { set from $::env(FILL_FROM) }
load_stage $build/$from.odb

# Plain fillers only. Decaps carry M1 shapes, which the router did not see.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
report_design_area

save_stage 6_1_fill
