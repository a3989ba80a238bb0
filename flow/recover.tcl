# Jhansi-PPE power recovery on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Extract the routed wires for both corners
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "Recovery: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $name \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract_corners recover_before

# Size down, swap to regular Vt and unbuffer cells on paths with slack
# The margin holds the slow corner's setup slack on the extracted wires, which
# read 7 to 16 ps worse than sign-off's. Hold is left to the ECO stage.
# Regular-Vt cells switch with less internal energy than low-Vt ones, so
# they are allowed here, but for the XOR and XNOR cells, whose fast-corner
# views lack some timing groups. The repair takes itself back when a few
# ends finish under its margin, as the threshold swaps often leave them, so
# each try of the list runs until one is kept, the later ones with fewer
# kinds of moves.
set_dont_use $::env(RECOVER_DONT_USE)
remove_fillers
set masters [cell_masters $block]
set before [net_pins $block]
global_route -start_incremental
set kept {}
foreach try $::env(RECOVER_TRIES) {
  lassign $try margin moves
  set options [list -recover_power 100 -setup_margin $margin]
  if {$moves ne "all"} {
    lappend options -sequence $moves
  }
  repair_timing {*}$options
  set changes 0
  dict for {name master} [cell_masters $block] {
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
      incr changes
    }
  }
  if {$changes > 0} {
    puts [format "Recovery: %s moves kept at a margin of %s ps, setup %.1f ps" $moves $margin [sta::worst_slack -max]]
    set kept [list $margin $moves]
    break
  }
  puts "Recovery: $moves moves taken back at a margin of $margin ps"
}
# Swap to regular Vt by slack where the repair kept no threshold swaps
# On some netlists every try with threshold swaps is taken back. The cells
# with the most setup slack at the slow corner then go to regular Vt in
# steps, and a step that takes the worst slack under the margin is undone
# and tried again in halves. Clock cells, kept cells and the barred masters
# stay.
lassign $kept kept_margin kept_moves
if {$kept_moves ne "all" && [lsearch $kept_moves vt_swap] < 0} {
  set margin [expr {$kept_margin eq "" ? [lindex $::env(RECOVER_TRIES) 0 0] : $kept_margin}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavor]} continue
    set regular [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$regular eq "NULL"} continue
    set barred 0
    foreach pattern $::env(RECOVER_DONT_USE) {
      if {[string match $pattern [$regular getName]]} { set barred 1 }
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set barred 1 }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    if {$barred || $slack > 1e8} continue
    lappend candidates [list $slack $inst $master $regular]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "Recovery: [llength $candidates] cells could go to regular Vt"
  set swapped 0
  set step 4096
  set index 0
  while {$index < [llength $candidates] && $step >= 64} {
    set batch [lrange $candidates $index [expr {$index + $step - 1}]]
    foreach entry $batch {
      lassign $entry slack inst master regular
      $inst swapMaster $regular
    }
    if {[sta::worst_slack -max] < $margin} {
      foreach entry $batch {
        lassign $entry slack inst master regular
        $inst swapMaster $master
      }
      set step [expr {$step / 2}]
      continue
    }
    incr swapped [llength $batch]
    incr index $step
  }
  puts [format "Recovery: %d cells swapped to regular Vt by slack, setup %.1f ps" $swapped [sta::worst_slack -max]]
}
detailed_placement

# Count the changed cells
set now [cell_masters $block]
set resized 0
set removed 0
dict for {name master} $masters {
  if {![dict exists $now $name]} {
    incr removed
  } elseif {[dict get $now $name] ne $master} {
    incr resized
  }
}
puts "Recovery: $resized cells resized, $removed removed, [expr {[dict size $now] - [dict size $masters] + $removed}] added"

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
puts "Recovery: rewires $changed nets"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_recover_drc.rpt -verbose 1

# Fill the rows again and tie the cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_corners recover_after

orfs_write_db $::env(RESULTS_DIR)/6_0_recovered.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_recovered.sdc
