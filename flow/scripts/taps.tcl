source flow/scripts/common.tcl

load_stage $build/2_3_pdn.odb

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
connect_supplies

save_stage 2_4_taps
