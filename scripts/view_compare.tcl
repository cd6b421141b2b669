# Times named paths at fre_top's ports, either through a timing view of the top (VIEW_LIB set)
# or on the routed top itself (its netlist and extraction, with the tiles' views), with the same
# plain boundary in both: clock slew, input slew, port delays of zero, 4 fF loads, the
# functional constraints' uncertainty and 5% derates. Setup at the slow corner, hold at the fast.
#   env: CORNER, TOP_NETLIST, REPORT, CLOCK_SLEWS (clock and ps, in pairs), INPUT_SLEWS, INPUTS,
#   OUTPUTS, and either VIEW_LIB, or PLATFORM, TOP_SPEF and TILE_LIB

set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]

# ports of the top, from its netlist
set channel [open $::env(TOP_NETLIST)]
set text [read $channel]
close $channel
set start [string first "module fre_top" $text]
set text [string range $text $start [string first "endmodule" $text $start]]
set header [string range $text 0 [string first ");" $text]]
set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string range $header [string first "(" $header] end]]
set widths {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  dict set widths $name [list $direction [string trim $range]]
}
if {[llength $ports] != [dict size $widths]} {
  error "[llength $ports] ports in the header of fre_top, [dict size $widths] declared"
}

# design
if {[info exists ::env(VIEW_LIB)]} {
  read_liberty $::env(VIEW_LIB)
  set wrapper [file rootname $::env(REPORT)].v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join $ports {, }]);"
  foreach port $ports {
    lassign [dict get $widths $port] direction range
    puts $channel "  $direction $range $port;"
  }
  set connections {}
  foreach port $ports { lappend connections ".$port\($port\)" }
  puts $channel "  fre_top u_top ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
} else {
  source $::env(PLATFORM)
  set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach file $::env($libraries) { read_liberty $file }
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design fre_top
  read_spef $::env(TOP_SPEF)
}

# boundary
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
set_propagated_clock [all_clocks]
foreach {clock slew} $::env(CLOCK_SLEWS) { set_input_transition $slew [get_ports $clock] }
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_load 4 [all_outputs]

# named paths, each port with the clock of its registers
set channel [open $::env(REPORT) w]
foreach {port clock} $::env(OUTPUTS) {
  set_output_delay 0 -clock $clock [get_ports $port]
  set paths [find_timing_paths -path_delay $check -from [get_clocks $clock] -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} { error "no $check path from $clock to $port" }
  puts $channel [format "output %s %s %s %.2f" $port $clock $check [expr {[[lindex $paths 0] slack] * 1e12}]]
}
foreach slew $::env(INPUT_SLEWS) {
  foreach {port clock} $::env(INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_input_transition $slew [get_ports $port]
    set paths [find_timing_paths -path_delay $check -from [get_ports $port] -to [get_clocks $clock] -group_path_count 1]
    if {![llength $paths]} { error "no $check path from $port to $clock" }
    puts $channel [format "input %s %s %s %s %.2f" $port $clock $check $slew [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
}
close $channel
