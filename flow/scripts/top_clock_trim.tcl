source flow/scripts/common.tcl
source flow/scripts/vt_swap.tcl

# clock trim of the routed top, after the ECO
# The tree stage balances the branches on wires estimated from placement. Routed, the west
# half of the spine read 10 to 17 ps later at FF than that estimate and the east half within
# 1 ps (top-c4), so the tiles and registers on the east spine points end up early. Here each
# branch below the spine is timed on the routed top's extraction, and an early one is slowed
# by making one of its delay buffers, or a group's root, LVT from SLVT, one move at a time
# while a move brings it nearer its target. A swap keeps every cell and wire where it is. It
# slows a cell more at SS than at FF, the more so from LVT to RVT, while a wire's error is
# the same at both, so a group's moves stop at LVT. A tile's delay buffers may go on to RVT,
# since the tiles' boundary budget is counted at FF only and the paths between tiles keep
# hundreds of ps of setup slack at SS (top-r18 left u_tile_3 7.5 ps under its target with
# every delay buffer LVT). A tile's driver keeps its flavour, so that its clock pin keeps the
# slew that the tile's views were written for.
# The tiles are brought up to the latest tile at FF, where their boundary budget is counted,
# and a group of top registers more than trim_group_window before the registers' mean at FF
# up to that window. The bus's groups, which the tree clocks ahead on purpose, and the group
# of the port budgets' reference register are left alone.

# in ps: a branch stops within trim_tolerance of its target; a move leaves at least
# trim_hold_floor of hold slack at either corner on the paths into its branch and
# trim_setup_floor of setup slack at SS on the paths out of it, and raises the registers'
# mean by at most trim_mean_shift
set trim_tolerance 3.0
set trim_group_window 12.0
set trim_hold_floor 8.0
set trim_setup_floor 15.0
set trim_mean_shift 2.0
# paths searched for a branch's room, and pins of a group timed for each trial
set trim_paths 3000
set trim_sample 64

set ::clock_tree_built 1
load_stage $build/5_4_eco.odb
routing_layers
read_spef -corner slow $build/5_4_eco.spef
read_spef -corner fast $build/5_4_eco.spef
# The reference register for the port budgets is chosen again on the extracted parasitics,
# as the later stages and sign-off choose it.
read_constraints $sdc_func

set block [ord::get_db_block]
set report [open [report_file 5_4_clock_trim.rpt] w]
proc note {text} {
  puts $text
  puts $::report $text
}

# the tile's own insertion delay at each corner, from its final report
set channel [open $tile_report]
set text [read $channel]
close $channel
foreach corner {slow fast} {
  if {![regexp "clock tree at $corner, mean arrival (\[0-9.\]+) ps" $text -> insertion($corner)]} {
    error "no insertion delay at $corner in $tile_report"
  }
}

# delay buffers in front of a tile driver or group root, up to the spine
proc pads_of {inst} {
  set cells {}
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^clk_(pad|fine)_} [$inst getName]]} break
    lappend cells $inst
  }
  return $cells
}

# register clock pins and clock gates below a group root
proc below {root} {
  set registers {}
  set gates {}
  set front [list [[$root findITerm Y] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gates $inst
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[is_flop $master]} {
          lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$inst findITerm Y] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return [list $registers $gates]
}

# reference register of the port budgets
set reference {}
foreach name [array names ::clock_arrival::chosen] {
  lappend reference [get_full_name [get_cells -of_objects $::clock_arrival::chosen($name)]]
}

# branches: each tile's clock pin and each group of top registers
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(u_tile_\d+)$} $name -> tile]} {
    set pin [get_pins $tile/$clock_port_name]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells $tile] -filter "direction==input"] {
      if {$input ne $pin} { lappend inputs $input }
    }
    dict set branches $tile cells [pads_of $inst]
    dict set branches $tile pins [list $pin]
    dict set branches $tile sample [list $pin]
    dict set branches $tile members [list $tile]
    dict set branches $tile into $inputs
    dict set branches $tile out_of [list $pin]
    dict set branches $tile offset slow $insertion(slow)
    dict set branches $tile offset fast $insertion(fast)
  } elseif {[regexp {^clk_group_(\S+)$} $name -> group]} {
    lassign [below $inst] registers gates
    if {![llength $registers]} continue
    set members [lsort [concat [lmap pin $registers { get_full_name [get_cells -of_objects $pin] }] \
      [lmap gate $gates { $gate getName }]]]
    set held [expr {[string match *_bus_* $group] ? "bus" : ""}]
    foreach cell $reference { if {$cell in $members} { set held reference } }
    set registers [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $registers]
    set step [expr {max(1, [llength $registers] / $trim_sample)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} { lappend sample [lindex $registers $index] }
    dict set branches $group cells [concat [list $inst] [pads_of $inst]]
    dict set branches $group pins $registers
    dict set branches $group sample $sample
    dict set branches $group members $members
    dict set branches $group into [get_cells $members]
    dict set branches $group out_of [get_cells -of_objects $registers]
    dict set branches $group offset slow 0.0
    dict set branches $group offset fast 0.0
    dict set branches $group held $held
  }
}
if {[dict size $branches] < 13} { error "only [dict size $branches] clock branches found" }

