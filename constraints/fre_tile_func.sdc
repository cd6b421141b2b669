# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets give the tile 100 ps from an input pin to the first register's D and
# 150 ps from a register's clock to an output pin. Uncertainty (30 ps) and the capture
# flop's setup (40 ps allowed) are charged to the wire between tiles, which keeps
# 1000 - 100 - 150 - 30 - 40 = 680 ps, so the delays outside are 830 and 820 ps.

# No tile output changes sooner than 38 ps after the tile's mean clock arrival at the fast
# corner (a minimum output delay of -30 ps and 8 ps of hold uncertainty), and every other
# input comes from a top register or the scan enable tree no sooner. With the tile clock pins
# at most 18 ps apart there, an input changes no sooner than 20 ps after the mean
# (specification, Boundary hold budget).
set input_hold 20
set output_hold -30

# estimates in, rst_n and configuration from the top
set inputs [get_ports {rst_n in_* cfg_*}]
set_input_delay {*}$outside -max 830 $inputs
set_input_delay {*}$outside -min $input_hold $inputs

# estimates out
set outputs [get_ports out_*]
set_output_delay {*}$outside -max 820 $outputs
set_output_delay {*}$outside -min $output_hold $outputs

# scan chains
# A scan input is taken only while scan_en is high, and the top drives it from the next
# tile's scan_out, whose last register leaves it within 150 ps, so it gets half a cycle like
# scan_en. With the data ports' 100 ps its path to a first flop on a late gated branch had
# no room left for the hold buffers that the same path needs.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min $input_hold [get_ports scan_in*]
set_output_delay {*}$outside -max 820 [get_ports scan_out*]
set_output_delay {*}$outside -min $output_hold [get_ports scan_out*]

# scan_en is held low in functional operation and settles over several shift cycles, so it
# gets half a cycle from the top's scan distribution instead of the data ports' 100 ps
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min $input_hold [get_ports scan_en]
