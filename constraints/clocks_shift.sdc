# Scan shift mode clocks

# Core clock, slowed to the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock, slowed to the shift rate
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test access port clock
create_clock -name tap_tck -period 10000 [get_ports tap_tck]
set_clock_uncertainty -setup 300 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# Hold scan and test mode on, so that every chain shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
