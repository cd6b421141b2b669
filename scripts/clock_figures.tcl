# usage: LEVEL=fre_top CORNER=slow DATABASE=build/fre_top/6_final.odb SPEF=build/fre_top/6_final.spef
#        PLATFORM=build/fre_top/platform.tcl [VIEWS=...] REPORT=... openroad -exit scripts/clock_figures.tcl
# With SPEF empty, as for a database from the clock tree stage, wires are estimated from placement.

set level $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)
set spef $::env(SPEF)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : {}}]

# registers on port paths may lie this far from their clock's mean arrival
set port_skew_limit 30.0

# clock pins of tiles next to each other in the chain may lie this far apart at FF
set tile_pair_limit 18.0

foreach file [list $::env(DATABASE) $::env(PLATFORM) {*}$views {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}

# one corner a session
source $::env(PLATFORM)
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file $::env($libraries) { if {![string match *fre_tile* $file]} { read_liberty $file } }
foreach file $views { read_liberty $file }
read_db $::env(DATABASE)
source flow/$level/settings.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(SET_RC_TCL)
if {$spef eq ""} {
  if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
  estimate_parasitics -placement
} else {
  sta::redirect_string_begin
  read_spef $spef
  set spef_log [sta::redirect_string_end]
  set spef_warnings [llength [regexp -all -inline -line {^(Warning|\[WARNING).*$} $spef_log]]
}

set block [ord::get_db_block]
set failures {}
proc fail {message} { lappend ::failures $message; puts "FAIL  $message" }

if {$spef ne "" && $spef_warnings} { fail "$spef_warnings warnings while reading [file tail $spef]" }

set tree 0
foreach inst [$block getInsts] { if {[string match clkbuf* [$inst getName]]} { incr tree } }
if {!$tree} { fail "no clock buffers in [file tail $::env(DATABASE)]" }

# arrival of the active edge at a clock pin, early, late and their midpoint, in ps
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc active_edge {master} {
  return [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
}

# driver pins from the clock port to a pin, root first
proc clock_path {pin} {
  set path {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} break
    set path [linsert $path 0 [get_full_name $driver]]
    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[llength $input] != 1} break
    set net [get_nets -of_objects $input]
  }
  return $path
}

proc summary {values} {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# registers of each clock, hardened blocks aside
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
array set register_clock {}
foreach clock $clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set times [arrival $pin [active_edge [[$inst getMaster] getName]]]
    set register_clock([$inst getName]) $clock
    dict lappend early $clock [lindex $times 0]
    dict lappend late $clock [lindex $times 1]
    dict lappend middle $clock [lindex $times 2]
    set register_time([$inst getName]) [lindex $times 2]
  }
}

# registers on port paths
# A port's cone is followed through combinational cells up to the first register. scan_en
# is left out because its cone holds every register, and so are the clock ports.
set skip {scan_en}
foreach clock $clocks { foreach source [get_property [get_clocks $clock] sources] { lappend skip [get_full_name $source] } }

proc is_register {master} { return [regexp {^(DFF|SDF|ASYNC_DFF)} $master] }

# Forward from an input the cone runs through cell inputs to outputs, and back from an
# output through cell outputs to inputs.
proc cone_registers {net forward} {
  set found {}
  set frontier [list $net]
  array set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[is_register [$master getName]]} { lappend found [$inst getName]; continue }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend frontier [$other getNet]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lappend port_registers {*}[cone_registers $net [expr {[$bterm getIoType] eq "INPUT"}]]
}
set port_registers [lsort -unique $port_registers]

set channel [open $report w]
puts $channel "clock figures of $level, [file tail $::env(DATABASE)], $corner corner, [expr {$spef eq "" ? "wires estimated from placement" : "parasitics [file tail $spef]"}]"
puts $channel "$tree clock buffers"

# insertion delay at the level's own registers
puts $channel "\nclock    registers  earliest     latest       mean      (ps)"
foreach clock $clocks {
  if {![dict exists $middle $clock]} { fail "clock $clock reaches no register"; continue }
  set count [llength [dict get $middle $clock]]
  set first [tcl::mathfunc::min {*}[dict get $early $clock]]
  set last [tcl::mathfunc::max {*}[dict get $late $clock]]
  set mean [lindex [summary [dict get $middle $clock]] 2]
  dict set means $clock $mean
  puts $channel [format "%-8s %9d %9.1f %10.1f %10.1f" $clock $count $first $last $mean]
  if {$last <= 0} { fail "clock $clock arrives at 0 ps, the tree is not propagated" }
}

