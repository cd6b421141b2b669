source flow/scripts/common.tcl

load_stage $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# The rst_n synchroniser keeps its asynchronous flops off the chains, and it must be the
# only place where they occur.
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master] || [string match SDF* $master]} continue
  if {[regexp {^(ASYNC_DFF|DFFASR)} $master]} {
    if {![string match u_reset_sync/* [$inst getName]]} {
      error "[$inst getName]: $master has an asynchronous reset outside the rst_n synchroniser"
    }
    lappend kept [$inst getName]
  }
}
if {[llength $kept] != 2} { error "the rst_n synchroniser has [llength $kept] asynchronous flops, not 2: $kept" }

# Each flop is rebuilt as its twin under the same name, with an inverter on QN for a Q.
set swapped 0
set rebuilt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master] || [string match SDF* $master] || [regexp {^(ASYNC_DFF|DFFASR)} $master]} continue
  set twin [scan_twin $master]
  if {![llength $twin]} { error "[$inst getName]: $master has no scan twin" }
  lassign $twin twin_master invert

  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin_master] ${name}_scan]
  foreach pin {D CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  if {$invert} {
    set q [[$inst findITerm Q] getNet]
    set qn [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block [$db findMaster [scan_inverter $twin_master]] ${name}_q]
    [$inverter findITerm A] connect $qn
    if {$q ne "NULL"} { [$inverter findITerm Y] connect $q }
    incr rebuilt
  } else {
    set qn [[$inst findITerm QN] getNet]
    if {$qn ne "NULL"} { [$scan findITerm QN] connect $qn }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set area [cell_area $block]
puts "scan flops: $swapped swapped, $rebuilt of them with an inverter for Q, [llength $kept] kept: $kept"
puts [format "cell area %.1f um2, %.1f%% of the core less the tiles" $area \
  [expr {100 * $area / ([core_area $block] - [macro_area $block])}]]

save_stage 2_2_scan_swap
