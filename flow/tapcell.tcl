# Well taps and row cuts

# Cut the rows around the macros and tap them
# Row pieces under 14 um beside a macro would get no tap, so they are dropped
# and their space is left to the pin wiring.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 14
