# On-chip variation

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, because their views are typical only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Lengthen their setup and hold times by the same share
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories
