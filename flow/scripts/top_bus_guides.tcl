# straight guides for the bus
# The global router sent about a third of the bank segments round the tiles on M2 and M4,
# through the middle channel, the south strip or the open bottom edge of a tile row, even
# with only the bus routed and no overflow left (top-r6 probes), and those segments read up
# to 510 ps of slew once extracted. Each segment from a bank is therefore guided on M6 along
# its driver's routing row, with its jogs on M7 at the load's column, and the detailed router
# follows these guides. A driver row that the strap stacks close on M6 moves to the nearest
# open row.
proc add_guide {net layer via box} {
  odb::dbGuide_create $net $layer $via $box 0
}

proc cell_box {size column row} {
  odb::new_Rect [expr {$column * $size}] [expr {$row * $size}] \
    [expr {($column + 1) * $size}] [expr {($row + 1) * $size}]
}

proc span_box {size column_low row_low column_high row_high} {
  odb::new_Rect [expr {min($column_low, $column_high) * $size}] [expr {min($row_low, $row_high) * $size}] \
    [expr {(max($column_low, $column_high) + 1) * $size}] [expr {(max($row_low, $row_high) + 1) * $size}]
}

proc stack_guides {net size column row} {
  set tech [ord::get_db_tech]
  set layers {M1 M2 M3 M4 M5 M6}
  for {set index 0} {$index < 5} {incr index} {
    set layer [$tech findLayer [lindex $layers $index]]
    set above [$tech findLayer [lindex $layers [expr {$index + 1}]]]
    set guide [odb::dbGuide_create $net $layer $above [cell_box $size $column $row] 0]
    if {$index == 0} { $guide setIsConnectedToTerm 1 }
  }
}

proc jog_guides {net size column from to} {
  if {$from == $to} return
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  add_guide $net $m6 $m7 [cell_box $size $column $from]
  add_guide $net $m7 $m7 [span_box $size $column $from $column $to]
  add_guide $net $m6 $m7 [cell_box $size $column $to]
}

proc guide_bus {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]

  set closed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend closed [list [$box yMin] [$box yMax]]
      }
    }
  }
  set closed [lsort -integer -index 0 -unique $closed]

  set guided 0
  set moved 0
  foreach net [$block getNets] {
    if {![regexp {^bus_bank[012]_net} [$net getName]]} continue
    set terms {}
    set size 0
    foreach guide [$net getGuides] {
      if {![$guide isConnectedToTerm]} continue
      set box [$guide getBox]
      set size [$box dx]
      lappend terms [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]]
    }
    set terms [lsort -unique $terms]
    if {[llength $terms] != 2 || $size == 0} {
      error "bus segment [$net getName] has [llength $terms] pin cells in its global route"
    }
    set driver [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2.0 / $size}]
    set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2.0 / $size}]
    set distances {}
    foreach term $terms {
      lappend distances [expr {abs([lindex $term 0] - $driver_x) + abs([lindex $term 1] - $driver_y)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} { set terms [lreverse $terms] }
    lassign $terms from to
    lassign $from from_column from_row
    lassign $to to_column to_row

    # nearest row open on M6
    set row $from_row
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set candidate [expr {$from_row + $step}]
      set low [expr {$candidate * $size}]
      set high [expr {$low + $size}]
      set open 1
      foreach band $closed {
        if {$low < [lindex $band 1] && $high > [lindex $band 0]} { set open 0; break }
      }
      if {$open} { set row $candidate; break }
    }
    if {$row != $from_row} { incr moved }

    $net clearGuides
    stack_guides $net $size $from_column $from_row
    jog_guides $net $size $from_column $from_row $row
    add_guide $net $m6 $m6 [span_box $size $from_column $row $to_column $row]
    jog_guides $net $size $to_column $row $to_row
    stack_guides $net $size $to_column $to_row
    incr guided
  }
  puts "bus: $guided segments guided straight on M6, $moved of them off a closed row"
}
