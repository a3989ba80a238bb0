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
# Swap thresholds by slack where the repair kept no try with every move
# The try with every move saved the most power, and the repair takes it back
# whenever its worst slack lands under the margin. Where the kept try is
# another one, the cells with the most setup slack at the slow corner go one
# threshold up in steps: super-low to low Vt first, whose cells switch with
# the most internal energy, then low to regular Vt. A step that takes the
# worst slack under the margin, a path through a swapped cell under the swap
# margin, or adds a slew or capacitance violation, is undone and its halves
# tried in turn, down to single cells. Clock cells, kept cells and the barred
# masters stay.
# The worst setup slack of the paths through a cell
proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

proc vt_candidates {block from to swap_margin} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_${to}]
    if {$other eq "NULL"} continue
    set barred 0
    foreach pattern $::env(RECOVER_DONT_USE) {
      if {[string match $pattern [$other getName]]} { set barred 1 }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set barred 1 }
    }
    set slack [cell_slack $inst]
    if {$barred || $slack > 1e8 || $slack < $swap_margin} continue
    lappend candidates [list $slack $inst $master $other]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# A step fits when the worst slack stays at the kept try's margin, no slew
# or capacitance violation is added, and every path through a swapped cell
# keeps the swap margin
proc swap_fits {batch limits} {
  lassign $limits margin swap_margin slews caps
  if {[sta::worst_slack -max] < $margin || [sta::max_slew_violation_count] > $slews
      || [sta::max_capacitance_violation_count] > $caps} {
    return 0
  }
  foreach entry $batch {
    if {[cell_slack [lindex $entry 1]] < $swap_margin} {
      return 0
    }
  }
  return 1
}

# Swap a batch, and where it does not fit, each half of it in turn, down to
# single cells
proc swap_batch {batch limits} {
  foreach entry $batch {
    lassign $entry slack inst master other
    $inst swapMaster $other
  }
  if {[swap_fits $batch $limits]} {
    return [llength $batch]
  }
  foreach entry $batch {
    lassign $entry slack inst master other
    $inst swapMaster $master
  }
  if {[llength $batch] == 1} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  set swapped [swap_batch [lrange $batch 0 [expr {$half - 1}]] $limits]
  incr swapped [swap_batch [lrange $batch $half end] $limits]
  return $swapped
}

proc swap_by_slack {candidates margin swap_margin} {
  set limits [list $margin $swap_margin [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set swapped 0
  # The candidates go by falling slack, so the phase ends at the first
  # 1,024 of them that take no swap at all
  for {set index 0} {$index < [llength $candidates]} {incr index 1024} {
    set taken [swap_batch [lrange $candidates $index [expr {$index + 1023}]] $limits]
    if {$taken == 0} break
    incr swapped $taken
  }
  return $swapped
}

lassign $kept kept_margin kept_moves
if {$kept_moves ne "all"} {
  set margin [expr {$kept_margin eq "" ? [lindex $::env(RECOVER_TRIES) 0 0] : $kept_margin}]
  set swap_margin [expr {max($margin, $::env(RECOVER_SWAP_MARGIN))}]
  foreach {from to} {SL L L R} {
    set candidates [vt_candidates $block $from $to $swap_margin]
    puts "Recovery: [llength $candidates] cells with $swap_margin ps of slack could go from $from to $to Vt"
    set swapped [swap_by_slack $candidates $margin $swap_margin]
    puts [format "Recovery: %d cells swapped from %s to %s Vt by slack, setup %.1f ps" $swapped $from $to \
      [sta::worst_slack -max]]
  }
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
