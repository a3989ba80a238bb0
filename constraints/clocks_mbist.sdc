# Memory BIST mode clocks

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test access port clock
create_clock -name tap_tck -period 10000 [get_ports tap_tck]
set_clock_uncertainty -setup 300 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# Hold scan and test mode off, as in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the memory wrappers on the BIST bus, as during a March C- run. The
# select register stores its own value, so its inverted output is held low.
set_case_analysis 0 [get_pins {u_mbist.bist_sel$*/QN}]
