# clock gates split into compact groups, each driven by its own gate
# A gate with two levels of buffers below it held most of a tree's cells, and the spread of
# its registers set the tile's skew. A gate's registers are halved across the longer side of
# their box until no group holds more than gate_group of them or spans more than gate_span
# um (width plus height). The first group keeps the gate and every other one gets a copy
# with the same enables, placed at the group's centre and in the gate's fence. Each gate is
# sized to its group and put on the tree's threshold voltage, because an RVT gate in a
# faster tree is relatively slower at the slow corner and faster at the fast one. The tree
# then ends at the gates.

proc split_group {iterms limit span} {
  if {[llength $iterms] < 2} { return [list $iterms] }
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y [$iterm getName] $iterm]
  }
  set xs [lmap item $keyed { lindex $item 0 }]
  set ys [lmap item $keyed { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $iterms] <= $limit && $width + $height <= $span * $dbu} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis [lsort -index 2 $keyed]] { lindex $item 3 }]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_group [lrange $sorted 0 $half-1] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

proc gate_master {count} {
  global gate_sizes clock_vt
  foreach {limit size} $gate_sizes {
    if {$count <= $limit} break
  }
  return [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$clock_vt]
}

# returns the nets of the gates, copies included
proc split_clock_gates {} {
  global gate_group gate_span
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set gated_nets {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set part 0
    foreach group [split_group $sinks $gate_group $gate_span] {
      if {$part == 0} {
        set copy $gate
        set copy_net $net
        $gate swapMaster [gate_master [llength $group]]
      } else {
        set copy [odb::dbInst_create $block [gate_master [llength $group]] "[$gate getName]_$part"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        if {[$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
        set copy_net [odb::dbNet_create $block "[$net getName]_$part"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      lappend gated_nets $copy_net
      incr part
    }
  }
  puts "clock gates: [llength $gates] in the netlist, [llength $gated_nets] after the split"
  return $gated_nets
}
