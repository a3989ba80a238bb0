# Jhansi-PPE hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set name [file join $::env(EXPORT_DIR) $::env(DESIGN_NAME)_final]

# Drop the routing obstructions, as the GDS does
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Write the layout and the netlist
# Fillers, decaps and taps have no function and stay out of the netlist.
write_def $name.def
write_verilog -remove_cells [find_physical_only_masters] $name.v
puts "Export: $name.def and $name.v"
