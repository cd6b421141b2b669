# usage: LEVEL=fre_top BUILD_DIR=build/fre_top REPORT=build/hold_census/fre_top.rpt openroad -exit scripts/hold_census.tcl
# DATABASE (default: 6_final.odb in BUILD_DIR) names another stage.

set level $::env(LEVEL)
set report $::env(REPORT)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD_DIR)/6_final.odb"}]

if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}

# The census walks the netlist alone and reads no Liberty, since the platform file of a copied
# build names the tile's views where that build was made.
read_db $database
set block [ord::get_db_block]

# cell roles
proc plain {name} { return [string map {\\ {}} $name] }
proc is_register {master} { return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master] }
proc is_repeater {master} { return [regexp {^(BUF|INV|HB)} $master] }
proc is_tie {master} { return [regexp {^TIE} $master] }

proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {$::level eq "fre_top"} {
    return [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  }
  regsub -all {\[[0-9]+\]} [regsub {\$.*$} $name {}] {[k]} name
  set parts [split $name .]
  if {[llength $parts] > 1} { return [regsub {\.u_gate$} [join [lrange $parts 0 end-1] .] {}] }
  switch -glob -- $name {
    input_* { return "input registers" }
    out_* { return "output registers" }
    default { return [regsub {\[k\]$} $name {}] }
  }
}

