# Jhansi-PPE timing after the clock tree

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl

# Keep the spare flops from repair
# The tree builder stops on a flop that is kept from changes, so the spare
# flops are kept only once the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
  }
}

# Set the clock root to the published arrival
# Neighbours balance their trees to the block's published mean clock arrival,
# and each new tree lands up to 20 ps apart from it, differently at each
# corner. Two changes at the root move every clk sink behind the core gate
# alike. Buffers between the clk port and everything it drives, placed at the
# port, take the wire to the root gates off the port's driver, which saves
# more at the slow corner than at the fast one, and each further buffer adds
# its own delay. A stronger super-low-Vt core gate saves four to six times as much
# at the slow corner as at the fast one. Every pair of CLOCK_ROOT_GATES and
# CLOCK_ROOT_PADS is tried on the built tree with placement
# wires and no derates, and the one whose mean register arrival at the slow
# and fast corners, with the flow's known offset from the extracted layout,
# lies nearest the targets is kept.
# The flow sources this file inside a procedure, so the pad's procedures
# share their objects through the global namespace.
set ::pad_block [ord::get_db_block]
set ::pad_port [$::pad_block findBTerm clk]
set ::pad_core [$::pad_block getCoreArea]

proc insert_root_pad {cells} {
  set block $::pad_block
  set clock_port $::pad_port
  set core $::pad_core
  set net [$clock_port getNet]
  set box [$clock_port getBBox]
  set index 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 932 "No cell $cell for the clock root pad." }
    set name clock_root_pad_$index
    set pad [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {[string match clock_root_pad_* [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $inner
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $inner
    $inner setSigType CLOCK
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {[$core yMin] + $index * [$master getHeight]}]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $inner
    incr index
  }
}

proc remove_root_pad {} {
  set block $::pad_block
  set clock_port $::pad_port
  set net [$clock_port getNet]
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clock_root_pad_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {![llength $pads]} return
  set last [$block findNet [lindex $pads end]_net]
  foreach iterm [$last getITerms] {
    if {[string match clock_root_pad_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $net
  }
  foreach name $pads {
    set inner [$block findNet ${name}_net]
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $inner
  }
}

proc clock_means {} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

set_propagated_clock [all_clocks]
unset_timing_derate
set core_gate [$::pad_block findInst u_core_gate.u_cell]
if {$core_gate eq "NULL"} { utl::error FLW 933 "No core gate u_core_gate.u_cell." }
set best {}
set best_miss 1e9
set choices {}
foreach gate $::env(CLOCK_ROOT_GATES) {
  foreach pad $::env(CLOCK_ROOT_PADS) {
    lappend choices [list $gate $pad]
  }
}
foreach choice $choices {
  lassign $choice gate pad
  $core_gate swapMaster [[ord::get_db] findMaster $gate]
  insert_root_pad $pad
  estimate_parasitics -placement
  lassign [clock_means] slow fast
  remove_root_pad
  set slow [expr {$slow + $::env(CLOCK_ARRIVAL_OFFSET_SLOW)}]
  set fast [expr {$fast + $::env(CLOCK_ARRIVAL_OFFSET_FAST)}]
  set miss [expr {max(abs($slow - $::env(CLOCK_ARRIVAL_TARGET_SLOW)), abs($fast - $::env(CLOCK_ARRIVAL_TARGET_FAST)))}]
  puts [format "Clock: core gate %s, root pad {%s}: mean arrival %.1f ps slow, %.1f ps fast, %.1f ps off the targets" \
    $gate $pad $slow $fast $miss]
  if {$miss < $best_miss} {
    set best $choice
    set best_miss $miss
  }
}
lassign $best gate pad
$core_gate swapMaster [[ord::get_db] findMaster $gate]
insert_root_pad $pad
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clock_root_pad_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement
puts [format "Clock: core gate %s and root pad {%s} kept, %.1f ps off the targets" $gate $pad $best_miss]

# Route every clock net with double spacing
assign_ndr -ndr clock_spacing -all_clocks

# Time the ports against the built tree
# The constraints count port budgets from the registers' mean clock arrival,
# which they find only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion delay and skew at each corner
set report $::env(CLOCK_TIMING_REPORT)
file mkdir [file dirname $report]
close [open $report w]
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner >> $report
  report_clock_skew -clock clk -corner $corner >> $report
}
puts "Clock: insertion delay and skew in $report"

# Hold the tree to its targets
# Register and macro clock pins count alike, by their latest arrival.
set sinks [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set arrivals [lsort -real [lmap pin $sinks { get_property $pin arrival_max_rise }]]
set insertion [lindex $arrivals end]
set skew [expr {$insertion - [lindex $arrivals 0]}]
puts [format "Clock: %d sinks, insertion delay %.1f ps (target %s), skew %.1f ps (target %s)" \
  [llength $arrivals] $insertion $::env(CLOCK_INSERTION_TARGET) $skew $::env(CLOCK_SKEW_TARGET)]
if {$insertion > $::env(CLOCK_INSERTION_TARGET) || $skew > $::env(CLOCK_SKEW_TARGET)} {
  utl::warn FLW 931 "The clock tree misses its insertion delay or skew target."
}

# Buffer the ports that meet logic directly
# Sign-off wants a buffer at each port that switches, and the scan stitch and
# the placement's repair left a few ports on plain logic. The buffers are kept
# out of later repairs.
proc is_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]
    && [$master findMTerm CLK] eq "NULL" && ![$master isBlock]}
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {[is_logic $iterm]} { set logic 1 }
  }
  if {!$logic} continue
  # Move the cells to a net of their own and keep the port on its net, whose
  # name the netlist gives to the port
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  puts "Ports: buffered [$bterm getName]"
}

# Repair setup, then hold
# Repaired in one call, hold also took buffers at ends that met its margin.
repair_timing_helper -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)
repair_timing_helper -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Legalize the repair
detailed_placement
check_placement -verbose

# Report the slack after the tree
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
