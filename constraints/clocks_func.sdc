# Functional mode clocks

# Core clock. Its period in ps is the grade's: 1111 for 900 MHz and 1000 for
# 1 GHz, from CLK_PERIOD_PS, which the sign-off configuration sets in each
# mode's vars and the flow's make variable of the same name exports. Setup
# uncertainty is 3% of the period.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "constraints: set CLK_PERIOD_PS to the core clock's period in ps"
}
set clk_period_ps $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period_ps [get_ports clk]
set_clock_uncertainty -setup [format %.1f [expr {0.03 * $clk_period_ps}]] [get_clocks clk]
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
