source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl

load_stage $build/3_3_repair.odb

set block [ord::get_db_block]
join_fences

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_place
