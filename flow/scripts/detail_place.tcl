source flow/scripts/common.tcl

load_stage $build/3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_place
