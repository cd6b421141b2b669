set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $build/platform.tcl
source flow/$level/settings.tcl
set_thread_count $::env(NUM_CORES)

proc load_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach file $::env(WC_NLDM_LIB_FILES) { read_liberty -corner slow $file }
  foreach file $::env(BC_NLDM_LIB_FILES) { read_liberty -corner fast $file }
}

proc load_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

# An object that an SDC names and the design lacks is an error here, not a warning.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "STA-[format %04d $id] $message (in the SDC)"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} { error "reading $sdc: $result" }
}

proc load_stage {odb {sdc ""}} {
  global sdc_func
  load_libraries
  read_db $odb
  if {$sdc eq ""} { set sdc $sdc_func }
  read_constraints $sdc
  source $::env(SET_RC_TCL)
  set_dont_use $::flow_dont_use
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc routing_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

proc report_file {name} {
  file mkdir $::build/reports
  return $::build/reports/$name
}

# cells barred from repair: the platform's list without the scan flops, which stay sizable
set flow_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

# scan twin of a flop master, and whether its Q must be rebuilt from QN
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_.*)$} $master -> edge drive suffix]} {
    return [list SDF$edge$drive$suffix 0]
  }
  if {[regexp {^DFF([HL])Q(x[0-9]+)(_.*)$} $master -> edge drive suffix]} {
    return [list SDF$edge$drive$suffix 1]
  }
  return {}
}

# rebuilds Q from a twin's QN
proc scan_inverter {twin} {
  regexp {(_ASAP7_.*)$} $twin -> suffix
  return INVx2$suffix
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
}

proc macro_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# hardened blocks of a level
proc block_insts {block} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend insts $inst }
  }
  return $insts
}

# detailed route of an ECO
# The incremental route can stop on DRT-1231, a pin without an access point inside the
# router's window, on a net far from any change. That error is recognised by its number,
# which stays fixed while the wording can change. The route then runs once more with every
# signal wire taken up and the global routes kept as guides.
proc eco_detailed_route {drc_report} {
  global route_iterations
  set route [list detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1]
  if {![catch $route message]} { return }
  if {![string match {*DRT-1231*} $message]} { error $message }
  puts "eco route: stopped on DRT-1231, routed again from the guides with every signal wire taken up"
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr nets
  }
  puts "eco route: $nets nets taken up"
  {*}$route
}
