# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every scan flop and clock gate takes its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hold budget of the boundary, as in the functional mode
set input_hold 20
set output_hold -30

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min $input_hold [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min $output_hold [get_ports scan_out*]

# functional ports at the shift budget
set inputs [get_ports {rst_n in_* cfg_*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min $input_hold $inputs
set outputs [get_ports out_*]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min $output_hold $outputs
