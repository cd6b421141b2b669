source flow/scripts/common.tcl

load_stage $build/2_4_taps.odb

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { return [expr {double($value) / $::dbu}] }

proc bus_width {pattern} { return [llength [get_ports $pattern]] }

proc gcd {a b} { return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}] }

# lanes
# Estimates are 9 bits a lane and intensities 8, so the lane count is the gcd of the widths.
set lanes [gcd [bus_width in_re*] [bus_width in_int*]]
set estimate_bits [expr {[bus_width in_re*] / $lanes}]
set intensity_bits [expr {[bus_width in_int*] / $lanes}]
puts "$lanes lanes, $estimate_bits estimate and $intensity_bits intensity bits a lane"

# west edge, south to north: lane by lane, with the valid between the middle lanes
set west {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} { lappend west in_valid }
  foreach bus {in_re in_im} {
    for {set bit 0} {$bit < $estimate_bits} {incr bit} {
      lappend west "$bus\[[expr {$lane * $estimate_bits + $bit}]\]"
    }
  }
  for {set bit 0} {$bit < $intensity_bits} {incr bit} {
    lappend west "in_int\[[expr {$lane * $intensity_bits + $bit}]\]"
  }
}
set inputs [lsort [lmap port [get_ports {in_*}] {get_full_name $port}]]
if {[lsort $west] ne $inputs} { error "west edge order misses inputs: $inputs" }

# one track for each pin, spread evenly over the core's height
set side [$tech findLayer $side_layer]
set side_size [list $pin_length [um [$side getWidth]]]
set rows [[$block findTrackGrid $side] getGridY]
set slots [llength $west]
set height [expr {[$core yMax] - [$core yMin]}]
set index 0
foreach port $west {
  set target [expr {[$core yMin] + ($index + 0.5) * $height / $slots}]
  set best [lindex $rows 0]
  foreach y $rows { if {abs($y - $target) < abs($best - $target)} { set best $y } }
  set west_y($port) $best
  incr index
}

# Lane k of out faces lane k of in, so that abutting tiles line up bit for bit.
foreach port $west {
  place_pin -pin_name $port -layer $side_layer -pin_size $side_size \
    -location [list [expr {[um [$die xMin]] + $pin_length / 2}] [um $west_y($port)]]
  set partner [regsub {^in_} $port out_]
  place_pin -pin_name $partner -layer $side_layer -pin_size $side_size \
    -location [list [expr {[um [$die xMax]] - $pin_length / 2}] [um $west_y($port)]]
}

# north edge tracks clear of the supply straps
set north [$tech findLayer $north_layer]
set north_size [list [um [$north getWidth]] $pin_length]
set clearance [expr {[$north getSpacing] + [$north getWidth] / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $north} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set free {}
foreach x [[$block findTrackGrid $north] getGridX] {
  if {$x - $clearance < [$core xMin] || $x + $clearance > [$core xMax]} continue
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$x + $clearance > $low && $x - $clearance < $high} { set clear 0; break }
  }
  if {$clear} { lappend free $x }
}

proc place_north {port target} {
  global free north_layer north_size die pin_length
  set best ""
  foreach x $free {
    if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  place_pin -pin_name $port -layer $north_layer -pin_size $north_size \
    -location [list [um $best] [expr {[um [$die yMax]] - $pin_length / 2}]]
}

# clock at the middle, reset and configuration west of it, scan enable east
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {round(0.5 * $dbu)}]
place_north clk $middle
set offset 0
foreach port [concat rst_n cfg_enable [lsort -dictionary [lmap port [get_ports cfg_shift*] {get_full_name $port}]]] {
  incr offset $step
  place_north $port [expr {$middle - $offset}]
}
place_north scan_en [expr {$middle + $step}]

# each chain's ports above the stripe of flops that it threads
set width [expr {[$core xMax] - [$core xMin]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {[$core xMin] + ($chain + 0.5) * $width / $scan_chains}]
  place_north "scan_in\[$chain\]" [expr {$centre - 2 * $step}]
  place_north "scan_out\[$chain\]" [expr {$centre + 2 * $step}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

save_stage 2_5_pins
