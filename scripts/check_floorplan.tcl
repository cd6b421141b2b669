# usage: LEVEL=fre_tile PLACED=build/fre_tile/3_4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN (default: the scan-swapped database beside PLACED) gives the starting utilization.

set level $::env(LEVEL)
set placed $::env(PLACED)
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) :
  [file join [file dirname $placed] 2_2_scan_swap.odb]}]
source flow/$level/settings.tcl

# targets of the plan
set target_utilization 0.60
set target_chains 4
set target_top_layer M5
set target_edges {
  {in_*       west  M4}
  {out_*      east  M4}
  {clk        north M5}
  {rst_n      north M5}
  {cfg_*      north M5}
  {scan_*     north M5}
}

set failures 0
proc pass {message} { puts "ok    $message" }
proc fail {message} { incr ::failures; puts "FAIL  $message" }
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

foreach file [list $placed $floorplan] {
  if {![file exists $file]} { error "no database $file" }
}

# settings against the plan
foreach {name value target} [list core_utilization $core_utilization $target_utilization \
    scan_chains $scan_chains $target_chains max_routing_layer $max_routing_layer $target_top_layer] {
  if {$value == $target} { pass "setting $name is $value" } else { fail "setting $name is $value, the plan's is $target" }
}

# starting utilization, from the database before placement
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
set message [format "starting utilization %.2f%% in %s" $utilization [file tail $floorplan]]
if {abs($utilization - 100 * $target_utilization) <= 1.0} { pass $message } else {
  fail "$message, the plan's is [expr {100 * $target_utilization}]% within a point"
}
odb::dbDatabase_destroy $start

read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking [file tail $placed]: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# outline
if {[$die dx] == [$die dy] && [$core dx] == [$core dy]} { pass "die and core are square" } else {
  fail "die [um [$die dx]] x [um [$die dy]] um or core [um [$core dx]] x [um [$core dy]] um is not square"
}
set margin [expr {round($core_margin * $dbu)}]
if {[$core xMin] - [$die xMin] == $margin && [$die xMax] - [$core xMax] == $margin &&
    [$core yMin] - [$die yMin] == $margin && [$die yMax] - [$core yMax] == $margin} {
  pass "core margin $core_margin um on every side"
} else { fail "core margin differs from the setting of $core_margin um" }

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
  lassign $rule pattern edge layer
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_box($name) $box
  set found [edge_of $box]
  set found_layer [[$box getTechLayer] getName]
  incr checked
  if {$found ne $edge || $found_layer ne $layer} {
    incr misplaced
    fail "port $name is on the $found edge in $found_layer, the plan's is the $edge edge in $layer"
  }
}
if {!$misplaced} { pass "$checked ports on their planned edges and layers" }

# clock at the middle of the north edge, within one strap pitch
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [expr {([$pin_box(clk) xMin] + [$pin_box(clk) xMax]) / 2}]
if {abs($clock_x - $middle) <= $strap_pitch * $dbu} { pass "clk [um [expr {$clock_x - $middle}]] um from the middle" } else {
  fail "clk is [um [expr {$clock_x - $middle}]] um from the middle of the north edge"
}

# each out_ pin faces its in_ pin
set skewed 0
foreach name [array names pin_box in_*] {
  set partner [regsub {^in_} $name out_]
  if {![info exists pin_box($partner)]} { fail "$name has no partner $partner"; incr skewed; continue }
  if {[$pin_box($name) yMin] != [$pin_box($partner) yMin]} {
    incr skewed
    fail "$partner at y [um [$pin_box($partner) yMin]] does not face $name at y [um [$pin_box($name) yMin]]"
  }
}
if {!$skewed} { pass "every out_ pin faces its in_ pin" }

# routing layers
set top [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
proc note_layer {layer what} {
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top} { lappend ::high "$what [$layer getName]" }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        note_layer [$via getTopLayer] [$net getName]
      } else {
        note_layer [$box getTechLayer] [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    note_layer [$decoder getLayer] [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer] "[$bterm getName] pin"
    }
  }
}
if {![llength $high]} { pass "nothing above $target_top_layer" } else {
  fail "[llength [lsort -unique $high]] nets or pins above $target_top_layer, first [lindex $high 0]"
}

# keep-outs
set blockages [llength [$block getBlockages]]
set halos 0
foreach inst [$block getInsts] { if {[$inst getHalo] ne "NULL"} { incr halos } }
if {$blockages == [llength $keep_outs] && !$halos} { pass "$blockages keep-outs, as set" } else {
  fail "$blockages placement blockages and $halos halos, the settings give [llength $keep_outs] keep-outs"
}

# scan chains
# A chain runs from scan_in[i] through SI and QN of each flop, and through buffers and
# inverters that repair adds, to scan_out[i].
proc next_stop {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return {}
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend flops $inst } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} { lappend plain $inst }
}
if {[llength $plain]} { fail "[llength $plain] registers without scan, first [[lindex $plain 0] getName]" } else {
  pass "[llength $flops] flops, every one a scan flop"
}
set lengths {}
set on_chain 0
array set visited {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set stop [next_stop $net]
    if {![llength $stop]} break
    lassign $stop kind object
    if {$kind eq "port"} { set end $object; break }
    if {[info exists visited($object)]} { fail "chain $chain meets [$object getName] a second time"; break }
    set visited($object) 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr on_chain $length
}
set chains [llength $lengths]
set spread [expr {$chains ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$chains != $target_chains} { fail "$chains chains, the plan's is $target_chains" }
if {$on_chain != [llength $flops]} { fail "[expr {[llength $flops] - $on_chain}] scan flops on no chain" }
if {$spread > 1} { fail "chain lengths $lengths differ by $spread flops" }
if {$chains == $target_chains && $on_chain == [llength $flops] && $spread <= 1} {
  pass "$chains chains of [join $lengths {, }] flops hold every flop"
}

if {$failures} {
  puts "check_floorplan: $failures failures in [file tail $placed]"
  exit 1
}
puts "check_floorplan: [file tail $placed] meets the floorplan and scan targets"
