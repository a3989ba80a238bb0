# Jhansi-PPE constraints of one mode

set mode $::env(VIEWS_MODE)
puts "Views: constraints of mode $mode"

# Read the slow corner's libraries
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

# Read the mode's constraints with the tree built
# The port budgets then resolve to a reference register at the mean clock
# arrival, which the written file names, so it needs no helper script.
set ::clock_tree_built 1
foreach file $::env(VIEWS_MODE_SDC) {
  puts "Views: reading $file"
  source $file
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the resolved constraints
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)
puts "Views: $::env(VIEWS_SDC_OUT)"
