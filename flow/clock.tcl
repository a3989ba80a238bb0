# Jhansi-PPE clock structure

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the root gates on the clock port
# Every clock gate that the clk port drives directly is a root gate: the core
# gate, its twin and the port gate.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3} {
  utl::error FLW 930 "Expected three root clock gates on clk, found [llength $root_gates]."
}

# Stack the root gates at the core centre
# They stand in three rows, one above the other, so that the three root
# branches start at one point and the tree balances them from there.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first_row [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height - 1) * $row_height}]
set index 0
foreach gate $root_gates {
  set width [[$gate getMaster] getWidth]
  set x [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {$first_row + $index * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Clock: root gate %-24s at %7.2f %7.2f" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}

# Make room for the root gates
detailed_placement

# Leave the macro clock pins on their leaf nets
# Hung on the register tree after it was built, the stack and window macros
# came 130 ps after their registers, because their leaf gates carry only three
# registers and the tree builder sets such gates deep. Seen by the builder,
# the macro pins land within the registers' spread.

# Estimate clock wires on M5
# The tree routes on M4 to M7, and the platform's own figure is near M2's
# resistance, which makes the estimated insertion delay far too long.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Give the clock nets double spacing
create_ndr -name clock_spacing -spacing $::env(CLOCK_RULE_SPACING)
