source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl

load_libraries
load_lefs
read_verilog $build/1_synth.v
link_design $level
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# tile side from the abstract
set tile [$db findMaster $tile_master]
if {$tile eq "NULL" || ![$tile isBlock]} { error "no block master $tile_master in the LEFs" }
if {[$tile getWidth] != [$tile getHeight]} {
  error "$tile_master is [um [$tile getWidth]] x [um [$tile getHeight]] um, not square"
}
set side [um [$tile getWidth]]
set tile_rows [expr {$tile_count / $tile_columns}]
set width [expr {$west_strip + $tile_columns * $side + ($tile_columns - 1) * $column_channel + $east_strip}]
set height [expr {$south_strip + $tile_rows * $side + ($tile_rows - 1) * $middle_channel + $north_margin}]
puts [format "tile side T %.3f um, die %.3f x %.3f um" $side $width $height]

# die, and a core on whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [um [$site getHeight]]
set pitch [um [$site getWidth]]
set core_x [expr {round($core_margin / $pitch) * $pitch}]
set core_y [expr {round($core_margin / $row) * $row}]
set core_width [expr {floor(($width - 2 * $core_x) / $pitch) * $pitch}]
set core_height [expr {floor(($height - 2 * $core_y) / $row) * $row}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $width $height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(MAKE_TRACKS)

# tiles
# A tile's pins sit on the tracks only at whole track pitches from where place_macro puts it,
# and its corner must also be on the placement grid. Of the spots that meet both, the one
# nearest the planned corner is taken, so that a tile stands at most half the common step off.
proc nearest_common {start step grid origin target} {
  set base [expr {$start + round(double($target - $start) / $step) * $step}]
  set best ""
  for {set offset [expr {-$grid * $step}]} {$offset <= $grid * $step} {incr offset $step} {
    set candidate [expr {$base + $offset}]
    if {($candidate - $origin) % $grid} continue
    if {$best eq "" || abs($candidate - $target) < abs($best - $target)} { set best $candidate }
  }
  if {$best eq ""} { error "no spot near $target on both a $step and a $grid grid" }
  return $best
}
set track_x [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set track_y [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set site_x [$site getWidth]
set site_y [$site getHeight]
set origin_x [[$block getCoreArea] xMin]
set origin_y [[$block getCoreArea] yMin]

# The chain runs east on the south row and back west on the north row, so tile k sits in
# column k there and in column 11 - k above.
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {^u_tile_([0-9]+)$} [$inst getName] -> index]} { error "tile [$inst getName] has no index" }
  set column [expr {$index < $tile_columns ? $index : 2 * $tile_columns - 1 - $index}]
  set north [expr {$index >= $tile_columns}]
  set nominal_x [expr {$west_strip + $column * ($side + $column_channel)}]
  set nominal_y [expr {$south_strip + $north * ($side + $middle_channel)}]
  set x [expr {$core_x + round(($nominal_x - $core_x) / $pitch) * $pitch}]
  set y [expr {$core_y + round(($nominal_y - $core_y) / $row) * $row}]
  set orient [expr {$north ? $north_row_orient : $south_row_orient}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  set box [$inst getBBox]
  set x [nearest_common [$box xMin] $track_x $site_x $origin_x [expr {round($nominal_x * $dbu)}]]
  set y [nearest_common [$box yMin] $track_y $site_y $origin_y [expr {round($nominal_y * $dbu)}]]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s column %d %s at %.3f %.3f" [$inst getName] $column $orient [um [$box xMin]] [um [$box yMin]]]
  incr found
}
if {$found != $tile_count} { error "$found tiles of $tile_master, $tile_count planned" }

# rows stop short of the tiles
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

# starting density of each strip, every flop at its scan twin's area
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu ** 2}]
}
set west_x 0
set east_x 0
set south_y 0
foreach inst [block_insts $block] {
  set box [$inst getBBox]
  if {!$west_x || [$box xMin] < $west_x} { set west_x [$box xMin] }
  if {[$box xMax] > $east_x} { set east_x [$box xMax] }
  if {!$south_y || [$box yMin] < $south_y} { set south_y [$box yMin] }
  if {[$box xMin] == $west_x} { set first_column_x [$box xMax] }
}
set halo [expr {round($tile_halo * $dbu)}]
set core [$block getCoreArea]
set strips [list \
  west $west_units [list [$core xMin] [$core yMin] [expr {$west_x - $halo}] [$core yMax]] \
  east $east_units [list [expr {$east_x + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  south $south_units [list $west_x [$core yMin] $first_column_x [expr {$south_y - $halo}]]]
set middle_channel_cells [concat {*}[dict values [column_cells]]]
foreach {strip units box} $strips {
  set area 0
  foreach inst [cells_of_units $units] {
    if {$inst in $middle_channel_cells} continue
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {[llength $twin] && ![string match u_reset_sync/* [$inst getName]]} {
      lassign $twin master invert
      if {$invert} { set area [expr {$area + [master_area [scan_inverter $master]]}] }
    }
    set area [expr {$area + [master_area $master]}]
  }
  lassign $box x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu ** 2}]
  set density [expr {$area / $free}]
  puts [format "%s strip %.1f x %.1f um, %.1f um2 of cells with scan, density %.1f%%" $strip \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $area [expr {100 * $density}]]
  if {$density > $max_strip_density} {
    error [format "the %s strip starts at %.1f%%, above %.0f%%: widen it" $strip [expr {100 * $density}] \
      [expr {100 * $max_strip_density}]]
  }
}

save_stage 2_1_floorplan
