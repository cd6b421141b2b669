# pass-through repeater banks
# Stage 1 in the west strip drives stage 2 in the east strip across every column. repair_design
# strings four buffers on each bit that land over tiles, and legalization cannot bring them
# all into the channels, so each bit gets one repeater in each bank channel instead, in the
# order of the columns. A first repeater at the east edge of the west strip drives the bit out
# of it, since the stage's own inverter, left to drive the first segment, was given wire
# buffers that stand over column 0.
#
# Every bit runs straight across at one height within a tile row, so that its segments can
# only take M6 over the tiles. Bits at the height of the south strip, the middle channel or
# the north margin were routed there on M2 and M4 (top-r3), and those segments read up to
# 490 ps of slew once extracted.

# A repeater goes on a legal site of the row at its height, as near its column as the row
# allows and beside the others already there, and is fixed, so that no later legalization
# moves it onto a strap's height.
proc place_bank {inst x y used} {
  global bank_rows
  set master [$inst getMaster]
  set width [$master getWidth]
  foreach row $bank_rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] - $::bank_reach || $x > [$box xMax] + $::bank_reach} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {$origin + (($left - $origin) / $site) * $site}]
    set taken [expr {[dict exists $used $row] ? [dict get $used $row] : {}}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set left [expr {$start + $step * ($width + $site)}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0 }
      }
      if {!$free} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend used $row [list $left [expr {$left + $width}]]
      return $used
    }
  }
  error "no site for [$inst getName] at $x $y"
}

