source flow/scripts/common.tcl
source flow/scripts/vt_swap.tcl

# leakage recovery on the routed level
# The routed database is timed on the extraction written by the session before, since a
# session that extracts drops the router's patches.
# The top starts from its trimmed tree (RECOVERY_INPUT) with the ECO's extraction
# (RECOVERY_SPEF), and keeps the setup margin that the Makefile gives it
# (RECOVERY_SETUP_MARGIN) in place of the level's settings.
set ::clock_tree_built 1
set recovery_input [expr {[info exists ::env(RECOVERY_INPUT)] ? $::env(RECOVERY_INPUT) : "5_2_route"}]
set recovery_spef [expr {[info exists ::env(RECOVERY_SPEF)] ? $::env(RECOVERY_SPEF) : "5_3_extract"}]
if {[info exists ::env(RECOVERY_SETUP_MARGIN)]} { set vt_setup_margin $::env(RECOVERY_SETUP_MARGIN) }
load_stage $build/$recovery_input.odb
routing_layers
read_spef -corner slow $build/$recovery_spef.spef
read_spef -corner fast $build/$recovery_spef.spef

# The reference register for the port budgets is chosen again on the extracted parasitics.
read_constraints $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]

# worst slack in ps, from the paths themselves
# After replace_cell the incremental worst slack of the search read -658 ps at the top where
# no path failed, so it is not used here.
proc worst {kind} {
  set slack 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# slack in ps, the worst of the paths through the outputs
proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set value [get_property $pin slack_max]
    if {$value eq "INF" || $value eq ""} continue
    set slack [expr {min($slack, $value)}]
  }
  return $slack
}

set setup_before [worst max]
set hold_before [worst min]
puts [format "vt recovery: before, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

# candidates
# Registers, clock gates and every cell of the clock network keep their flavour, because the
# tree was balanced with them and a slower clock buffer moves hold at every register it
# drives. The network is known by its nets, and by pins with no data path through them, since
# the top's trunk and spine buffers drive nets that the tree builder did not mark.
# A hardened block's inputs are timed here through its timing model, which read the paths
# into a tile up to 37 ps better than flat timing did once both levels were recovered
# (top-r13: scan_en to a tile's clock gate at -27 ps flat). The cells that drive a block's
# inputs keep their flavour, and flat timing judges those paths.
set block_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend block_inputs [get_pins [$iterm getName]]
    }
  }
}
set feeding [dict create]
if {[llength $block_inputs]} {
  foreach cell [get_fanin -to $block_inputs -flat -only_cells -trace_arcs timing] {
    dict set feeding [get_full_name $cell] 1
  }
}

set candidates {}
set kept(clock) 0
set kept(block) 0
set kept(register) 0
set kept(untimed) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  if {![regexp {_(L|SL)$} [$master getName]]} continue
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    incr kept(register)
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} {
    incr kept(clock)
    continue
  }
  if {[dict exists $feeding [$inst getName]]} {
    incr kept(block)
    continue
  }
  set slack [output_slack $inst]
  if {$slack >= 1e30} {
    incr kept(untimed)
    continue
  }
  lappend candidates [list $slack $inst]
}
puts "vt recovery: [llength $candidates] LVT and SLVT cells to try; kept $kept(clock) on clock nets,\
  $kept(register) registers and clock gates, $kept(block) driving a block's inputs, $kept(untimed) with\
  no timed path through them"

# RVT where the slack through the cell stays above the margin
# Candidates are taken from the most slack down, and every swap is timed before the next.
set swapped {}
set made_rvt [dict create]
set refused 0
foreach pair [lsort -real -decreasing -index 0 $candidates] {
  lassign $pair slack inst
  if {$slack < $vt_setup_margin} {
    incr refused
    continue
  }
  set rvt [flavour $inst R]
  if {$rvt eq "NULL"} {
    incr refused
    continue
  }
  set original [$inst getMaster]
  swap $inst $rvt
  if {[output_slack $inst] < $vt_setup_margin} {
    swap $inst $original
    incr refused
    continue
  }
  lappend swapped [list $inst $original]
  dict set made_rvt [$inst getName] 1
}
puts "vt recovery: [llength $swapped] cells made RVT, $refused left as they were"

# reopened paths
# A swap can also slow a path that does not pass through the swapped cell, by the load that
# its inputs put on a net of that path. Cells made RVT on a failing path, or loading one of
# its nets, become LVT.
set target [expr {min($setup_before, $vt_setup_margin)}]
set lvt 0
for {set round 1} {$round <= 20 && [worst max] < $target} {incr round} {
  set suspects [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach cell [get_cells -quiet -of_objects $pin] { dict set suspects [get_full_name $cell] 1 }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          foreach cell [get_cells -quiet -of_objects $load] { dict set suspects [get_full_name $cell] 1 }
        }
      }
    }
  }
  set changed 0
  foreach name [dict keys $suspects] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $made_rvt $name]} continue
    if {![regexp {_R$} [[$inst getMaster] getName]]} continue
    set lvt_master [flavour $inst L]
    if {$lvt_master eq "NULL"} continue
    swap $inst $lvt_master
    incr lvt
    incr changed
  }
  puts [format "vt recovery: repair round %d, %d cells made LVT, setup %.2f ps" $round $changed [worst max]]
  if {!$changed} break
}

# pins over their slew limit
# A pin can be over its limit on the routed wires before any swap: a scan input on the QN net
# of an SDFHx1 that also drives a four-fold inverter read 324 ps against 320 (top-r13). The
# driver of each such pin becomes LVT, a register too, since its footprint and pins stay.
set slew_count [sta::max_slew_violation_count]
if {$slew_count} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  if {![dict size $drivers]} { error "vt recovery: $slew_count slew violations, none read from the report" }
  dict for {name inst} $drivers {
    if {![regexp {_R$} [[$inst getMaster] getName]]} continue
    set lvt_master [flavour $inst L]
    if {$lvt_master eq "NULL"} continue
    swap $inst $lvt_master
    puts "vt recovery: [$inst getName] made LVT for a pin over its slew limit"
  }
  puts "vt recovery: [sta::max_slew_violation_count] pins over their slew limit, $slew_count before"
}

set setup_after [worst max]
set hold_after [worst min]
puts [format "vt recovery: after, setup %.2f ps, hold %.2f ps, %d cells RVT, %d of them LVT again" \
  $setup_after $hold_after [llength $swapped] $lvt]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {$setup_after < $target - 0.5 || $hold_after < min($hold_before, 0) - 0.5} {
  error [format "vt recovery: setup %.2f ps against %.2f, hold %.2f ps against %.2f" \
    $setup_after $target $hold_after [expr {min($hold_before, 0)}]]
}

save_stage 5_5_vt_recovery
