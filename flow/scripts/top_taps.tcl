source flow/scripts/common.tcl

load_stage $build/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tap [$db findMaster $::env(TAP_CELL_NAME)]

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Rows under 14 um, in the column channels and the east strip, get no taps from tapcell,
# so each such row takes one at its middle, which keeps every cell within the distance.
set covered {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin]]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach spot $covered {
    lassign $spot x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
  }
  if {$found} continue
  set site [$row getSpacing]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap "TAP_short_row_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "$added taps in rows that tapcell left bare"
connect_supplies

save_stage 2_4_taps
