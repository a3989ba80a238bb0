# Asynchronous crossings and resets

# Register port and core. The request and the acknowledge each pass a
# two-flop synchroniser, and the held access and read data stand still until
# the other side has seen them, so these paths need only arrive within a
# period of the faster clock and have no hold check.
set register_bound [expr {min([get_property [get_clocks clk] period], [get_property [get_clocks cfg_clk] period])}]
set_max_delay $register_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $register_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Test access port and memory BIST. The start and the done each pass a
# two-flop synchroniser, and the fault-injection bit and the result stand
# still while they cross, so the same bound holds without a hold check.
set tap_bound [expr {min([get_property [get_clocks clk] period], [get_property [get_clocks tap_tck] period])}]
set_max_delay $tap_bound -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $tap_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# Reset inputs. Each is asynchronous to every clock. The core and
# register-port resets enter their domains through reset synchronisers, or
# through the test_mode bypass in scan, and the test reset clears the TAP's
# flops directly. Each is bounded to a core clock period, which also bounds the
# test reset's recovery to tap_tck, and none has a hold or removal check,
# because the TAP is released with TMS high and stays in Test-Logic-Reset.
set resets [get_ports {rst_n cfg_rst_n tap_trst_n}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Give each reset input an arrival on the clock of its synchroniser. Without
# one the first stages count as unconstrained, because a maximum delay alone
# starts no path from a port. The delay is zero, since the bound above
# replaces the setup check and the hold check is off.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_input_delay 0 -clock tap_tck [get_ports tap_trst_n]
