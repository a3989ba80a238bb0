# Byte-swap fix in metal

# Start from the base's final database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Record every cell's master and place
# No cell may be added, removed, moved or resized by the fix.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places $block]

# Read the edit list
set edits {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 4 || [lindex $line 0] ni {connect disconnect}} {
    utl::error FLW 950 "Unreadable edit: $line"
  }
  lappend edits $line
}
close $file
puts "ECO: [llength $edits] edits from $::env(ECO_EDITS)"

# Make the edits
# A disconnect names the net that the pin must be on. A connect may name a
# new net, which must start with eco_.
global_route -start_incremental
set touched {}
foreach edit $edits {
  lassign $edit kind inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 951 "No cell $inst_name." }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { utl::error FLW 951 "No pin $inst_name/$pin_name." }
  # Spare cells and tie nets are kept from repair, so the keep is lifted
  # for the edit alone
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$kind eq "disconnect"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      utl::error FLW 952 "$inst_name/$pin_name is not on $net_name."
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
  } else {
    if {[$iterm getNet] ne "NULL"} { utl::error FLW 953 "$inst_name/$pin_name is still on a net." }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} { utl::error FLW 954 "No net $net_name." }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
  }
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  if {$net_name ni $touched} { lappend touched $net_name }
}

# Check that the cells stand as they were
set after [cell_places $block]
if {$after ne $before} {
  utl::error FLW 955 "The edits changed a cell's master or place."
}

# Remove the wires of every net that the edits touched
set rewired 0
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $touched] nets touched, $rewired of them had wires"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_bswap_drc.rpt -verbose 1
global_connect

# Check that the cells stand as they were after routing
if {[cell_places $block] ne $before} {
  utl::error FLW 955 "Routing changed a cell's master or place."
}

# Time the fix on the extracted wires
# The kit has one set of extraction rules. Each corner reads the file on its
# own, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_bswap.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set new_pins [get_pins -of_objects [get_nets eco_*]]
report_checks -through $new_pins -path_delay max -group_path_count 4 -format end
report_checks -through $new_pins -path_delay min -group_path_count 4 -format end
report_checks -through $new_pins -path_delay max -fields {slew cap input_pins}

# Save the database for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
