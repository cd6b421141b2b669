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
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -fields {slew capacitance fanout} >> $report

# worst path in brief
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set cells {}
foreach pin [[$worst path] pins] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
}
set start [get_full_name [[[$worst path] start_path] pin]]
set summary [format "worst setup path: %s to %s, %d cells, slack %.1f ps" $start \
  [get_full_name [$worst pin]] [llength $cells] [sta::time_sta_ui [$worst slack]]]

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
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr counts vt_$vt
}

set channel [open $report a]
puts $channel "\n$summary"
puts $channel [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" [cell_area $block] \
  [core_area $block] [expr {100 * [cell_area $block] / [core_area $block]}]]
dict for {key value} $counts { puts $channel "$key $value" }
close $channel
report_design_area >> $report
puts $summary
puts "report written to $report"
