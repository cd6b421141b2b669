source flow/scripts/common.tcl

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

# Each unit is fenced into its strip. The names are those of the units' instances, which
# synthesis keeps as prefixes.
proc fence {name box patterns} {
  global block
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "fence $name holds no cell of $patterns" }
  puts [format "fence %s: %d cells in %.1f x %.1f um" $name $count \
    [expr {double($x1 - $x0) / $::dbu}] [expr {double($y1 - $y0) / $::dbu}]]
}

fence west_strip [list [$core xMin] [$core yMin] [expr {$array_west - $halo}] [$core yMax]] \
  {^u_initial_estimate/ ^u_output/ ^u_monitor/ ^u_passthrough_west/}
fence east_strip [list [expr {$array_east + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  {^u_passthrough_east/}
fence registers [list $array_west [$core yMin] [lindex $columns 0 1] [expr {$south_top - $halo}]] \
  {^u_registers/}

# column registers in the middle channel, each above its own column
for {set column 0} {$column < [llength $columns]} {incr column} {
  lassign [lindex $columns $column] x0 x1
  fence column_$column [list $x0 [expr {$middle_low + $halo}] $x1 [expr {$middle_high - $halo}]] \
    [list "^u_control_fanout/column_${column}_"]
}

# synthesis buffers go, so that the placer's own estimates decide
remove_buffers

# The west strip fence is filled to about 60%, and the routability mode's cell inflation
# overfills it until the placer diverges (GPL-0307), so placement is timing-driven only.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# the placer's timing-driven buffers join the supplies too
connect_supplies

save_stage 3_1_global_place