# heights (y low and high, database units) of the supply nets' shapes on a horizontal layer,
# vias' metal included
proc supply_spans {layer_name} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer_name} { lappend spans [list [$box yMin] [$box yMax]] }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
          if {$via eq "NULL"} continue
        }
        # each via's spans on the layer, counted from its lowest box
        if {![info exists own($via)]} {
          set low {}
          set own($via) {}
          foreach part [$via getBoxes] {
            lappend low [$part yMin]
            set layer [$part getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
            lappend own($via) [list [$part yMin] [$part yMax]]
          }
          set base($via) [tcl::mathfunc::min {*}$low]
        }
        set shift [expr {[$box yMin] - $base($via)}]
        foreach part $own($via) {
          lappend spans [list [expr {[lindex $part 0] + $shift}] [expr {[lindex $part 1] + $shift}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 -unique $spans]
}

proc bank_bus {} {
  global block bus_banks bank_buffer
  set units [$block getDbUnitsPerMicron]

  set lefts {}
  set side 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend lefts [[$inst getBBox] xMin]
    set side [[$inst getMaster] getWidth]
  }
  set lefts [lsort -integer -unique $lefts]
  set channels {}
  foreach column $bus_banks {
    set right [expr {[lindex $lefts $column] + $side}]
    lappend channels [expr {($right + [lindex $lefts [expr {$column + 1}]]) / 2.0 / $units}]
  }
  puts "bus banks at x = $channels um"

  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -integer -index 0 -unique $rows]
  set halo [expr {round($::tile_halo * $units)}]

  set bits {}
  foreach inst [$block getInsts] {
    if {![string match u_passthrough_east/* [$inst getName]] || ![is_flop [[$inst getMaster] getName]]} continue
    set load [$inst findITerm D]
    set cells [driving_cells $load]
    set source [lindex $cells end]
    if {$source eq "" || ![string match u_passthrough_west/* [$source getName]]} continue
    set buffers {}
    foreach cell $cells {
      if {[string match BUF* [[$cell getMaster] getName]]} { lappend buffers [$cell getName] }
    }
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    set middle [expr {([lindex [$source getLocation] 1] + [lindex [$inst getLocation] 1]) / 2.0}]
    lappend bits [list $middle $source $inst]
  }
  if {![llength $bits]} { error "no pass-through bit found between the two stages" }

  # The mesh's stacks from the tiles' M5 straps up to M8 stand on M6 under the M8 straps, and
  # the global router takes M6 as closed in every routing cell (0.57 um) that such a stack
  # touches. 119 segments placed there overflowed and pushed their neighbours round through
  # the channels, so bits keep a cell's height off each stack's M6 landing. Kept off the
  # whole M8 strap instead, the bits found almost no free height once M8 ran at 7.2 um with
  # 2.0 um straps (top-r11).
  set bands {}
  set gap [expr {round(0.6 * $units)}]
  foreach span [supply_spans M6] {
    lappend bands [list [expr {[lindex $span 0] - $gap}] [expr {[lindex $span 1] + $gap}]]
  }
  if {![llength $bands]} { error "no supply shape on M6: the grid's stacks are missing" }
  set bands [lsort -integer -index 0 -unique $bands]

  # heights in order of the bits' own, shared evenly between the free heights of the tile rows
  set bits [lsort -real -index 0 $bits]
  set heights {}
  set per_row [expr {int(ceil([llength $bits] / double([llength $rows])))}]
  foreach row $rows {
    lassign $row low high
    set free [list [list [expr {$low + $halo}] [expr {$high - $halo}]]]
    foreach band $bands {
      lassign $band band_low band_high
      set next {}
      foreach span $free {
        lassign $span span_low span_high
        if {$band_high <= $span_low || $band_low >= $span_high} {
          lappend next $span
          continue
        }
        if {$band_low > $span_low} { lappend next [list $span_low $band_low] }
        if {$band_high < $span_high} { lappend next [list $band_high $span_high] }
      }
      set free $next
    }
    set length 0
    foreach span $free { incr length [expr {[lindex $span 1] - [lindex $span 0]}] }
    set count [expr {min($per_row, [llength $bits] - [llength $heights])}]
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {($index + 0.5) * $length / $count}]
      foreach span $free {
        lassign $span span_low span_high
        if {$offset <= $span_high - $span_low} break
        set offset [expr {$offset - ($span_high - $span_low)}]
      }
      lappend heights [expr {($span_low + $offset) / $units}]
    }
  }

  # rows through the banks' columns
  set bank_xs {}
  foreach bit [lrange $bits 0 0] {
    set edge [lindex [region_box [[[lindex $bit 1] getGroup] getRegion]] 2]
    lappend bank_xs [expr {$edge - $units}]
  }
  foreach x $channels { lappend bank_xs [expr {round($x * $units)}] }
  set ::bank_reach [expr {3 * $units}]
  set ::bank_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach x $bank_xs {
      if {$x >= [$box xMin] - $::bank_reach && $x <= [$box xMax] + $::bank_reach} {
        lappend ::bank_rows $row
        break
      }
    }
  }

  # taps and end caps already fixed in those rows
  set used {}
  set by_height {}
  foreach row $::bank_rows { dict lappend by_height [[$row getBBox] yMin] $row }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $by_height [$box yMin]]} continue
    foreach row [dict get $by_height [$box yMin]] {
      set row_box [$row getBBox]
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      dict lappend used $row [list [$box xMin] [$box xMax]]
    }
  }

  set banked 0
  foreach bit $bits y $heights {
    lassign $bit middle source inst
    set pin [get_pins [string map {\\ {}} [$inst getName]]/D]
    set edge [expr {([lindex [region_box [[$source getGroup] getRegion]] 2] / double($units)) - 1.0}]
    set bank 0
    foreach x [linsert $channels 0 $edge] {
      # without names of its own, insert_buffer crashes while naming the new cell
      insert_buffer -buffer_cell $bank_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name bus_bank${bank}_$banked -net_name bus_bank${bank}_net$banked
      set buffer [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
      set used [place_bank $buffer [expr {round($x * $units)}] [expr {round($y * $units)}] $used]
      incr bank
    }
    incr banked
  }
  puts "$banked bus bits driven from the west strip and banked in [llength $channels] channels"
}
