# timing views, in ps
# The clock slew at clk and hclk that the sign-off constraints' BUFx4 driver gives on the routed
# top, the larger edge (top-r18), and the input slews that the setup and hold tables are indexed by, up to the
# slew limit.
set view_clocks {clk hclk}
set view_clock_slew {clk {slow 16 typical 11 fast 8} hclk {slow 49 typical 32 fast 23}}
set view_input_slews {5 20 40 80 160 320}

# clock uncertainty of the functional constraints, which the checks take back out
set view_uncertainty {clk {max 30 min 8} hclk {max 75 min 8}}

# rst_n is bounded by a maximum delay from the pin and has no hold check, so its stock arc stands
set view_unchecked_inputs {rst_n}
