source flow/scripts/common.tcl

set mode $::env(MODE)
# the final database, or the ECO's with its own extraction
set stage 6_final
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }
set ::clock_tree_built 1
load_stage $build/$stage.odb [set sdc_$mode]
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef

# The reference register for the port budgets is chosen again on the extracted parasitics.
read_constraints [set sdc_$mode]
set report [report_file ${stage}_$mode.rpt]

# constraints
check_setup -verbose > $report

# slack, hold above setup for each corner
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format slack_only >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -format full_clock_expanded >> $report
}

# clock tree by corner, and the mean arrival that the port budgets count from
foreach corner {slow fast} {
  set channel [open $report a]
  puts $channel [format "\nclock tree at %s, mean arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
  close $channel
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
}

# area and cells
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  if {[string match SDF* $master]} { dict incr counts scan_flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV)} $master]} { dict incr counts buffers_and_inverters }
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} { dict incr counts clock_buffers }
  if {[string match clkload* [$inst getName]]} { dict incr counts clock_dummy_loads }
  if {[regexp {^hold} [$inst getName]]} { dict incr counts hold_buffers }
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr counts vt_$vt
}
set channel [open $report a]
puts $channel [format "\ncell area %.1f um2, core %.1f um2, utilization %.1f%%" [cell_area $block] \
  [core_area $block] [expr {100 * [cell_area $block] / [core_area $block]}]]
dict for {key value} $counts { puts $channel "$key $value" }
close $channel
report_design_area >> $report
puts "report written to $report"
