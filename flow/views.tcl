# Jhansi-PPE timing view

set corner $::env(VIEWS_CORNER)
puts "Views: timing model at $corner"

# Read the libraries of the corner
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}

# Read the routed block and its extracted wires
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Time the block with its built tree
# The constraints count port budgets from the registers' mean clock arrival,
# which they find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_MODEL)
puts "Views: $::env(VIEWS_MODEL)"
