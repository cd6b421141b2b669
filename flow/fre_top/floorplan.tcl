source flow/scripts/common.tcl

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
proc nearest_common {start step grid origin} {
  for {set offset 0} {$offset < $grid * $step} {incr offset $step} {
    foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
      if {($candidate - $origin) % $grid == 0} { return $candidate }
    }
  }
  error "no spot near $start on both a $step and a $grid grid"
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
  set x [expr {$west_strip + $column * ($side + $column_channel)}]
  set y [expr {$south_strip + $north * ($side + $middle_channel)}]
  set x [expr {$core_x + round(($x - $core_x) / $pitch) * $pitch}]
  set y [expr {$core_y + round(($y - $core_y) / $row) * $row}]
  set orient [expr {$north ? $north_row_orient : $south_row_orient}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # place_macro puts the pins on the tracks, and the tile then moves by whole track
  # pitches to the nearest spot that is also on the placement grid
  set box [$inst getBBox]
  set x [nearest_common [$box xMin] $track_x $site_x $origin_x]
  set y [nearest_common [$box yMin] $track_y $site_y $origin_y]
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

save_stage 2_1_floorplan
