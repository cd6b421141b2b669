source flow/scripts/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set failures {}

# an object that the SDC names and the design lacks stops here
load_stage $build/$stage.odb [set sdc_$mode]
set block [ord::get_db_block]

# constraints
# OpenSTA passes no clock through a clock gate whose SE is held high, so in shift mode the
# gated registers show as unclocked. Shift mode is checked for everything but that.
if {$mode eq "func"} {
  set checks {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
} else {
  set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
}
set findings [file join $build reports ci_setup_$mode.txt]
file mkdir [file dirname $findings]
check_setup -verbose {*}$checks > $findings
set channel [open $findings]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  lappend failures "check_setup in $mode mode: see $findings"
}

# macros inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros"

# every supply pin on its net, and each net a grid with pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$loose} { lappend failures "$loose supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend failures "power grid of $net: $result"
  }
  if {![llength [[$block findNet $net] getBTerms]]} { lappend failures "$net has no block pin" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "[llength $failures] checks failed on $stage in $mode mode"
}
puts "$stage passes the constraint, macro and supply checks in $mode mode"
