# Floorplan start

# Bar the cells that repair may not choose
# The stock floorplan step repairs timing before it reads DONT_USE_CELLS, and
# its Vt swap then took most low-Vt cells to regular Vt.
set_dont_use $::env(DONT_USE_CELLS)
puts "Floorplan: repair keeps off $::env(DONT_USE_CELLS)"

# Size the die
source $::env(FLOW_DIR)/outline.tcl
