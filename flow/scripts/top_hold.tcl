# hold margins of the top's boundary paths
# Hold on the paths from the input ports reads worse once extracted than on the global routes
# on some paths (top-r7: scan_in[0] into a stage 1 flop at +13.0 ps there, -7.8 ps routed), so
# repair takes the data inputs' minimum delays earlier than the constraints do. The registers
# behind a tile's outputs can be given more hold uncertainty than the constraints, for a tile
# view that reads those paths better than flat timing. Both are read again with the
# constraints.
proc hold_margins {} {
  global core fabric core_scan_in last ahb_inputs port_hold_extra tile_hold_uncertainty
  set_input_delay {*}$core -min [expr {-[dict get $port_hold_extra data]}] [get_ports {smp_* pt_in_*}]
  set_input_delay {*}$core -min [expr {-[dict get $port_hold_extra scan]}] [get_ports $core_scan_in]
  set_input_delay {*}$fabric -min [expr {-[dict get $port_hold_extra fabric]}] $ahb_inputs
  set_input_delay {*}$fabric -min [expr {-[dict get $port_hold_extra scan]}] [get_ports "scan_in\[$last\]"]

  set outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction==output"]
  set clock_pins {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    if {[llength $clock_pin]} { lappend clock_pins $clock_pin }
  }
  set_clock_uncertainty -hold $tile_hold_uncertainty $clock_pins
  puts "hold margins: inputs' minimum delays earlier by [dict values $port_hold_extra] ps\
    ([dict keys $port_hold_extra]), [llength $clock_pins] registers behind the tiles at\
    $tile_hold_uncertainty ps of hold uncertainty"
}
