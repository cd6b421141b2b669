# usage: LEVEL=fre_top PLACED=build/fre_top/3_4_place.odb openroad -exit -no_init scripts/check_top_floorplan.tcl

set level $::env(LEVEL)
set placed $::env(PLACED)
source flow/$level/settings.tcl

# targets of the plan
set target_top_layer M7
set target_chains 16
set target_edges {
  {smp_*      west  {M4 M6}}
  {fld_*      west  {M4 M6}}
  {pt_in_*    west  {M4 M6}}
  {pt_out_*   east  {M4 M6}}
  {clk        south {M5}}
  {rst_n      south {M5}}
  {hclk       south {M5}}
  {hresetn    south {M5}}
  {h*         south {M5}}
  {scan_*     south {M5}}
}

set failures 0
proc pass {message} { puts "ok    $message" }
proc fail {message} { incr ::failures; puts "FAIL  $message" }
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

if {![file exists $placed]} { error "no database $placed" }
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking [file tail $placed]: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# settings against the plan
if {$max_routing_layer eq $target_top_layer} { pass "setting max_routing_layer is $max_routing_layer" } else {
  fail "setting max_routing_layer is $max_routing_layer, the plan's is $target_top_layer"
}
if {$scan_chains == $target_chains} { pass "setting scan_chains is $scan_chains" } else {
  fail "setting scan_chains is $scan_chains, the plan's is $target_chains"
}

# outline from the tile side
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles $inst }
}
if {[llength $tiles] != $tile_count} { fail "[llength $tiles] tiles, the plan's is $tile_count" }
set master [[lindex $tiles 0] getMaster]
set side [expr {double([$master getWidth]) / $dbu}]
if {[$master getWidth] != [$master getHeight]} { fail "$tile_master is not square" }
set rows [expr {$tile_count / $tile_columns}]
set width [expr {$west_strip + $tile_columns * $side + ($tile_columns - 1) * $column_channel + $east_strip}]
set height [expr {$south_strip + $rows * $side + ($rows - 1) * $middle_channel + $north_margin}]
if {abs([$die dx] - $width * $dbu) <= 1 && abs([$die dy] - $height * $dbu) <= 1} {
  pass [format "die %.3f x %.3f um from T = %.3f um" $width $height $side]
} else {
  fail [format "die %s x %s um, the plan gives %.3f x %.3f um at T = %.3f um" [um [$die dx]] [um [$die dy]] $width $height $side]
}

# tiles: inside the core, on the placement grid, firm, apart, each row in its orientation
set site_width 0
set row_height 0
set row_origin 0
set row_base 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_origin [[$row getBBox] xMin]
  set row_base [[$row getBBox] yMin]
  break
}
# A tile sits on the nearest spot common to the placement grid and the pin tracks, so it may
# stand up to half that grid's step from the nominal corner.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  return [expr {$a / $x * $b}]
}
set track_x [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 2]
set track_y [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set slack_x [expr {[lcm $site_width $track_x] / 2}]
set slack_y [expr {[lcm $row_height $track_y] / 2}]
set misplaced 0
set boxes {}
foreach inst $tiles {
  set name [$inst getName]
  regexp {([0-9]+)$} $name -> index
  set box [$inst getBBox]
  set north [expr {$index >= $tile_columns}]
  set column [expr {$north ? 2 * $tile_columns - 1 - $index : $index}]
  set orient [expr {$north ? $north_row_orient : $south_row_orient}]
  if {[$inst getOrient] ne $orient} { incr misplaced; fail "$name is [$inst getOrient], its row's is $orient" }
  if {[$inst getPlacementStatus] ne "FIRM"} { incr misplaced; fail "$name is [$inst getPlacementStatus], not FIRM" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr misplaced; fail "$name lies outside the core"
  }
  if {([$box xMin] - $row_origin) % $site_width || ([$box yMin] - $row_base) % $row_height} {
    incr misplaced; fail "$name at [um [$box xMin]] [um [$box yMin]] is off the placement grid"
  }
  set x [expr {$west_strip + $column * ($side + $column_channel)}]
  set y [expr {$south_strip + $north * ($side + $middle_channel)}]
  if {abs([$box xMin] - $x * $dbu) > $slack_x || abs([$box yMin] - $y * $dbu) > $slack_y} {
    incr misplaced; fail "$name at [um [$box xMin]] [um [$box yMin]], column $column of the plan is at $x $y"
  }
  foreach other $boxes {
    lassign $other other_name them
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      incr misplaced; fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
  set column_x($column) [list [$box xMin] [$box xMax]]
  set row_y($north) [list [$box yMin] [$box yMax]]
}
if {!$misplaced} { pass "[llength $tiles] tiles inside the core, on the grid, firm, apart and oriented by row" }

# channels
set wide 0
for {set column 1} {$column < $tile_columns} {incr column} {
  set gap [expr {[lindex $column_x($column) 0] - [lindex $column_x([expr {$column - 1}]) 1]}]
  if {$gap > $max_channel * $dbu} { incr wide; fail "column channel $column is [um $gap] um wide" }
}
set gap [expr {[lindex $row_y(1) 0] - [lindex $row_y(0) 1]}]
if {$gap > $max_channel * $dbu} { incr wide; fail "middle channel is [um $gap] um tall" }
if {!$wide} { pass "channels at most $max_channel um" }

# pins on their edges and layers
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach entry $target_edges { if {[string match [lindex $entry 0] $name]} { set rule $entry; break } }
  if {$rule eq ""} { fail "port $name has no planned edge"; continue }
  lassign $rule pattern edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_box($name) $box
  set found [edge_of $box]
  set found_layer [[$box getTechLayer] getName]
  incr checked
  if {$found ne $edge || $found_layer ni $layers} {
    incr misplaced
    fail "port $name is on the $found edge in $found_layer, the plan's is the $edge edge in [join $layers { or }]"
  }
}
if {!$misplaced} { pass "$checked ports on their planned edges and layers" }

# clk and rst_n at the centre, hclk and hresetn at the west end of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk rst_n} {
  set x [expr {([$pin_box($name) xMin] + [$pin_box($name) xMax]) / 2}]
  if {abs($x - $middle) <= $strap_pitch * $dbu} { pass "$name [um [expr {$x - $middle}]] um from the centre" } else {
    fail "$name is [um [expr {$x - $middle}]] um from the centre of the south edge"
  }
}
set west_end [expr {[lindex $column_x(0) 1]}]
foreach name {hclk hresetn} {
  set x [expr {([$pin_box($name) xMin] + [$pin_box($name) xMax]) / 2}]
  if {$x <= $west_end} { pass "$name at [um $x] um, at the west end" } else {
    fail "$name at [um $x] um is east of the first column"
  }
}

