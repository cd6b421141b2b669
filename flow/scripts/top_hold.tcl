# hold margins of the top's boundary paths
# Hold on the paths from the input ports read up to 21 ps worse once extracted than on the
# global routes (top-r7: scan_in[0] into a stage 1 flop at +13.0 ps there, -7.8 ps routed),
# and flat timing read the paths from a tile's outputs into the top's registers 10 ps worse
# than the tile's timing view gives (top-r7: tile_shift[35] at -4.4 ps). Repair therefore
# takes the data inputs' minimum delays earlier and gives the registers behind a tile's
# outputs more hold uncertainty than the constraints do. Both are read again with the
# constraints.
proc hold_margins {} {
  global core fabric core_scan_in last ahb_inputs port_hold_extra tile_hold_uncertainty
  set early [expr {-$port_hold_extra}]
  set_input_delay {*}$core -min $early [get_ports {smp_* pt_in_*}]
  set_input_delay {*}$core -min $early [get_ports $core_scan_in]
  set_input_delay {*}$fabric -min $early $ahb_inputs
  set_input_delay {*}$fabric -min $early [get_ports "scan_in\[$last\]"]

  set outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction==output"]
  set clock_pins {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    if {[llength $clock_pin]} { lappend clock_pins $clock_pin }
  }
  set_clock_uncertainty -hold $tile_hold_uncertainty $clock_pins
  puts "hold margins: inputs' minimum delays at $early ps, [llength $clock_pins] registers behind\
    the tiles at $tile_hold_uncertainty ps of hold uncertainty"
}
