# CLOCKS
create_clock -name clk -period 7.2338 [get_ports clk]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2171 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
