# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# samples in
set_input_delay {*}$core -max 350 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# fields out
set_output_delay {*}$core -max 400 [get_ports fld_*]
set_output_delay {*}$core -min 0 [get_ports fld_*]

# pass-through bus
set_input_delay {*}$core -max 500 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 500 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# ahb-lite, hresetn included
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, the last one on hclk
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 500 [get_ports "scan_in\[$last\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$fabric -max 500 [get_ports "scan_out\[$last\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$last\]"]

# scan_en is timed at the core clock, although it changes only between shift and capture.
# Its tree to the tiles gets 300 ps, because each tile's own budget counts from 500 ps.
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# rst_n is asserted asynchronously and released through its two-flop synchroniser, so only
# its travel to the synchroniser is bounded, to one core cycle, and its hold check is dropped.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing goes through a handshake whose data is held
# until a two-flop synchroniser has passed the request, so each crossing path is bounded to
# one core cycle, whatever the clock phases, and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
