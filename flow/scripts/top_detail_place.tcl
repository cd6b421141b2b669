source flow/scripts/common.tcl

load_stage $build/3_3_repair.odb

# Repair buffers join no fence, and the legalizer cannot place a cell inside a fence that is
# not its own, so each one joins the fence it stands in.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set inside 0
    foreach area [$region getBoundaries] {
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} { set inside 1 }
    }
    if {$inside} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
puts "$joined unfenced cells joined the fence they stand in"

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_place