# A branch's arrival at a corner: the mean of its pins' midpoints between early and late
# arrival, as the port budgets count them, plus the tile's insertion delay for a tile pin.
# The moves are chosen on an even sample of a group's registers, and reported on all.
proc arrival {branch corner {which sample}} {
  global branches
  sta::worst_slack_cmd max
  set sum 0.0
  set pins [dict get $branches $branch $which]
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
  }
  return [expr {$sum / [llength $pins] + [dict get $branches $branch offset $corner]}]
}

proc registers_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [list [sta::time_sta_ui [dict get $means slow]] [sta::time_sta_ui [dict get $means fast]]]
}

# owner of a path's start or end: the branch whose member it is, or ""
proc owner_of {pin} {
  global owners
  if {[$pin is_top_level_port]} { return "" }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr {[dict exists $owners $cell] ? [dict get $owners $cell] : ""}]
}
set owners {}
dict for {branch data} $branches {
  foreach member [dict get $data members] { dict set owners $member $branch }
}

# hold room: the least hold slack at either corner of the paths into a branch from elsewhere;
# setup room: the least setup slack at SS of the paths out of it to elsewhere. The exit check
# below covers whatever the search leaves out.
proc room {branch} {
  global branches trim_paths
  set hold 1e30
  foreach path [find_timing_paths -to [dict get $branches $branch into] -path_delay min \
                  -group_path_count $trim_paths -endpoint_path_count 3 -sort_by_slack] {
    if {[owner_of [get_property $path startpoint]] eq $branch} continue
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  set setup 1e30
  foreach path [find_timing_paths -from [dict get $branches $branch out_of] -path_delay max \
                  -group_path_count $trim_paths -endpoint_path_count 3 -sort_by_slack] {
    if {[owner_of [get_property $path endpoint]] eq $branch} continue
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  return [list $hold $setup]
}

# worst slack in ps from the paths themselves, and the branches at the ends of paths below a
# floor (after replace_cell the search's incremental worst slack is not trusted, as in the
# leakage recovery)
proc worst {kind} {
  set slack 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc failing {kind floor} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -slack_max [expr {$floor - 0.01}] -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set branch [owner_of $pin]
      if {$branch ne "" && $branch ni $found} { lappend found $branch }
    }
  }
  return $found
}

proc slower {inst branch} {
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master]} { return [flavour $inst L] }
  if {[string match u_tile_* $branch] && [string match *_L $master]} { return [flavour $inst R] }
  return NULL
}

set before {}
dict for {branch data} $branches {
  foreach corner {slow fast} {
    dict set before $branch $corner [arrival $branch $corner]
    dict set before $branch all_$corner [arrival $branch $corner pins]
  }
  lassign [room $branch] hold setup
  dict set before $branch hold $hold
  dict set before $branch setup $setup
}
lassign [registers_mean] mean_slow mean_fast
set setup_before [worst max]
set hold_before [worst min]

# targets at FF
set tiles [lsearch -all -inline [dict keys $branches] u_tile_*]
set tile_target [tcl::mathfunc::max {*}[lmap branch $tiles { dict get $before $branch fast }]]
set group_target [expr {$mean_fast - $trim_group_window}]
note [format "clock trim: %d branches, tiles up to %.1f ps at FF, groups up to %.1f ps (registers' mean %.1f ps)" \
  [dict size $branches] $tile_target $group_target $mean_fast]
