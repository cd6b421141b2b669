source flow/scripts/common.tcl

load_stage $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port of a flop, through its clock gate
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "[$flop getName] has no clock port"
}

# tile chains and their lengths, from the tile's own stitch
set tile_chains {}
set channel [open $tile_scan_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain ([0-9]+) ([0-9]+) } $line -> chain length]} { lappend tile_chains $chain $length }
}
close $channel
if {![llength $tile_chains]} { error "no chains in $tile_scan_report" }

# Items along the core chains: the top's clk flops, one point each, and every tile chain,
# weighed by its flops and placed at its scan_in pin. The hclk flops make the last chain.
set core_items {}
set fabric_items {}
foreach flop [scan_flops $block] {
  set item [list {*}[centre [$flop getBBox]] 1 flop $flop]
  if {[clock_port $flop] eq "hclk"} { lappend fabric_items $item } else { lappend core_items $item }
}
foreach tile [block_insts $block] {
  foreach {chain length} $tile_chains {
    set pin [$tile findITerm "scan_in\[$chain\]"]
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "[$tile getName] scan_in\[$chain\] has no shape" }
    lappend core_items [list $x $y $length tile [list $tile $chain]]
  }
}

# Items in upright bands of the given width, each band walked the other way from the last one.
proc snake {items} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# core chains of equal weight, in the order of their ports along the edge
set core_chains [expr {$scan_chains - 1}]
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend ports [list [lindex [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] 0] $chain]
}
set ports [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]

# The walk is cut where the longest chain is shortest. Tile chains cannot be cut, so a
# capacity is searched by halving and the walk filled greedily up to it.
set path [snake $core_items]
proc cut {path capacity chains} {
  set groups {}
  set group {}
  set sum 0
  set left [llength $path]
  foreach item $path {
    set weight [lindex $item 2]
    set open [expr {$chains - [llength $groups] - 1}]
    if {[llength $group] && ($sum + $weight > $capacity || $left <= $open)} {
      lappend groups $group
      set group {}
      set sum 0
    }
    lappend group $item
    incr sum $weight
    incr left -1
  }
  lappend groups $group
  return $groups
}
set low 0
set high 0
foreach item $path {
  set low [expr {max($low, [lindex $item 2])}]
  incr high [lindex $item 2]
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[llength [cut $path $middle $core_chains]] <= $core_chains} { set high $middle } else { set low [expr {$middle + 1}] }
}
set members [dict create]
foreach group [cut $path $low $core_chains] port $ports {
  dict set members $port $group
}
dict set members $core_chains [snake $fabric_items]

# connects a chain's input net to an item and returns the item's output net
proc stitch {net item} {
  global block
  lassign $item x y weight kind object
  if {$kind eq "flop"} {
    set input [$object findITerm SI]
    set output [$object findITerm QN]
    set name "[$object getName]_qn"
  } else {
    lassign $object tile chain
    set input [$tile findITerm "scan_in\[$chain\]"]
    set output [$tile findITerm "scan_out\[$chain\]"]
    set name "[$tile getName]_scan_out_$chain"
  }
  set tied [$input getNet]
  if {$tied ne "NULL"} {
    $input disconnect
    release $tied
  }
  $input connect $net
  set next [$output getNet]
  if {$next eq "NULL"} {
    set next [odb::dbNet_create $block $name]
    $output connect $next
  }
  return $next
}

# a net left with only the tie cell that held it
proc release {net} {
  if {[llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    set iterms {}
  }
  if {![llength $iterms]} { odb::dbNet_destroy $net }
}

set listing [open [report_file scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $members $chain]

  # a chain never ends on the first flop of a synchroniser
  set last [lindex $order end 4]
  if {[lindex $order end 3] eq "flop" && [regexp {sync/first} [$last getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  foreach item $order {
    set net [stitch $net $item]
    incr length [lindex $item 2]
  }
  puts $listing "chain $chain $length scan_in\[$chain\] scan_out\[$chain\]"
  foreach item $order {
    lassign $item x y weight kind object
    if {$kind eq "flop"} {
      puts $listing "  [$object getName]"
    } else {
      puts $listing "  [[lindex $object 0] getName] chain [lindex $object 1], $weight flops"
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    release $tied
  }
  if {[llength [$net getBTerms]]} {
    # a flop that already drives a port reaches scan_out through a buffer of its own
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set at [lindex $order end 4]
    $buffer setLocation {*}[centre [$at getBBox]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $net
  }
  $scan_out connect $net
  puts "chain $chain: $length flops, [llength $order] items"
}
close $listing

# every scan input on a chain
set loose 0
foreach flop [scan_flops $block] {
  if {[[$flop findITerm SI] getNet] eq "NULL"} { incr loose }
}
if {$loose} { error "$loose scan flops are on no chain" }

# each chain traced back from scan_in to scan_out, with the tile chains at their listed length
set lengths [dict create {*}$tile_chains]
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {![llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"]]} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
      } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
        incr length [dict get $lengths $index]
      } elseif {$pin eq "A" && [string match scan_out_buffer_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { error "chain $chain breaks after $length flops at [$net getName]" }
    set net $next
  }
  incr traced $length
}
puts "chains traced: $traced flops from scan_in to scan_out"

connect_supplies
save_stage 3_2_scan_stitch
