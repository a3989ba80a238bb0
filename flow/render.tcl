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

# Scale the picture to 4.8 pixels a micron
# The viewer leaves out cells that come out under about 1.2 pixels high, and a
# row is 0.27 um.
set block [ord::get_db_block]
set width [expr {int(ceil(4.8 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron]))}]
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}

# Draw cells, macros and pins without the supply grid
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Misc/Scale bar} true}
save_image -width $width {*}$options $::env(LAYOUT_PICTURE)
puts "Pictures: $::env(LAYOUT_PICTURE)"

# Draw the estimated routing congestion
lappend options -display_option {{Layers/*} false}
lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
save_image -width $width {*}$options $::env(CONGESTION_PICTURE)
puts "Pictures: $::env(CONGESTION_PICTURE)"