proc pin_group {name} {
  regsub {\[.*$} [plain $name] {} name
  if {$name in {rst_n hresetn scan_en scan_in scan_out}} { return $name }
  if {[regexp {^h[a-z]+$} $name]} { return "h*" }
  if {[regexp {^pt_} $name]} { return "pt_*" }
  return [regsub {_.*$} $name {_*}]
}

# clock domain of a register, from its clock pin back to a port
proc domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[info exists ::domains([$net getName])]} { return $::domains([$net getName]) }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} { return [set ::domains([$net getName]) [$bterm getName]] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Ends and starts are lists of {kind object pin}. Kind is register, tile, port or tie; a
# register end keeps its data pin, a tile end or start its pin.
proc ends_of {buffer} {
  set ends {}
  set seen [dict create]
  set front [list [[$buffer findITerm Y] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName] [$bterm getName]] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend ends [list tile $inst $pin]
        } elseif {[is_register [$master getName]]} {
          if {$pin ne "CLK"} { lappend ends [list register $inst $pin] }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $ends
}

proc starts_of {buffer} {
  set starts {}
  set seen [dict create]
  set front [list [[$buffer findITerm A] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] { lappend starts [list port [$bterm getName] [$bterm getName]] }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend starts [list tile $inst [[$iterm getMTerm] getName]]
        } elseif {[is_register [$master getName]]} {
          lappend starts [list register $inst [[$iterm getMTerm] getName]]
        } elseif {[is_tie [$master getName]]} {
          lappend starts [list tie $inst {}]
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $starts
}

proc is_reset_source {start} {
  lassign $start kind object pin
  switch $kind {
    port { return [expr {[pin_group $object] in {rst_n hresetn}}] }
    register { return [regexp {rst_n|reset} [plain [$object getName]]] }
    default { return 0 }
  }
}

# class of a buffer's paths, the first rule that applies
proc class_of {starts ends} {
  set start_groups {}
  set end_groups {}
  set end_pins {}
  set start_units {}
  set end_units {}
  set start_domains {}
  set end_domains {}
  foreach start $starts {
    lassign $start kind object pin
    switch $kind {
      port { lappend start_groups "port [pin_group $object]" }
      tile { lappend start_groups "tile [pin_group $pin]" }
      register {
        lappend start_units [unit_of $object]
        lappend start_domains [domain $object]
      }
    }
  }
  foreach end $ends {
    lassign $end kind object pin
    switch $kind {
      port { lappend end_groups "port [pin_group $object]" }
      tile { lappend end_groups "tile [pin_group $pin]" }
      register {
        lappend end_pins $pin
        if {$pin in {SI SE}} continue
        lappend end_units [unit_of $object]
        lappend end_domains [domain $object]
      }
    }
  }

  if {"SI" in $end_pins || [lsearch -regexp [concat $start_groups $end_groups] {scan_(in|out)}] >= 0} {
    return "scan chain"
  }
  if {"SE" in $end_pins || [lsearch -regexp [concat $start_groups $end_groups] {scan_en}] >= 0} {
    return "scan enable"
  }
  if {"" in [concat $start_domains $end_domains]} { return "" }
  if {[llength [lsort -unique [concat $start_domains $end_domains]]] > 1} {
    return "clock-domain crossing"
  }
  set reset_starts 0
  foreach start $starts { incr reset_starts [is_reset_source $start] }
  if {($reset_starts && $reset_starts == [llength $starts]) || "tile rst_n" in $end_groups} {
    return "reset"
  }
  if {[lsearch -glob [concat $start_groups $end_groups] {port pt_*}] >= 0
      || [lsearch -glob [concat $start_units $end_units] u_passthrough_*] >= 0} {
    return "pass-through bus"
  }
  set tile_start [lsearch -inline -glob $start_groups {tile *}]
  set tile_end [lsearch -inline -glob $end_groups {tile *}]
  set port_start [lsearch -inline -glob $start_groups {port *}]
  set port_end [lsearch -inline -glob $end_groups {port *}]
  if {$tile_start ne "" && $tile_end ne ""} { return "tile to tile" }
  if {$tile_start ne "" && [llength $end_units]} { return "tile output to register" }
  if {$tile_end ne "" && [llength $start_units]} { return "register to [string map {tile {tile input}} $tile_end]" }
  if {$tile_end ne "" && $port_start ne ""} { return "input $port_start to tile" }
  if {$port_start ne "" && [llength $end_units]} { return "input $port_start to register" }
  if {$port_end ne "" && [llength $start_units]} { return "register to output $port_end" }
  if {[llength $start_units] && [llength $end_units]} {
    if {[llength [lsort -unique [concat $start_units $end_units]]] == 1} { return "register to register in unit" }
    return "register to register across units"
  }
  return ""
}

# A buffer in front of both data and scan inputs is counted on the scan chain; the header
# gives how many.
proc feeds_data_and_scan {ends} {
  set shift 0
  set function 0
  foreach end $ends {
    lassign $end kind object pin
    if {$pin eq "SI" || [string match scan_* [pin_group $pin]]} { set shift 1 } elseif {$pin ne "SE"} { set function 1 }
  }
  return [expr {$shift && $function}]
}

proc pin_name {end} {
  lassign $end kind object pin
  if {$kind eq "port"} { return "port $pin" }
  return "[plain [$object getName]]/$pin"
}

proc unit_of_ends {ends} {
  set units {}
  foreach end $ends {
    lassign $end kind object pin
    switch $kind {
      register { lappend units [unit_of $object] }
      tile { lappend units "tile boundary" }
      port { lappend units "output ports" }
    }
  }
  set units [lsort -unique $units]
  return [expr {[llength $units] > 1 ? "several units" : [lindex $units 0]}]
}

# hold buffers
# Repair names each buffer hold<n> at the top of the netlist. Some registers carry hold in
# their RTL names (u_monitor/result_hold), so the name is matched whole.
set failures {}
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![is_repeater [[$inst getMaster] getName]]} {
    lappend failures "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  lappend buffers $inst
}
if {![llength $buffers]} { lappend failures "no hold buffers in [file tail $database]" }

# census
set rows {}
set shared_buffers 0
foreach buffer $buffers {
  set ends [ends_of $buffer]
  set starts [starts_of $buffer]
  set class [class_of $starts $ends]
  set unit [unit_of_ends $ends]
  if {$class eq "" || $unit eq ""} {
    lappend failures "[$buffer getName] not classified: [llength $starts] starts, [llength $ends] ends"
    continue
  }
  incr shared_buffers [feeds_data_and_scan $ends]
  dict incr by_unit $unit
  dict incr by_class $class
  dict incr by_both [list $unit $class]
  lappend rows [format "%-10s %-28s %-36s %s -> %s" [$buffer getName] $unit $class \
    [pin_name [lindex $starts 0]] [pin_name [lindex $ends 0]]]
}

# tables
proc by_count {counts} { return [lsort -stride 2 -index 1 -integer -decreasing $counts] }
set lines {}
lappend lines "hold census of $level, [file tail $database]: [llength $buffers] hold buffers,\
  $shared_buffers of them in front of both data and scan inputs"
lappend lines "" "by unit (of the endpoints)"
if {[info exists by_unit]} {
  dict for {unit count} [by_count $by_unit] { lappend lines [format "  %-40s %5d" $unit $count] }
}
lappend lines "" "by path class"
set numbers {}
if {[info exists by_class]} {
  dict for {class count} [by_count $by_class] {
    dict set numbers $class [expr {[dict size $numbers] + 1}]
    lappend lines [format "  %2d %-40s %5d" [dict get $numbers $class] $class $count]
  }
  lappend lines "" "unit by path class (columns as numbered above)"
  set header [format "  %-40s" unit]
  dict for {class number} $numbers { append header [format " %5d" $number] }
  lappend lines $header
  dict for {unit total} [by_count $by_unit] {
    set line [format "  %-40s" $unit]
    dict for {class number} $numbers {
      set count [expr {[dict exists $by_both [list $unit $class]] ? [dict get $by_both [list $unit $class]] : 0}]
      append line [format " %5s" [expr {$count ? $count : "."}]]
    }
    lappend lines $line
  }
}
lappend lines "" "buffers (first start and first end)" {*}[lmap row $rows { string cat "  " $row }]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 [expr {[llength $lines] - [llength $rows] - 1}]] \n]
puts "hold_census: $level, [llength $buffers] hold buffers, report $report"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL  $failure" }
  if {[llength $failures] > 20} { puts "FAIL  and [expr {[llength $failures] - 20}] more" }
  exit 1
}
