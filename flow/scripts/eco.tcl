source flow/scripts/common.tcl

# hold ECO on the routed tile
# The routed wires leave a few hold misses of some ps that repair on the global routes did not
# see. The routed database is timed on its own extraction, written by the session before,
# since a session that extracts drops the router's patches.
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
routing_layers
read_spef -corner slow $build/5_3_extract.spef
read_spef -corner fast $build/5_3_extract.spef
read_constraints $sdc_func
report_worst_slack -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Nothing is done when the routed tile meets hold with the ECO's margin, so that the routing
# stays as it is. Flat timing has read hold inside a block a few ps worse than alone, so the
# block aims above zero.
if {[sta::worst_slack_cmd min] * 1e12 >= $eco_hold_margin} {
  puts "eco: hold met with the margin, no change"
  save_stage 5_4_eco
  exit
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# new cells only
# The routed cells are locked while the new buffers are legalized, so that no wire loses its pin.
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# access points of the new cells, which the incremental global route then takes, as the
# first global route took those of every cell
pin_access

# The router found no access to a pin next to a new buffer (DRT-1231) while that pin's wires
# stood, so the nets of every cell within reach of a new one are routed again too.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set near $added
foreach inst $added {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set around [$other getBBox]
    if {[$around xMax] + $reach < [$box xMin] || [$around xMin] - $reach > [$box xMax]} continue
    if {[$around yMax] + $reach < [$box yMin] || [$around yMin] - $reach > [$box yMax]} continue
    lappend near $other
  }
}
set touched [dict create]
foreach inst $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
connect_supplies

eco_detailed_route [report_file 5_4_eco_drc.rpt]
check_antennas -report_file [report_file 5_4_eco_antennas.rpt]

save_stage 5_4_eco
