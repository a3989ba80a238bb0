# Jhansi-PPE timing after the clock tree

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl

# Pad the clock root to the published arrival
# Neighbours balance their trees to the block's published mean clock arrival,
# and each new tree lands somewhat apart from it. CLOCK_ROOT_PAD names the
# buffers, in order, that go between the clk port and everything it drives,
# placed at the port; they move every clk sink by the same delay.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_ROOT_PAD)] && [string trim $::env(CLOCK_ROOT_PAD)] ne ""} {
  set port [$block findBTerm clk]
  set net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set index 0
  foreach cell $::env(CLOCK_ROOT_PAD) {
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
    set_dont_touch [get_cells $name]
    puts "Clock: root pad $name, $cell"
    set net $inner
    incr index
  }
  detailed_placement
}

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
