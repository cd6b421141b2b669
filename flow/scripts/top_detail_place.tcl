source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl

load_stage $build/3_3_repair.odb

set block [ord::get_db_block]
join_fences

# A repair buffer left over a tile must reach a channel, up to half a tile side away.
detailed_placement -max_displacement [list $legal_reach $legal_reach]
optimize_mirroring
check_placement -verbose

save_stage 3_4_place
