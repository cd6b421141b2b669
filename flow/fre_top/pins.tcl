source flow/scripts/common.tcl

load_stage $build/2_4_taps.odb

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { return [expr {double($value) / $::dbu}] }

proc ports {pattern} { return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] }

# free tracks of a layer along an edge, clear of the supply shapes on that layer
proc free_tracks {layer_name vertical low high} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend shapes [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach track $tracks {
    if {$track - $clearance < $low || $track + $clearance > $high} continue
    set clear 1
    foreach shape $shapes {
      lassign $shape from to
      if {$track + $clearance > $from && $track - $clearance < $to} { set clear 0; break }
    }
    if {$clear} { lappend free $track }
  }
  return $free
}

# Pins go to the free track nearest their target, one a track, in list order.
proc place_edge {names edge layer_name targets} {
  global block tech die pin_length free_on
  set layer [$tech findLayer $layer_name]
  set key $edge/$layer_name
  foreach name $names target $targets {
    set best ""
    set best_index -1
    set index 0
    foreach track $free_on($key) {
      if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track; set best_index $index }
      incr index
    }
    if {$best eq ""} { error "no free $layer_name track left on the $edge edge for $name" }
    set free_on($key) [lreplace $free_on($key) $best_index $best_index]
    set width [um [$layer getWidth]]
    switch $edge {
      west  { set size [list $pin_length $width]; set at [list [expr {[um [$die xMin]] + $pin_length / 2}] [um $best]] }
      east  { set size [list $pin_length $width]; set at [list [expr {[um [$die xMax]] - $pin_length / 2}] [um $best]] }
      south { set size [list $width $pin_length]; set at [list [um $best] [expr {[um [$die yMin]] + $pin_length / 2}]] }
    }
    place_pin -pin_name $name -layer $layer_name -pin_size $size -location $at
  }
}

proc spread {count low high} {
  set step [expr {double($high - $low) / $count}]
  set targets {}
  for {set index 0} {$index < $count} {incr index} { lappend targets [expr {$low + ($index + 0.5) * $step}] }
  return $targets
}

foreach {edge layer} [list west $west_layer west $pass_layer east $east_layer south $south_layer] {
  set vertical [expr {$edge eq "south"}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set free_on($edge/$layer) [free_tracks $layer $vertical $low $high]
}

# west edge
# Samples enter beside tile 0 on the south row and fields leave beside tile 11 on the north
# row. The pass-through input spreads over the whole edge.
set tile_rows {}
foreach inst [block_insts $block] {
  set box [$inst getBBox]
  lappend tile_rows [list [$box yMin] [$box yMax]]
}
set tile_rows [lsort -unique $tile_rows]
lassign [lindex $tile_rows 0] south_low south_high
lassign [lindex $tile_rows end] north_low north_high
set samples [concat smp_valid [ports smp_data*]]
place_edge $samples west $west_layer [spread [llength $samples] $south_low $south_high]
set fields [concat fld_valid [ports fld_re*] [ports fld_im*]]
place_edge $fields west $west_layer [spread [llength $fields] $north_low $north_high]
set pass_in [concat pt_in_valid [ports pt_in_data*]]
place_edge $pass_in west $pass_layer [spread [llength $pass_in] [$core yMin] [$core yMax]]

# east edge, each output bit level with its input bit
set pass_out [concat pt_out_valid [ports pt_out_data*]]
place_edge $pass_out east $east_layer [spread [llength $pass_out] [$core yMin] [$core yMax]]

# south edge
# hclk and hresetn at the west end with the bus beside them, clk, rst_n and scan_en at the
# centre, where the trunk and the scan enable's spine start, and the scan chains' ports
# spread along the edge.
set step [expr {round(2.0 * $dbu)}]
set west_end [expr {[$core xMin] + $step}]
set ahb [concat hclk hresetn hsel [ports haddr*] [ports htrans*] hwrite [ports hsize*] \
  [ports hwdata*] hready [ports hrdata*] hreadyout hresp]
set targets {}
set pitch [expr {round(0.192 * $dbu)}]
for {set index 0} {$index < [llength $ahb]} {incr index} { lappend targets [expr {$west_end + $index * $pitch}] }
place_edge $ahb south $south_layer $targets

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
place_edge {clk rst_n scan_en} south $south_layer [list $middle [expr {$middle + $step}] [expr {$middle - $step}]]

set scan {}
foreach chain [lsort -integer [lmap port [ports scan_in*] {regsub {.*\[([0-9]+)\]} $port {\1}}]] {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_low [expr {$west_end + ([llength $ahb] + 10) * $pitch}]
place_edge $scan south $south_layer [spread [llength $scan] $scan_low [expr {[$core xMax] - $step}]]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

save_stage 2_5_pins