note [format "clock trim: before, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

set moved {}
set swaps {}
dict for {branch data} $branches {
  if {[dict exists $data held] && [dict get $data held] ne ""} continue
  set target [expr {[string match u_tile_* $branch] ? $tile_target : $group_target}]
  set start_slow [dict get $before $branch slow]
  set start_fast [dict get $before $branch fast]
  set hold_room [expr {[dict get $before $branch hold] - $trim_hold_floor}]
  set setup_room [expr {[dict get $before $branch setup] - $trim_setup_floor}]
  set now_fast $start_fast
  while {$target - $now_fast > $trim_tolerance} {
    set best ""
    foreach inst [dict get $data cells] {
      set master [slower $inst $branch]
      if {$master eq "NULL"} continue
      set original [$inst getMaster]
      swap $inst $master
      set new_fast [arrival $branch fast]
      set new_slow [arrival $branch slow]
      set mean_ok 1
      if {![string match u_tile_* $branch]} {
        lassign [registers_mean] trial_slow trial_fast
        set mean_ok [expr {$trial_slow - $mean_slow <= $trim_mean_shift && $trial_fast - $mean_fast <= $trim_mean_shift}]
      }
      swap $inst $original
      set shift [expr {max($new_fast - $start_fast, $new_slow - $start_slow)}]
      if {!$mean_ok || $shift > $hold_room || $new_slow - $start_slow > $setup_room} continue
      set distance [expr {abs($target - $new_fast)}]
      if {$distance < $target - $now_fast - 0.5 && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $inst $master $new_fast]
      }
    }
    if {$best eq ""} break
    lassign $best distance inst master now_fast
    dict lappend swaps $branch [list $inst [$inst getMaster]]
    swap $inst $master
    dict lappend moved $branch [$inst getName]
  }
}

# exit check
# A branch at either end of a path that now falls below its floor, or more than 0.5 ps below
# the worst slack before the trim where that was lower, gets its swaps undone, until no such
# path is left. The swaps change the spine's loads a little, which moves paths elsewhere by
# hundredths of a ps.
set hold_floor [expr {min($hold_before - 0.5, $trim_hold_floor)}]
set setup_floor [expr {min($setup_before - 0.5, $trim_setup_floor)}]
set undone {}
while {1} {
  set culprits {}
  foreach branch [concat [failing min $hold_floor] [failing max $setup_floor]] {
    if {[dict exists $swaps $branch] && $branch ni $culprits} { lappend culprits $branch }
  }
  if {![llength $culprits]} break
  foreach branch $culprits {
    foreach pair [lreverse [dict get $swaps $branch]] { swap {*}$pair }
    dict unset swaps $branch
    dict unset moved $branch
    lappend undone $branch
  }
}
set setup_after [worst max]
set hold_after [worst min]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
  error [format "clock trim: setup %.2f and hold %.2f ps after undoing every move that touched a failing path" \
    $setup_after $hold_after]
}
lassign [registers_mean] after_slow after_fast

note [format "%-16s %8s %8s %8s %8s %8s %8s  %s" branch "SS" "SS" "FF" "FF" "hold" "setup" swapped]
note [format "%-16s %8s %8s %8s %8s %8s %8s" "" before after before after room room]
dict for {branch data} $branches {
  set label [expr {[dict exists $moved $branch] ? [join [dict get $moved $branch] ", "] : "-"}]
  if {[dict exists $data held] && [dict get $data held] ne ""} { set label "held ([dict get $data held])" }
  if {$branch in $undone} { set label "undone" }
  note [format "%-16s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $branch [dict get $before $branch all_slow] \
    [arrival $branch slow pins] [dict get $before $branch all_fast] [arrival $branch fast pins] \
    [dict get $before $branch hold] [dict get $before $branch setup] $label]
}
set count 0
dict for {branch labels} $moved { incr count [llength $labels] }
note [format "clock trim: %d cells made slower, %d branches undone; registers' mean %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  $count [llength $undone] $mean_slow $after_slow $mean_fast $after_fast]
note [format "clock trim: after, setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
close $report

save_stage 5_4_clock_trim
