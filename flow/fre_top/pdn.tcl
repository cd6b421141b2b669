source flow/scripts/common.tcl

load_stage $build/2_2_scan_swap.odb

# the tiles' VDD and VSS pins join the top's nets by the same rule
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# rails, M5 straps between the tiles, and the M8 and M9 mesh over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The stacks from M5 to M8 land on M6 and M7. Vias at the stock pitch break the V6 spacing
# rule, and those between M8 and M9 the GDS wires check, so both get a wider cut pitch.
# A stack as tall as the M8 strap leaves an M6 landing over the 640 nm that M6 allows across
# its direction and the end cuts of V7 without enclosure (top-r7), so a stack has fewer rows.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $via_pitch_m6_m7 \
  -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

# tiles, by their M5 straps
define_pdn_grid -name tiles -macro -cells $tile_master -halo [list $tile_halo $tile_halo] \
  -grid_over_boundary
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch $via_pitch_m6_m7 \
  -max_rows $stack_rows

pdngen

# V7 end cuts
# Where a V7 array has more rows than the V6 array below it, pdngen's M7 landing ends flush
# with the outer V7 cuts, short of the 11 nm enclosure that the deck wants (top-r7,
# V7.M7.EN.1). Each such landing gets an M7 piece of its own width over the cuts and the
# enclosure.
set block [ord::get_db_block]
set enclosure [expr {round($v7_m7_enclosure * [$block getDbUnitsPerMicron])}]
set m7 [[ord::get_db_tech] findLayer M7]
set landings 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} continue
      set via_x {}
      set via_y {}
      set cut_y {}
      foreach box [$via getBoxes] {
        lappend via_x [$box xMin]
        lappend via_y [$box yMin]
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M7"} { set metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        if {[$layer getType] eq "CUT"} { lappend cut_y [$box yMin] [$box yMax] }
      }
      set x [expr {[$sbox xMin] - [tcl::mathfunc::min {*}$via_x]}]
      set y [expr {[$sbox yMin] - [tcl::mathfunc::min {*}$via_y]}]
      lassign $metal metal_x1 metal_y1 metal_x2 metal_y2
      set low [expr {min($metal_y1, [tcl::mathfunc::min {*}$cut_y] - $enclosure)}]
      set high [expr {max($metal_y2, [tcl::mathfunc::max {*}$cut_y] + $enclosure)}]
      if {$low < $metal_y1 || $high > $metal_y2} {
        odb::dbSBox_create $swire $m7 [expr {$x + $metal_x1}] [expr {$y + $low}] \
          [expr {$x + $metal_x2}] [expr {$y + $high}] STRIPE
        incr landings
      }
    }
  }
}
puts "$landings M7 landings extended over their V7 end cuts"

# supply shapes inside the tiles
# pdngen stretches an M5 strap over the whole M8 strap that it meets, so where an M8 strap
# crosses a tile's edge the strap reaches 0.34 um into the tile, and in the top row the stack
# under the M8 strap straddles the edge (top-r12). The tile owns M1 to M5 over its outline,
# so each such strap is cut back to the outline, and a stack across the outline is taken
# out from M5 to M8, leaving the strap to the stacks and rails beside it.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tile_boxes [$inst getBBox] }
}
# The tile grid's own stacks, which land on the tile's pins, lie wholly inside the outline
# and stay. Only shapes across an edge are taken.
proc across_tile_edge {x1 y1 x2 y2} {
  foreach box $::tile_boxes {
    if {$x1 >= [$box xMax] || $x2 <= [$box xMin] || $y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} continue
    return $box
  }
  return ""
}
proc via_of {sbox} {
  return [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
}
set straps {}
set stacks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set tile [across_tile_edge [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$tile eq ""} continue
      if {[$sbox isVia]} {
        if {[[[via_of $sbox] getBottomLayer] getName] in {M4 M5}} {
          lappend stacks [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[[$sbox getTechLayer] getName] eq $strap_layer} {
        lappend straps [list $swire $sbox $tile]
      }
    }
  }
}

# every via and landing of such a stack, from M5 up to M8
set removed 0
foreach stack $stacks {
  lassign $stack swire x1 y1 x2 y2
  foreach sbox [$swire getWires] {
    if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} continue
    if {[$sbox isVia]} {
      if {[[[via_of $sbox] getBottomLayer] getName] ni [list $strap_layer M6 M7]} continue
    } elseif {[[$sbox getTechLayer] getName] ni {M6 M7}} {
      continue
    }
    odb::dbSBox_destroy $sbox
    incr removed
  }
}

set cut_straps 0
foreach strap $straps {
  lassign $strap swire sbox tile
  set layer [$sbox getTechLayer]
  set x1 [$sbox xMin]
  set y1 [$sbox yMin]
  set x2 [$sbox xMax]
  set y2 [$sbox yMax]
  if {$y1 < [$tile yMin]} {
    set y2 [$tile yMin]
  } elseif {$y2 > [$tile yMax]} {
    set y1 [$tile yMax]
  } else {
    error "[[$swire getNet] getName] strap at [expr {$x1 / 1000.0}] um crosses a tile's side"
  }
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  incr cut_straps
}
puts "$cut_straps straps cut back to the tiles' outlines, $removed stack shapes over the outlines taken out"

save_stage 2_3_pdn
