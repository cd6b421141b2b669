# drivers of long nets
# top-r9 and top-r10 left 15 and 6 pins over the 320 ps slew limit at sign-off, all on nets of
# the configuration fan-out that run about 78 um on M7 over tile 0 from a single INVx1. The
# global route estimate read those nets under repair_design's aim even with the extracted M7
# capacitance (228 ps where extraction gave 358 ps), so repair never touched them. Before
# repair, each signal net whose pins span at least long_net_span um (half-perimeter) and
# whose driver is a one- or two-fold gate therefore gets the same function at the first of
# the drive strengths in long_net_drives that the libraries hold. Clock, supply and
# dont-touch nets, registers and fixed cells are left alone.

proc drive_of {master_name} {
  if {[regexp {x(\d+)_ASAP7} $master_name -> drive]} { return $drive }
  return 0
}

proc box_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [box_middle [$iterm getBBox]]
}

proc size_long_net_drivers {min_span drives} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [box_middle [$bterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span < $min_span} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} continue
    set drive [drive_of $name]
    if {$drive < 1 || $drive > 2} continue
    foreach stronger $drives {
      if {$stronger <= $drive} continue
      regsub {x\d+_ASAP7} $name "x${stronger}_ASAP7" candidate
      if {[$db findMaster $candidate] eq "NULL" || ![llength [get_lib_cells -quiet */$candidate]]} continue
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$candidate] 0]
      puts [format "long net %s: %.1f um, %s now %s" [$net getName] $span $name $candidate]
      incr resized
      break
    }
  }
  puts "$resized drivers of nets spanning at least $min_span um resized"
  return $resized
}
