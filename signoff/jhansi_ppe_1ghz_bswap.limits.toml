# Jhansi-PPE core with the byte-swap ECO in metal, 1 GHz grade: the specification's limits
# The same limits as the 1 GHz grade, on the ECO's database

kind = "block"
kit = "asap7"

# Twice the planned 51,000 cells
cells = 102000

[limits]
# 3% per rail at 1.25 times full-load power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every macro active in the drop analysis; the views carry no power data.
# The specification's 3 mW and 2 mW hold at 900 MHz; the same energy per
# access at 1 GHz gives 3.33 mW and 2.22 mW.
[power]
macro_mw = { fakeram_256x128 = 3.33, fakeram_256x64 = 3.33, fakeregfile_64x64 = 2.22, fakeregfile_128x64 = 2.22 }

# Core clock, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock during scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Register-port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Register-port clock during scan shift
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Test access port clock
[[timing.clock]]
name = "tap_tck"
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Packet input, west edge
[[timing.port]]
name = ["pkt_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Egress, east edge
[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Map interface, north edge
[[timing.port]]
name = ["map_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Register port, south edge, on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan and test access, south edge, each on its own clock
[[timing.port]]
name = ["scan_*", "test_mode", "tap_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Peak issue, one full bundle a cycle
[[goal]]
figure = "bench_instructions_per_ns"
min = 3.0

# The 900 MHz block's outline, fixed at its RTL freeze: die 154.22 x 154.71 um
[[goal]]
figure = "die_area_um2"
min = 23850
max = 23870
