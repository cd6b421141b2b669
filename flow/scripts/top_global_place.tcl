source flow/scripts/common.tcl
source flow/scripts/top_fences.tcl

load_stage $build/2_5_pins.odb
routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($tile_halo * $dbu)}]

# tile columns and rows, from the placed tiles, a column spanning both of its tiles
set spans {}
set rows {}
foreach inst [block_insts $block] {
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index < $tile_columns ? $index : 2 * $tile_columns - 1 - $index}]
  set box [$inst getBBox]
  lappend spans $column [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set edges {}
  foreach {index span} $spans { if {$index == $column} { lappend edges {*}$span } }
  lappend columns [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}
set rows [lsort -integer -index 0 -unique $rows]
set array_west [lindex $columns 0 0]
set array_east [lindex $columns end 1]
set south_top [lindex $rows 0 0]
set middle_low [lindex $rows 0 1]
set middle_high [lindex $rows end 0]

# each unit in its strip
fence west_strip [list [$core xMin] [$core yMin] [expr {$array_west - $halo}] [$core yMax]] \
  [cells_of_units $west_units]
fence east_strip [list [expr {$array_east + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  [cells_of_units $east_units]
# The rest of the fan-out, the working copies and the crossings into clk, sits with the
# register block at the west end of the south strip.
set fanout_columns [concat {*}[dict values [column_cells]]]
set south {}
foreach inst [cells_of_units $south_units] {
  if {$inst ni $fanout_columns} { lappend south $inst }
}
fence south_strip [list $array_west [$core yMin] [lindex $columns 0 1] [expr {$south_top - $halo}]] $south

# synthesis buffers go, so that the placer's own estimates decide
remove_buffers

# Placement is timing-driven only, because the routability mode's cell inflation overfills
# the fences until the placer diverges (GPL-0307). Its repair stays virtual: buffers that it
# kept would join no fence and be placed outside the strips, away from their nets.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Column registers are fenced into the middle channel above their column once placed, because
# the placer diverges in fences that small (GPL-0305). Synthesis names some of them after the
# ports they drive and merges others with equal registers, so each column also takes whatever
# drives its tiles' control pins.
set column_cells [column_cells]
for {set column 0} {$column < [llength $columns]} {incr column} {
  lassign [lindex $columns $column] x0 x1
  set cells {}
  foreach cell [dict get $column_cells $column] {
    if {[$cell getGroup] eq "NULL" && $cell ni $cells} { lappend cells $cell }
  }
  fence column_$column [list $x0 [expr {$middle_low + $halo}] $x1 [expr {$middle_high - $halo}]] $cells
}

# the placer's timing-driven buffers join the supplies too
connect_supplies

save_stage 3_1_global_place
