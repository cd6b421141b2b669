source flow/scripts/common.tcl
source flow/scripts/clock_gates.tcl

load_stage $build/3_4_place.odb
routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# The platform's clock estimate is 51 ohm/um. The tree routes on M4 and M5, whose extraction
# rules give 18 and 19 ohm/um, so clock wires are estimated on the layer instead.
set_wire_rc -clock -layer $clock_wire_layer

# clock gates
set gated_nets [split_clock_gates]

# The tree ends at the gates, so the builder leaves their nets alone. set_cts_config
# -skip_nets is broken in this OpenROAD (a mistyped foreach), so the nets are handed over
# directly.
foreach net $gated_nets { cts::set_skip_clock_nets $net }

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# The builder left a register or a gate now and then on a net between two levels of the tree,
# where it came out 30 ps early. Such a sink goes below the nearest buffer on that net, and on
# down to the nearest buffer at each level, until it reaches a net that drives no clock buffer.
proc clock_buffers_on {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [clock_buffers_on $net]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set leaf_net $net
    while {[llength [set buffers [clock_buffers_on $leaf_net]]]} {
      set leaf_net [[[nearest $buffers $x $y] findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $leaf_net
    incr moved
  }
}
puts "registers and gates moved from inner tree nets to a leaf: $moved"
estimate_parasitics -placement

# port registers at their target
# The tree builder delays the ungated branch, which holds the port registers, to meet the
# gated ones, and overshoots. The port budgets count from the mean arrival, so late port
# registers leave the input paths too little hold margin for their 100 ps of setup budget.
# The balancing buffers at the root are taken out one at a time while that brings the port
# registers' mean arrival at the slow corner nearer their target, a little ahead of the mean
# of all registers.
proc port_register_offset {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk scan_en} || [string match scan_in* [$bterm getName]]} continue
    set front [list [$bterm getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend clocks [string map {\\ {}} [$inst getName]]/CLK
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[get_full_name $pin] in $clocks} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {$sum / $count - [dict get $means slow]}]
}

set ::clock_tree_built 1
set root_delays {}
set net [[$block findBTerm clk] getNet]
while {1} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set found [$iterm getInst] }
  }
  if {$found eq ""} break
  lappend root_delays [$found getName]
  set net [[$found findITerm Y] getNet]
}
set port_register_target [expr {-$port_register_lead * 1e-12}]
set offset [port_register_offset]
puts [format "port registers %+.1f ps from the mean arrival" [expr {$offset * 1e12}]]
foreach buffer [lreverse $root_delays] {
  set input [::clock_arrival::at_vertex [lindex [[get_pins $buffer/A] vertices] 0] rise]
  set output [::clock_arrival::at_vertex [lindex [[get_pins $buffer/Y] vertices] 0] rise]
  set delay [expr {[dict get $output clk slow] - [dict get $input clk slow]}]
  if {$offset - $port_register_target < $delay / 2} break
  remove_buffers $buffer
  estimate_parasitics -placement
  set offset [port_register_offset]
  puts [format "%s taken out (%.1f ps): port registers %+.1f ps from the mean" $buffer [expr {$delay * 1e12}] [expr {$offset * 1e12}]]
}

# The gated registers sit one gate delay below the tree's ends, so the register tree can come
# out ahead of them. A delay buffer goes in front of its root, of whichever size brings the
# port registers nearest their target, while one does.
set root [[[$block findNet clk_regs] getFirstOutput] getInst]
set dbu [$block getDbUnitsPerMicron]
lassign [$root getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set count 0
while {1} {
  set best ""
  set best_distance [expr {abs($offset - $port_register_target)}]
  foreach master $clock_delay_buffers {
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [$root getName]/A] \
      -location $location -buffer_name delaybuf_regs_$count]
    if {$buffer eq ""} { error "no delay buffer in front of [$root getName]" }
    estimate_parasitics -placement
    set distance [expr {abs([port_register_offset] - $port_register_target)}]
    remove_buffers $buffer
    if {$distance < $best_distance} {
      set best $master
      set best_distance $distance
    }
  }
  estimate_parasitics -placement
  if {$best eq ""} break
  set buffer [insert_buffer -buffer_cell $best -load_pins [get_pins [$root getName]/A] \
    -location $location -buffer_name delaybuf_regs_$count]
  estimate_parasitics -placement
  set offset [port_register_offset]
  puts [format "%s (%s) put in: port registers %+.1f ps from the mean" [get_full_name $buffer] $best \
    [expr {$offset * 1e12}]]
  set root [sta::sta_to_db_inst $buffer]
  incr count
}
detailed_placement

# Port budgets count from the mean clock arrival once the tree exists, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage 4_1_cts
