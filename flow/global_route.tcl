# Jhansi-PPE global route settings

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry the chip's power straps.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Repair with the margins of the tree step
# The flow's repair at this stage reads them from its own variables.
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(BACKEND_HOLD_MARGIN)

# Repair setup, then hold
# The stock step repairs both in one call, which pads hold ends that already
# meet the margin, as after the tree. The step calls this helper by name.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    stock_repair_timing_helper -hold {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}

# Reserve less of M6
# The first route overflowed by one track on 19 gcell edges, 17 of them on
# M6 beside the north macro row, where the M6 mesh already takes its share.
# The die as a whole used a third of its tracks.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

# Keep M5 off the macro pin edges
# Every macro pin is a 24 nm M4 stub at the macro's edge. Where an M5 track
# crosses the stubs, the router lands vias on them, and their M4 enclosures
# break the end-of-line spacing to the macro's own M4 supply bars. A thin M5
# obstruction along each pin edge makes the pins take their wires on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set reach [expr {round($::env(PIN_EDGE_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $layer [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
  puts "Route: M5 kept off the pin edge of [$inst getName]"
}