# insertion delay at each tile's clock pin
set tiles {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend tiles $inst } }
if {[llength $tiles]} {
  puts $channel "\ntile       clock pin  early       late   (ps)"
  set tile_times {}
  foreach name [lsort -dictionary [lmap tile $tiles { $tile getName }]] {
    set times [arrival [get_pins $name/clk] rise]
    lappend tile_times [lindex $times 1]
    puts $channel [format "%-10s %-9s %6.1f %10.1f" $name clk [lindex $times 0] [lindex $times 1]]
  }
  lassign [summary $tile_times] first last mean
  puts $channel [format "tiles, latest arrival: min %.1f, max %.1f, mean %.1f, spread %.1f ps" $first $last $mean [expr {$last - $first}]]

  # tiles next to each other in the chain
  # A tile's inputs may change 20 ps after its mean, because the tile before it in the chain
  # holds its outputs to 38 ps and the two clock pins lie at most 18 ps apart at FF, the later
  # pin late against the earlier one early, less the common path's share of the derates.
  puts $channel "\ntiles in the chain   apart  (ps, late pin against early, common path credited)"
  set worst_pair 0.0
  for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
    set pins [list [get_pins u_tile_$index/clk] [get_pins u_tile_[expr {$index + 1}]/clk]]
    set paths [lmap pin $pins { clock_path $pin }]
    set common ""
    foreach first_pin [lindex $paths 0] second_pin [lindex $paths 1] {
      if {$first_pin eq "" || $first_pin ne $second_pin} break
      set common $first_pin
    }
    set credit 0.0
    if {$common ne ""} {
      lassign [arrival [get_pins $common] rise] common_early common_late
      set credit [expr {$common_late - $common_early}]
    }
    lassign [arrival [lindex $pins 0] rise] first_early first_late
    lassign [arrival [lindex $pins 1] rise] second_early second_late
    set apart [expr {max($second_late - $first_early, $first_late - $second_early) - $credit}]
    set worst_pair [expr {max($worst_pair, $apart)}]
    puts $channel [format "u_tile_%-2d u_tile_%-2d %8.1f" $index [expr {$index + 1}] $apart]
  }
  puts $channel [format "tiles in the chain, worst pair %.1f ps apart" $worst_pair]
  if {$corner eq "fast" && $worst_pair > $tile_pair_limit} {
    fail [format "clock pins of tiles next to each other in the chain lie up to %.1f ps apart at FF, more than %.0f ps" \
      $worst_pair $tile_pair_limit]
  }
}

# port-register skew
puts $channel "\nclock    port registers  min        max     spread  from the mean  (ps)"
set port_figures {}
foreach clock $clocks {
  set times {}
  foreach name $port_registers {
    if {[info exists register_clock($name)] && $register_clock($name) eq $clock} { lappend times $register_time($name) }
  }
  if {![llength $times] || ![dict exists $means $clock]} continue
  lassign [summary $times] first last
  set mean [dict get $means $clock]
  set deviation [expr {max($last - $mean, $mean - $first)}]
  puts $channel [format "%-8s %14d %9.1f %9.1f %9.1f %12.1f" $clock [llength $times] $first $last [expr {$last - $first}] $deviation]
  lappend port_figures [format "%s %d registers, spread %.1f ps, %.1f ps from the mean" $clock [llength $times] [expr {$last - $first}] $deviation]
  if {$deviation > $port_skew_limit} {
    fail [format "registers on %s port paths lie up to %.1f ps from the mean, more than %.0f ps" $clock $deviation $port_skew_limit]
  }
}
if {![llength $port_figures]} { fail "no register on a port path" }
close $channel

report_clock_latency >> $report
puts "clock_figures: $level at $corner, [join $port_figures {; }]"
if {[llength $failures]} {
  puts "clock_figures: [llength $failures] failures, see $report"
  exit 1
}
puts "clock_figures: see $report"
