# usage: MODE=func CORNER=slow PLATFORM=build/fre_tile/platform.tcl TOP_NETLIST=... TILE_NETLIST=...
#        TOP_SPEF=... TILE_SPEF=... CLOCKS=propagated REPORT=... sta -no_init -exit scripts/flat_timing.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# setup at the slow corner, hold at the fast one
set check [dict get {slow max fast min} $corner]
set failures {}
proc fail {message} { lappend ::failures $message; puts "FAIL  $message" }

foreach name {PLATFORM TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
set sdc constraints/fre_top_$mode.sdc
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]

# cell libraries of one corner, never the tile's own views, so that fre_tile links to its netlist
source $::env(PLATFORM)
suppress_msg 1212
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file $::env($libraries) { if {![string match *fre_tile* $file]} { read_liberty $file } }

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design fre_top
set tiles [get_cells -filter "ref_name == fre_tile" *]
if {[llength $tiles] != 12} { fail "[llength $tiles] instances of fre_tile linked, 12 expected" }

# parasitics, the top's and one copy for each tile
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
  fail "[llength $spef_warnings] warnings while reading the SPEF files"
  foreach line [lrange $spef_warnings 0 4] { puts "      $line" }
}

# A port or pin that drives nothing has no parasitics to read and is not counted. The clock
# tree's dummy loads (clkload*) are such cells, 2,572 of them in the routed top.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set idle 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} { set section partial; continue }
  if {[regexp {unannotated drivers} $line]} { set section full; continue }
  set name [string trim $line]
  if {$name eq "" || $section ne "full"} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr idle
      continue
    }
  }
  incr unannotated
  if {$unannotated <= 5} { puts "      unannotated: $name" }
}
if {$idle} { puts "      $idle drivers of no load, not counted" }
if {$unannotated} { fail "$unannotated drivers without parasitics" }
if {$partial} { fail "$partial drivers with partial parasitics" }

read_sdc $sdc

# OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift mode every gated
# register would go untimed. The case value is therefore moved from scan_en to the scan
# flops' SE pins, and the gates' SE pins, now free, are left out of the endpoint count.
set gate_pins {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
    lappend gate_pins [get_full_name $pin]
  }
}

# endpoints without a check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_log [sta::redirect_string_end]
set unconstrained {}
foreach line [lrange [split [string trim $unconstrained_log] \n] 1 end] {
  set name [string trim $line]
  if {$name ne "" && $name ni $gate_pins} { lappend unconstrained $name }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# slack
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set kind [dict get {max setup min hold} $check]
if {$worst < 0} { fail [format "%s slack %.2f ps, TNS %.1f ps" $kind $worst $total] }

set channel [open $report w]
puts $channel [format "flat %s, %s mode, %s corner, clocks %s" $kind $mode $corner $::env(CLOCKS)]
puts $channel "top [file tail $::env(TOP_NETLIST)] with [file tail $::env(TOP_SPEF)], [llength $tiles] tiles [file tail $::env(TILE_NETLIST)] with [file tail $::env(TILE_SPEF)]"
puts $channel [format "worst slack %.2f ps, TNS %.1f ps" $worst $total]
puts $channel "spef warnings [llength $spef_warnings], unannotated drivers $unannotated, partial $partial, unconstrained endpoints [llength $unconstrained]"

# reference registers of the port budgets, and the mean they stand for
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {scene mean} $means {
    puts $channel [format "%s: mean arrival %.1f ps over %d registers" $clock [sta::time_sta_ui $mean] [dict size $pins]]
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $channel "$clock: reference register $pin"
}
close $channel
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $check -format full_clock_expanded -fields {slew capacitance fanout} >> $report

# paths across a tile's edge
set edge_pins [get_pins -of_objects $tiles]
set channel [open $report a]
puts $channel "\npaths through a tile's pins"
close $channel
report_checks -path_delay $check -through $edge_pins -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $check -through $edge_pins -format full_clock_expanded -fields {slew capacitance fanout} >> $report

# the same, scan_en aside, since its tree reaches every register
set data_pins {}
foreach pin $edge_pins {
  if {[get_property $pin name] ni {clk scan_en}} { lappend data_pins $pin }
}
set channel [open $report a]
puts $channel "\npaths through a tile's data pins, scan_en aside"
close $channel
report_checks -path_delay $check -through $data_pins -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $check -through $data_pins -format full_clock_expanded -fields {slew capacitance fanout} >> $report

proc worst_through {check pins} {
  set ends [find_timing_paths -path_delay $check -through $pins]
  if {![llength $ends]} { return none }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
set crossing_slack [worst_through $check $edge_pins]
set data_slack [worst_through $check $data_pins]

puts [format "flat %s %s %s: WNS %.2f ps, TNS %.1f ps, across a tile edge %s ps (data pins %s ps), %d unconstrained, %d unannotated" \
  $mode $corner $kind $worst $total $crossing_slack $data_slack [llength $unconstrained] [expr {$unannotated + $partial}]]
if {[llength $failures]} {
  puts "flat_timing: [llength $failures] failures in $mode mode at $corner, see $report"
  exit 1
}
puts "flat_timing: $mode mode at $corner met, see $report"
