# Jhansi-PPE timing ECO on the routed database

# Start from the power recovery's result
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_recovered.odb 6_0_recovered.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the layout in one mode
# The constraints of a mode replace those of the last one, clocks, cases and
# port budgets alike, and count the budgets from the built tree.
proc use_mode {files} {
  set ::clock_tree_built 1
  foreach file $files {
    source $file
  }
  set_propagated_clock [all_clocks]
}

# Record each net's pins and each cell's master and place
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Extract the routed wires for both corners
# The kit has one set of extraction rules. Each corner reads the file on its
# own, since a single read leaves the fast corner's hold a few ps off.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "ECO: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $name \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_corners eco_round_$round

  # Measure hold in scan shift
  use_mode $::env(SHIFT_SDC_FILES)
  set shift_hold [sta::worst_slack -min]
  use_mode $::env(BACKEND_SDC_FILE)
  puts [format "ECO: round %d, hold in scan shift %.1f ps" $round $shift_hold]

  # Stop once hold and the electrical limits are clean
  # Setup is repaired along with them. A round run for a hold margin alone
  # added 680 buffers and gained nothing.
  if {[sta::worst_slack -min] >= 0 && $shift_hold >= 0 && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    puts "ECO: round $round finds hold and the limits clean"
    break
  }

  # Take out the filler cells and open an incremental route
  remove_fillers
  set before [net_pins $block]
  global_route -start_incremental

  # Repair hold in scan shift
  # The flow's earlier steps time the functional mode alone, and the chain
  # inputs reach their first flops with little to spare in shift.
  use_mode $::env(SHIFT_SDC_FILES)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
  use_mode $::env(BACKEND_SDC_FILE)

  # Repair slew, capacitance, setup and hold on the extracted wires
  repair_design
  repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
  detailed_placement

  # Remove the wires of every net whose pins changed or moved
  set after [net_pins $block]
  set changed 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "ECO: round $round rewires $changed nets"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

  # Fill the rows again and tie the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Save the database for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
