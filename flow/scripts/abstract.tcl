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
# functional constraints without set_driving_cell. set_load goes too: write_timing_model sets it
# aside but, after the worst slack below, still took the output arrivals with the 4 fF on and
# then added the load from its tables again, 14.4 ps at SS and 6.4 ps at FF on every
# clock-to-output arc (release 1.0). The port delays go as well, since the checks below give
# the ports plain delays and OpenSTA cannot replace one with a reference pin.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\M}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_load\M}]
set views_sdc $build/${level}_views.sdc
set channel [open $views_sdc w]
puts $channel [join $lines \n]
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

set model $build/${level}_$corner.lib
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}
if {![info exists view_input_slews]} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $model
} else {
  # the tile's settings name its one clock
  if {![info exists view_clocks]} {
    set view_clocks clk
    set view_clock_slew [dict create clk $view_clock_slew]
    set view_uncertainty [dict create clk $view_uncertainty]
  }
  if {![info exists view_unchecked_inputs]} {
    set view_unchecked_inputs {}
  }

  # clock slew at each clock pin
  foreach clock $view_clocks {
    set_input_transition [dict get $view_clock_slew $clock $corner] [get_ports $clock]
  }

  write_timing_model -library_name ${level}_$corner -cell_name $level $model

  # setup and hold with derates and input slew
  # write_timing_model sets the derates aside and takes every input at no slew, so its checks
  # missed the 5% on the tile's own data and clock paths and the slew the top delivers: the top
  # read paths into a tile up to 42.6 ps optimistic at SS (release 1.0). The checks are found
  # again here with the SDC's derates, at each slew of the table, for each clock that captures
  # the input, and replace the model's.
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [list {*}$view_clocks VDD VSS {*}$view_unchecked_inputs]} {
      lappend inputs $port
    }
  }
  set figures $build/${level}_${corner}_checks.txt
  set channel [open $figures w]
  foreach clock $view_clocks {
    set clock_period [get_property [get_clocks $clock] period]
    set uncertainty [dict get $view_uncertainty $clock]
    set_input_delay 0 -clock $clock $inputs
    # the first slew finds the inputs that the clock captures, the others time only those
    set captured $inputs
    foreach slew $view_input_slews {
      set_input_transition $slew $inputs
      set timed {}
      foreach port $captured {
        foreach edge {rise fall} {
          foreach check {max min} {
            set ends [find_timing_paths -path_delay $check -${edge}_from $port -to [get_clocks $clock] \
                        -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            if {[lindex $timed end] ne $port} { lappend timed $port }
            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
            set margin [expr {$check eq "max" ? $clock_period - [dict get $uncertainty max] - $slack : -$slack - [dict get $uncertainty min]}]
            puts $channel [format "check %s %s %s %s %s %.4f" [get_full_name $port] $clock $edge $check $slew $margin]
          }
        }
      }
      set captured $timed
    }
    unset_input_delay -clock [get_clocks $clock] $inputs
  }

  # clock to output, early arrival at the fast corner
  # The model keeps the late arrival only, which the top also takes for hold. The fast view's arcs
  # are moved to the early arrival, found here without derates as the model's are.
  if {$corner eq "fast"} {
    set_input_transition 0 $inputs
    unset_timing_derate
    foreach clock $view_clocks {
      set_output_delay 0 -clock $clock [all_outputs]
      foreach port [all_outputs] {
        foreach edge {rise fall} {
          foreach check {max min} {
            set ends [find_timing_paths -path_delay $check -from [get_clocks $clock] -${edge}_to $port \
                        -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            puts $channel [format "output %s %s %s %s %.4f" [get_full_name $port] $clock $edge $check \
              [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]]
          }
        }
      }
      unset_output_delay -clock [get_clocks $clock] [all_outputs]
    }
  }
  close $channel
  puts [exec python3 flow/scripts/view_checks.py $model $figures $model {*}[expr {$corner eq "fast" ? "early" : ""}]]
}
puts "wrote $model from $stage"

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
