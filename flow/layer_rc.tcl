# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the top straps a resistance
# The technology has none for M8 and M9, and drop analysis stops without it.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
