source flow/scripts/final_report.tcl

# clock arrival at each tile's clock pin against the mean of the top's registers, midway
# between early and late as the port budgets take it
set channel [open $report a]
puts $channel "\nclock arrival at the tile pins (ps)"
puts $channel [format "%-10s %8s %8s %10s %10s" tile corner arrival top_mean difference]
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]
  foreach pin [lsort -dictionary [lmap pin $pins { get_full_name $pin }]] {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
    puts $channel [format "%-10s %8s %8.1f %10.1f %10.1f" [file dirname $pin] $corner $arrival $mean [expr {$arrival - $mean}]]
  }
}

# utilization of the core less the tiles
set free [expr {[core_area $block] - [macro_area $block]}]
puts $channel [format "\ncell area %.1f um2, core less tiles %.1f um2, utilization %.1f%%" [cell_area $block] \
  $free [expr {100 * [cell_area $block] / $free}]]
close $channel

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} { check_power_grid -net $net }
puts "report written to $report"
