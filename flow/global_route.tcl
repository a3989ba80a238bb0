# Jhansi-PPE global route settings

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry the chip's power straps.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Repair with the margins of the tree step
# The flow's repair at this stage reads them from its own variables.
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(BACKEND_HOLD_MARGIN)

# Reserve less of M6
# The first route overflowed by one track on 19 gcell edges, 17 of them on
# M6 beside the north macro row, where the M6 mesh already takes its share.
# The die as a whole used a third of its tracks.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
