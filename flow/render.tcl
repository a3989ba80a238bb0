# Layout pictures

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Frame the die with room for the pin markers and, below, the scale bar
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set margin [expr {0.04 * max($die_width, $die_height)}]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - 3 * $margin}] \
  [expr {$die_x0 + $die_width + $margin}] [expr {$die_y0 + $die_height + $margin}]]

# Scale the picture to 4.8 pixels a micron
# The viewer leaves out cells that come out under about 1.2 pixels high, and a
# row is 0.27 um.
set resolution [expr {1 / 4.8}]
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  # Ask for a quarter pixel more, since save_image rounds the width down
  set area_width [expr {[lindex $area 2] - [lindex $area 0]}]
  set resolution [expr {$area_width / ($::env(LAYOUT_PICTURE_WIDTH) + 0.25)}]
}

# Size the scale bar to 1, 2 or 5 times a power of ten, under a fifth of the die
set decade [expr {10.0 ** floor(log10($die_width / 5))}]
foreach step {5 2 1} {
  if {$step * $decade <= $die_width / 5} {
    break
  }
}
set bar [expr {$step * $decade}]
set bar_y [expr {$die_y0 - 2 * $margin}]

# Open the viewer offscreen, since rulers exist only there
# Saved images leave out the viewer's own scale bar (Misc/Scale bar), so a
# ruler below the die stands in for it.
gui::show {
  # Add the scale bar
  gui::add_ruler $die_x0 $bar_y [expr {$die_x0 + $bar}] $bar_y um

  # Draw macros, cells and pin markers without routing, fill or blockages
  set options {}
  foreach control {{Shape Types/Routing/*} {Shape Types/Special Routing/*} \
      {Instances/Physical/Fill cell} {Blockages/*}} {
    lappend options -display_option [list $control false]
  }
  save_image -area $area -resolution $resolution {*}$options $::env(LAYOUT_PICTURE)
  puts "Pictures: $::env(LAYOUT_PICTURE)"

  # Draw the signal routing on every layer, without the supply grid
  set options {}
  foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $control false]
  }
  if {[info exists ::env(ROUTED_PICTURE)]} {
    save_image -area $area -resolution $resolution {*}$options $::env(ROUTED_PICTURE)
    puts "Pictures: $::env(ROUTED_PICTURE)"
  }

  # Draw the estimated routing congestion
  lappend options -display_option {{Layers/*} false}
  lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
  save_image -area $area -resolution $resolution {*}$options $::env(CONGESTION_PICTURE)
  puts "Pictures: $::env(CONGESTION_PICTURE)"
} false
