source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl

# repair on the routed top
# Long nets read more capacitance once extracted than on the global routes, so slew, setup
# and hold are repaired once more on the router's own wires. The routed database is timed on
# the extraction written by the session before, since a session that extracts drops the
# router's patches.
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
routing_layers
read_spef -corner slow $build/5_3_extract.spef
read_spef -corner fast $build/5_3_extract.spef
read_constraints $sdc_func
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# each cell's master and place, since joining the fences below can move a cell that repair left
# as it was
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_state $inst] }

# margins in percent of the slew limit and in ps
set eco_slew_margin 5
set eco_hold_margin 4
set_dont_touch [get_nets bus_bank*_net*]

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# inputs on clk against the macro's reference register
# Flat timing picks the port budgets' reference register among all registers, the tiles'
# included, and on top-r18 it sat 16.5 ps (func) and 10.5 ps (shift) earlier at FF than the
# top's own reference, so 273 input paths met hold here and missed it flat by up to 8.14 ps.
# Their hold is therefore repaired once more against a reference that much earlier, at a
# margin of its own, since every path that this pass takes on already meets sign-off with the
# full margin. The lead is a figure of this clock tree and is measured again whenever the
# tree stage changes.
set flat_reference_lead 17
set flat_hold_margin 1
set_input_delay {*}$core -min [expr {-$flat_reference_lead}] [get_ports {smp_* pt_in_*}]
set_input_delay {*}$core -min [expr {-$flat_reference_lead}] [get_ports $core_scan_in]
report_worst_slack -min

# slower hold buffers before new ones
# A path that misses here already carries the earlier stages' hold buffers, three or four
# BUFx2 on each bit of the bus. One of them at a time, the nearest the endpoint, becomes
# HB2xp67, which has the footprint and nearly the pins of BUFx2 and about 11 ps more delay at
# FF, so the path gains hold without another cell. The platform bars the xp cells from repair
# for the pin access of the weaker ones. A swap that would cost the endpoint its setup is
# taken back, and repair inserts buffers only where no BUFx2 is left to swap.
set slower_hold_buffer HB2xp67_ASAP7_75t_R
proc end_slack {pin kind} {
  return [get_property [lindex [find_timing_paths -path_delay $kind -to $pin] 0] slack]
}
proc swappable_buffer {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  foreach point [lreverse [get_property $path points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "BUFx2_ASAP7_75t_R"} { return [get_full_name $cell] }
  }
  return ""
}
set missed {}
foreach path [find_timing_paths -path_delay min -slack_max $flat_hold_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  lappend missed [get_full_name [get_property $path endpoint]]
}
set slowed 0
foreach end $missed {
  while {[end_slack $end min] < $flat_hold_margin} {
    set buffer [swappable_buffer $end]
    if {$buffer eq ""} break
    replace_cell $buffer $slower_hold_buffer
    if {[end_slack $end max] < 0} {
      replace_cell $buffer BUFx2_ASAP7_75t_R
      break
    }
    incr slowed
  }
}
puts "eco: [llength $missed] endpoints under $flat_hold_margin ps of hold, $slowed hold buffers made $slower_hold_buffer"
report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $flat_hold_margin -setup_margin 0
join_fences

# Nothing is routed again when repair added, removed or resized no cell, so that the routing
# stays as it is.
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { incr changed_count }
}
if {!$changed_count && [llength [$block getInsts]] == [dict size $before]} {
  global_route -end_incremental
  puts "eco: no cell added or resized, no change"
  save_stage 5_4_eco
  exit
}

# new, resized and moved cells only
# The other cells are locked while the changed ones are legalized, so that no wire loses its
# pin. A cell that a fence took in has moved and is legalized with the new ones (top-r18).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}

# The detailed route stopped on DRT-1231 at the scan input of a flip-flop beside a new cell
# (top-r6), so new cells keep a site clear on each side.
foreach inst $changed { dpl::set_padding_inst $inst 1 1 }
detailed_placement -max_displacement [list $legal_reach $legal_reach]
foreach inst $changed { dpl::set_padding_inst $inst 0 0 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# access points of the new cells, which the incremental global route then takes, as the
# first global route took those of every cell
pin_access

# The router found no access to a pin next to a new cell (DRT-1231) while that pin's wires
# stood, so the nets of every cell within reach of a changed one are routed again too.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set around [$other getBBox]
    if {[$around xMax] + $reach < [$box xMin] || [$around xMin] - $reach > [$box xMax]} continue
    if {[$around yMax] + $reach < [$box yMin] || [$around yMin] - $reach > [$box yMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
connect_supplies

eco_detailed_route [report_file 5_4_eco_drc.rpt]
check_antennas -report_file [report_file 5_4_eco_antennas.rpt]

save_stage 5_4_eco
