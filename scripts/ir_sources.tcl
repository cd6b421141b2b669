# usage: DATABASE=build/fre_top/6_final.odb CONFIG=signoff/fre_top.toml openroad -exit scripts/ir_sources.tcl
# Rewrites the sources of the [power] block at the end of CONFIG, and nothing else in it.

set database $::env(DATABASE)
set config $::env(CONFIG)

# bump plan, in um
set layer M9
set bump_pitch 50.0
set pad_side 16.0
set point_step 2.0

foreach file [list $database $config] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set upright [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]

# Straps are held as {across low high}: the centre across the strap and its ends along it.
proc straps_of {net_name} {
  global block layer dbu upright
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$upright} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      } else {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
      }
    }
  }
  return [lsort -real -index 0 -unique $straps]
}

set straps [dict create]
foreach net {VDD VSS} {
  dict set straps $net [straps_of $net]
  if {[llength [dict get $straps $net]] < 2} {
    puts "FAIL  $net has [llength [dict get $straps $net]] straps on $layer in [file tail $database]"
    exit 1
  }
}

# pad columns
# Each rail's pads stand in columns 50 um apart, VSS half a pitch off VDD, so that the two rails
# alternate across the die. The VDD columns are centred on a VDD strap, and of all such sets
# within the straps' span the one whose middle lies nearest the die's is taken. A VSS column
# stands 25 um either side of each VDD column and is kept where a VSS strap lies under its pad.
# With straps 25 um apart this puts each pad on every second strap of its rail.
set die_middle [expr {$upright ? ([$die xMin] + [$die xMax]) / 2 / $dbu : ([$die yMin] + [$die yMax]) / 2 / $dbu}]
proc centres {net} {
  set values {}
  foreach strap [dict get $::straps $net] { lappend values [lindex $strap 0] }
  return $values
}
# centres of the net's straps under a pad centred at across
proc under_pad {net across} {
  set picked {}
  foreach centre [centres $net] {
    if {abs($centre - $across) <= $::pad_side / 2 + 1e-6} { lappend picked $centre }
  }
  return $picked
}

set vdd [centres VDD]
set strap_pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
if {$strap_pitch > $bump_pitch / 2 + 0.5} {
  puts [format "FAIL  VDD straps on %s are %.2f um apart, more than the %.1f um that puts a strap under every pad" \
    $layer $strap_pitch [expr {$bump_pitch / 2}]]
  exit 1
}
set best Inf
foreach anchor $vdd {
  set first [expr {$anchor - floor(($anchor - [lindex $vdd 0]) / $bump_pitch + 1e-9) * $bump_pitch}]
  set candidates {}
  for {set across $first} {$across <= [lindex $vdd end] + 1e-6} {set across [expr {$across + $bump_pitch}]} {
    lappend candidates $across
  }
  set off [expr {abs(([lindex $candidates 0] + [lindex $candidates end]) / 2 - $die_middle)}]
  if {$off < $best - 1e-6} {
    set best $off
    set columns(VDD) $candidates
  }
}
set columns(VSS) {}
foreach across $columns(VDD) {
  foreach side {-1 1} {
    set candidate [format %.3f [expr {$across + $side * $bump_pitch / 2}]]
    if {[llength [under_pad VSS $candidate]] && [lsearch -exact $columns(VSS) $candidate] < 0} {
      lappend columns(VSS) $candidate
    }
  }
}
set columns(VSS) [lsort -real $columns(VSS)]
foreach net {VDD VSS} {
  foreach across $columns($net) {
    if {![llength [under_pad $net $across]]} {
      puts [format "FAIL  no %s strap on %s under the pad column at %.2f um" $net $layer $across]
      exit 1
    }
  }
}

# pad rows
# Rows step half a bump pitch and alternate between the rails, centred on the straps' common
# length, with every pad inside it.
set low -Inf
set high Inf
foreach net {VDD VSS} {
  foreach strap [dict get $straps $net] {
    set low [expr {max($low, [lindex $strap 1])}]
    set high [expr {min($high, [lindex $strap 2])}]
  }
}
set row_step [expr {$bump_pitch / 2}]
set row_count [expr {int(floor(($high - $low - $pad_side) / $row_step)) + 1}]
if {$row_count < 2} {
  puts [format "FAIL  straps of %.1f um hold no two rows of %.0f um pads" [expr {$high - $low}] $pad_side]
  exit 1
}
set row_middle [expr {($low + $high) / 2}]
set rows(VDD) {}
set rows(VSS) {}
for {set row 0} {$row < $row_count} {incr row} {
  set along [expr {$row_middle + ($row - ($row_count - 1) / 2.0) * $row_step}]
  lappend rows([expr {$row % 2 ? "VSS" : "VDD"}]) $along
}

# feed points along the strap under each pad
set points [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set pads 0
  foreach column $columns($net) {
    foreach along $rows($net) {
      incr pads
      set steps [expr {int(round($pad_side / $point_step))}]
      foreach across [under_pad $net $column] {
        for {set step 0} {$step <= $steps} {incr step} {
          set position [expr {$along - $pad_side / 2 + $step * $point_step}]
          set point [expr {$upright ? [list $across $position] : [list $position $across]}]
          dict lappend points $net [format {["%s", %.3f, %.3f]} $layer {*}$point]
        }
      }
    }
  }
  set pad_count($net) $pads
  puts [format "%s: %d pads in %d columns and %d rows, %d feed points" $net $pads [llength $columns($net)] \
    [llength $rows($net)] [llength [dict get $points $net]]]
}

# the block, last in the configuration
set channel [open $config]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set marker "# generated by scripts/ir_sources.tcl"
set start [lsearch -glob $lines "$marker*"]
if {$start >= 0} {
  set lines [lrange $lines 0 [expr {$start - 1}]]
}

# Hand-written keys of [power], such as the workload's window, stay in a [power] table written
# last above the block, and the sources then join that table. TOML allows one [power] header.
set headers [lsearch -all -inline -regexp $lines {^\[}]
set own_header [expr {[lindex $headers end] ne {[power]}}]
if {$own_header && [lsearch -exact $lines {[power]}] >= 0} {
  puts "FAIL  $config has a \[power\] table that is not its last, so the sources cannot join it"
  exit 1
}
while {[llength $lines] && [lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

lappend lines "" "$marker from [file tail $database] of [$block getName]; do not edit by hand"
lappend lines [format "# Bumps %.0f um apart on each rail with %.0f um pads on the %s straps, VSS rows a half pitch off VDD." \
  $bump_pitch $pad_side $layer]
lappend lines [format "# VDD %d pads and VSS %d pads, with a feed point every %.0f um along each of its straps under each pad." \
  $pad_count(VDD) $pad_count(VSS) $point_step]
if {$own_header} {
  lappend lines {[power]}
}
foreach net {VDD VSS} {
  lappend lines "sources.$net = \["
  foreach point [dict get $points $net] { lappend lines "  $point," }
  lappend lines "\]"
}
set channel [open $config w]
puts $channel [join $lines \n]
close $channel
puts "ir_sources: wrote the \[power\] block of $config"
