source flow/scripts/common.tcl

load_libraries
load_lefs
read_verilog $build/1_synth.v
link_design $level
read_constraints $sdc_func

# cell area once every flop has its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {[llength $twin]} {
    lassign $twin name invert
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no scan twin $name for [$inst getName]" }
    if {$invert} {
      set inverter [$db findMaster [scan_inverter $name]]
      set area [expr {$area + [$inverter getWidth] * [$inverter getHeight]}]
    }
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double($dbu) ** 2}]

# square core on whole rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [$site getHeight]
set core [expr {round(sqrt($area / $core_utilization) * $dbu / $row) * $row}]
set margin [expr {round($core_margin * $dbu / $row) * $row}]
set die [expr {$core + 2 * $margin}]
set utilization [expr {100.0 * $area * $dbu ** 2 / $core ** 2}]
puts [format "cell area after scan swap %.1f um2" $area]
puts [format "core side %.3f um, die side %.3f um, starting utilization %.1f%%" \
  [expr {double($core) / $dbu}] [expr {double($die) / $dbu}] $utilization]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {double($die) / $dbu}] [expr {double($die) / $dbu}]] \
  -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {double($margin + $core) / $dbu}] [expr {double($margin + $core) / $dbu}]]
source $::env(MAKE_TRACKS)

save_stage 2_1_floorplan