# routing layers
set top [[$tech findLayer $target_top_layer] getRoutingLevel]
set supply_top [[$tech findLayer M9] getRoutingLevel]
set high {}
proc note_layer {layer what limit} {
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend ::high "$what [$layer getName]" }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $top}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        note_layer [$via getTopLayer] [$net getName] $limit
      } else {
        note_layer [$box getTechLayer] [$net getName] $limit
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    note_layer [$decoder getLayer] [$net getName] $limit
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { note_layer [$box getTechLayer] "[$bterm getName] pin" $limit }
  }
}
if {![llength $high]} { pass "signals up to $target_top_layer, supplies up to M9" } else {
  fail "[llength [lsort -unique $high]] nets or pins above their top layer, first [lindex $high 0]"
}

# top wiring over the tiles
# The tile's abstract obstructs M1 to M5 over its whole outline, and sign-off's LVS traces the
# top's metal only to the tiles' pins. A top shape on those layers inside a tile is allowed
# only within one of that tile's pin shapes on its own net and layer.
set tile_layers {M1 M2 M3 M4 M5}
proc placed_box {inst box} {
  set location [$inst getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
    MX   { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY   { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    default { error "tile [$inst getName] in orientation [$inst getOrient]" }
  }
}
set outlines {}
foreach inst $tiles {
  set box [$inst getBBox]
  lappend outlines [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $tile_layers} continue
        lappend landing([$inst getName],[$net getName],$layer) [placed_box $inst $box]
      }
    }
  }
}
set intrusions {}
proc check_shape {net layer x1 y1 x2 y2} {
  if {$layer ni $::tile_layers} return
  foreach outline $::outlines {
    lassign $outline inst tx1 ty1 tx2 ty2
    set ix1 [expr {max($x1, $tx1)}]
    set iy1 [expr {max($y1, $ty1)}]
    set ix2 [expr {min($x2, $tx2)}]
    set iy2 [expr {min($y2, $ty2)}]
    if {$ix1 >= $ix2 || $iy1 >= $iy2} continue
    set key [$inst getName],$net,$layer
    if {[info exists ::landing($key)]} {
      foreach pin $::landing($key) {
        lassign $pin px1 py1 px2 py2
        if {$ix1 >= $px1 && $iy1 >= $py1 && $ix2 <= $px2 && $iy2 <= $py2} return
      }
    }
    lappend ::intrusions "$net on $layer at ([um $ix1] [um $iy1]) in [$inst getName]"
  }
}
proc check_via {net via x y} {
  set count 0
  foreach box [$via getBoxes] {
    check_shape $net [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    incr count
  }
  return $count
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        incr shapes [check_via $name $via {*}[$box getViaXY]]
      } else {
        check_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        incr shapes [check_via $name $via {*}[$shape getViaXY]]
      } else {
        check_shape $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr shapes
      }
    }
  }
}
if {!$shapes} {
  pass "no top wiring yet"
} elseif {![llength $intrusions]} {
  pass "$shapes top shapes read, none on [join $tile_layers {, }] inside a tile except on its pins"
} else {
  fail "[llength $intrusions] top shapes on [join $tile_layers {, }] inside a tile off its pins, first [lindex $intrusions 0]"
  foreach intrusion [lrange $intrusions 1 9] { puts "      $intrusion" }
}

# supply pins of the tiles
set loose 0
foreach inst $tiles {
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} { incr loose }
  }
}
if {!$loose} { pass "every tile on VDD and VSS" } else { fail "$loose tile supply pins not on their net" }

if {$failures} {
  puts "check_top_floorplan: $failures failures in [file tail $placed]"
  exit 1
}
puts "check_top_floorplan: [file tail $placed] meets the floorplan targets"
