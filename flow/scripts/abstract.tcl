source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# one corner a session
# With both corners loaded, the fast view would take the slow clock-to-output and hide hold
# misses at the top.
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file $::env($libraries) { read_liberty $file }
read_db $build/$stage.odb

# The model would add the input driver's delay to every arc, so the views read a copy of the
# functional constraints without set_driving_cell.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set views_sdc $build/${level}_views.sdc
set channel [open $views_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
# From the tree on, the clock is propagated, so the arcs carry the tile's insertion delay, and
# the routed tile is timed on its extracted parasitics.
set ::clock_tree_built [expr {$stage ni {3_4_place}}]
read_constraints $views_sdc
source $::env(SET_RC_TCL)

routing_layers
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "wrote $build/${level}_$corner.lib from $stage"

if {$corner eq "slow"} {
  set lef $build/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions over the whole outline
  # The stock abstract obstructs only the bounding box of the level's own shapes, which left
  # the tile's bottom 0.95 um open on M1 to M5 to the top's router. Every layer up to the
  # level's top routing layer is obstructed over the die instead, with the pins inside the
  # obstruction as the stock abstract has them. The top's M8 straps are obstructions, and
  # its M9 straps stay the supply pins.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
  set die [$block getDieArea]
  set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  set obstruction [list "  OBS"]
  for {set level_number 1} {$level_number <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level_number} {
    lappend obstruction "    LAYER [[$tech findRoutingLayer $level_number] getName] ;" "     RECT  $outline ;"
  }
  if {$level eq "fre_top"} {
    set straps {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
          lappend straps "     RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        }
      }
    }
    if {![llength $straps]} { error "no M8 straps in $stage" }
    lappend obstruction "    LAYER M8 ;" {*}$straps
  }
  lappend obstruction "  END"

  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -exact $lines "  OBS"]
  if {$first < 0} {
    set first [lsearch -exact $lines "END $level"]
    set last [expr {$first - 1}]
  } else {
    set last [lsearch -exact -start $first $lines "  END"]
  }
  if {$first < 0 || $last < $first - 1} { error "no macro $level in $lef" }
  set lines [lreplace $lines $first $last {*}$obstruction]
  set channel [open $lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "wrote $lef from $stage"
}
