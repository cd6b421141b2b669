source flow/scripts/common.tcl

load_stage $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of the given height, each band walked the other way from the last one,
# top down or bottom up.
proc snake {entries downward} {
  global band
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$downward ? -$y / $band : $y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

set flops {}
foreach inst [scan_flops $block] {
  lappend flops [list {*}[centre $inst] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

# chains in the order of their ports along the edge, so that chain k takes the k-th stripe
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend ports [list [lindex [centre [lindex [$bterm getBPins] 0]] 0] $chain]
}
set ports [lsort -integer -index 0 $ports]

file mkdir $build/reports
set listing [open [report_file scan_chains.txt] w]
set stripe 0
foreach port $ports {
  set chain [lindex $port 1]

  # equal stripes by count, down the west half and back up the east half
  set first [expr {$stripe * $count / $scan_chains}]
  set last [expr {($stripe + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
  incr stripe

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  puts $listing "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach entry $order {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_qn"]
      $qn connect $net
    }
    puts $listing "  [$flop getName]"
  }

  # the chain's end takes scan_out from the tie cell that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[llength [$tied getITerms]] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      # The tie net may also hold other inputs low. It loses the port's name then, or the
      # written netlist would join it to the port.
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      } else {
        $tied rename "scan_tie_$chain"
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    # a flop that already drives a port reaches scan_out through a buffer of its own
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[lrange [centre [lindex $order end 2]] 0 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $net
  }
  $scan_out connect $net
  puts "chain $chain: [llength $order] flops"
}
close $listing

connect_supplies
save_stage 3_2_scan_stitch
