source flow/scripts/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $build/$stage.odb [set sdc_$mode]
routing_layers
estimate_parasitics -placement
set report [report_file ${stage}_$mode.rpt]

# constraints
check_setup -verbose > $report

# slack, setup at the slow corner and hold at the fast one
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# path classes
# Top registers and the tiles' pins are both sequential ends, so a class is named by its
# ends: ports, the top's own registers, tile pins, and clk against hclk.
set tiles [get_cells -filter "ref_name == $tile_master" *]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set flops [all_registers -edge_triggered]
set classes [list \
  in_to_reg     [list -from [all_inputs] -to [all_registers -data_pins]] \
  in_to_tile    [list -from [all_inputs] -to $tile_inputs] \
  reg_to_out    [list -from [all_registers -clock_pins] -to [all_outputs]] \
  tile_to_out   [list -from $tiles -to [all_outputs]] \
  reg_to_reg    [list -from [all_registers -clock_pins -clock clk] -to [all_registers -data_pins -clock clk]] \
  reg_to_tile   [list -from [all_registers -clock_pins] -to $tile_inputs] \
  tile_to_reg   [list -from $tiles -to [all_registers -data_pins]] \
  tile_to_tile  [list -from $tiles -to $tile_inputs] \
  fabric        [list -from [all_registers -clock_pins -clock hclk] -to [all_registers -data_pins -clock hclk]] \
  clk_to_hclk   [list -from [get_clocks clk] -to [get_clocks hclk]] \
  hclk_to_clk   [list -from [get_clocks hclk] -to [get_clocks clk]] \
]

proc class_slack {arguments delay} {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  if {$worst eq ""} { return [list 0 - - -] }
  return [list [llength $paths] [format %.1f $worst] [format %.1f $total] $failing]
}

set channel [open $report a]
puts $channel "\npath classes, setup at the slow corner and hold at the fast one (ps)"
set columns "%-13s %9s %10s %11s %8s %10s %11s %8s"
puts $channel [format $columns class endpoints setup_wns setup_tns failing hold_wns hold_tns failing]
foreach {name arguments} $classes {
  lassign [class_slack $arguments max] count setup_worst setup_total setup_failing
  lassign [class_slack $arguments min] - hold_worst hold_total hold_failing
  if {!$count} {
    puts $channel [format "%-13s %9s" $name none]
    continue
  }
  puts $channel [format $columns $name $count $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
}
close $channel

foreach {name arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {![llength $paths]} continue
  set channel [open $report a]
  puts $channel "\nworst setup path, $name"
  close $channel
  report_checks {*}$arguments -path_delay max -fields {slew capacitance fanout} >> $report
}
report_checks -path_delay min -fields {slew capacitance fanout} >> $report

# area and cells
set block [ord::get_db_block]
set counts [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts tiles
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set unit [expr {[regexp {^(u_[a-z_]+)/} [$inst getName] -> unit] ? $unit : "top"}]
  dict incr counts unit_$unit
  set master_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $master_area : $master_area}]
  if {[string match SDF* $master]} { dict incr counts scan_flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV)} $master]} { dict incr counts buffers_and_inverters }
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr counts vt_$vt
}
set free [expr {[core_area $block] - [macro_area $block]}]
set channel [open $report a]
puts $channel [format "\ncell area %.1f um2, core less tiles %.1f um2, utilization %.1f%%" [cell_area $block] \
  $free [expr {100 * [cell_area $block] / $free}]]
dict for {key value} $counts { puts $channel "$key $value" }
puts $channel "\ncells and area by unit"
foreach unit [lsort [dict keys $unit_area]] {
  puts $channel [format "%-20s %7d %9.1f um2" $unit [dict get $counts unit_$unit] \
    [expr {[dict get $unit_area $unit] / double([$block getDbUnitsPerMicron]) ** 2}]]
}
close $channel

# utilization of each fence, its rows less the taps
set channel [open $report a]
puts $channel "\nfence utilization"
puts $channel [format "%-12s %8s %8s %7s %10s %11s" fence width height cells cell_um2 utilization]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set area 0
  set taps 0
  set count 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set tap [$inst getBBox]
    if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] >= [$box yMin] && [$tap yMax] <= [$box yMax]} {
      set taps [expr {$taps + double([$tap getDX]) * [$tap getDY]}]
    }
  }
  set free [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) - $taps}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts $channel [format "%-12s %8.1f %8.1f %7d %10.1f %10.1f%%" [$region getName] \
    [expr {([$box xMax] - [$box xMin]) / sqrt($dbu2)}] [expr {([$box yMax] - [$box yMin]) / sqrt($dbu2)}] \
    $count [expr {$area / $dbu2}] [expr {100 * $area / $free}]]
}
close $channel
report_design_area >> $report
puts "report written to $report"
