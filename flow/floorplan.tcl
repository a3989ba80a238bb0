# Jhansi-PPE floorplan

source $::env(FLOW_DIR)/scan_swap.tcl

# Share the outline with the procedures below
# The flow sources this file inside a procedure of its own.
global dbu centre_x pin_pitch die_x1 die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set channel $::env(MACRO_PIN_CHANNEL)
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find macros by master and name
proc find_macros {master_name part count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match *$part* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "Expected $count $master_name named *$part*, found [llength $found]."
  }
  return $found
}

# Find the one macro of a master and name
proc find_macro {master_name part} {
  find_macros $master_name $part 1
}

# Place one macro with its pin edge towards the core centre
# Every pin is on the left edge of the master, so MY turns the pins east. The
# placer moves the macro by less than a track pitch so that its M4 pins lie on
# tracks.
proc stand_macro {inst x y} {
  global dbu centre_x
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set orientation [expr {$x + $width / 2 < $centre_x ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] x y
  puts [format "Floorplan: %-44s %-20s %-3s at %7.2f %7.2f" [$inst getName] [$master getName] $orientation \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Measure a macro
proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stand the bundle store banks on the west and east edges
# Each bank is a column of its 256x128 above its 256x64, from the south edge up.
foreach {bank side} {bank0 west bank1 east} {
  set wide [find_macro fakeram_256x128 $bank]
  set narrow [find_macro fakeram_256x64 $bank]
  set x [expr {$side eq "west" ? $core_x0 : $core_x1 - [macro_width $wide]}]
  stand_macro $narrow $x $core_y0

  # Leave two rows between the macros. Abutted, the wide macro's lowest M4 pin
  # lies 48 nm from the narrow macro's M4 blockage, under the spacing rule.
  stand_macro $wide $x [expr {$core_y0 + [macro_height $narrow] + 2 * $row_height}]
}
set bank_edge_west [expr {$core_x0 + [macro_width [find_macro fakeram_256x128 bank0]]}]
set bank_edge_east [expr {$core_x1 - [macro_width [find_macro fakeram_256x128 bank1]]}]

# Order the stacks by thread
set stacks {}
foreach inst [find_macros fakeregfile_64x64 stack 4] {
  regexp {stack\W*([0-9]+)} [$inst getName] -> thread
  lappend stacks [list $thread $inst]
}
set stacks [lmap entry [lsort -integer -index 0 $stacks] { lindex $entry 1 }]
set window_even [find_macro fakeregfile_128x64 window_even]
set window_odd [find_macro fakeregfile_128x64 window_odd]

# Find the north row's height
# The row straddles the highest bump row that lies at least 2 um below the
# core top. It stands at the core top, or lower where that bump row is low,
# with its stacks reaching 8 um below the bump row so that the pads lie wholly
# over them. The windows share the stacks' top edge.
set stack_height [macro_height [lindex $stacks 0]]
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set bump_y $::env(BUMP_OFFSET)
while {$bump_y + $::env(BUMP_PITCH) + 2.0 <= $core_y1} {
  set bump_y [expr {$bump_y + $::env(BUMP_PITCH)}]
}
set row_top [expr {min($core_y1, $bump_y - $half_pad + $stack_height)}]
set row_top [expr {$core_y0 + floor(($row_top - $core_y0) / $row_height) * $row_height}]
puts "Floorplan: north row under the bump row at y $bump_y, top edge at [format %.2f $row_top]"

# Fit the pin channels to the core width
# Stacks 1 and 2 face each other across the middle, stacks 0 and 3 stand one
# channel further out, and each window stands a channel in from its bank. On a
# narrow core the windows close up to the stacks, and all channels narrow
# until the row fits, down to 8 um.
set stack_width [macro_width [lindex $stacks 0]]
set room [expr {($centre_x - $bank_edge_west - 3 * $stack_width) / 3.5}]
set channel [expr {min($channel, floor($room / $site_width) * $site_width)}]
if {$channel < 8.0} {
  utl::error FLW 912 "The north row leaves pin channels of [format %.2f $channel] um, under 8 um."
}
puts "Floorplan: pin channels of [format %.2f $channel] um"

# Line up stacks and windows on the north edge
set x [expr {$centre_x - $channel / 2 - $stack_width}]
stand_macro [lindex $stacks 1] $x [expr {$row_top - $stack_height}]
stand_macro [lindex $stacks 0] [expr {$x - $channel - $stack_width}] [expr {$row_top - $stack_height}]
set x [expr {$centre_x + $channel / 2}]
stand_macro [lindex $stacks 2] $x [expr {$row_top - $stack_height}]
stand_macro [lindex $stacks 3] [expr {$x + $stack_width + $channel}] [expr {$row_top - $stack_height}]
set stack_west [expr {$centre_x - 1.5 * $channel - 2 * $stack_width}]
set stack_east [expr {$centre_x + 1.5 * $channel + 2 * $stack_width}]
set x [expr {min($bank_edge_west + $channel, $stack_west - $channel - [macro_width $window_even])}]
stand_macro $window_even $x [expr {$row_top - [macro_height $window_even]}]
set x [expr {max($bank_edge_east - $channel - [macro_width $window_odd], $stack_east + $channel)}]
stand_macro $window_odd $x [expr {$row_top - [macro_height $window_odd]}]

# Keep the pin channels for wires and hold buffers
# Soft blockages keep global placement out of the channel in front of each
# macro's pins, and legalization and the later repair steps may still use it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $x1 $y0 [expr {min($x1 + $channel, $core_x1)}] $y1]
  } else {
    set region [list [expr {max($x0 - $channel, $core_x0)}] $y0 $x0 $y1]
  }
  create_blockage -region $region -soft
}

# Place the ports by interface
# Each group is centred on its edge, west and east pins alternate between M4
# and M6, north and south pins between M5 and M7.
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pin_pitch 0.384

# List the ports that match, each once
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { $bterm getName } else continue
    }]]
    foreach name $matched {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Place a row of ports centred on a point of an edge
proc place_ports {names edge centre layers} {
  global pin_pitch die_x1 die_y1
  set start [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pin_pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "Floorplan: [llength $names] pins on the $edge edge, $layers, centred at [format %.2f $centre]"
}

set middle_y [expr {$die_y1 / 2}]
set middle_x [expr {$die_x1 / 2}]
place_ports [port_names {pkt_*}] west $middle_y {M4 M6}
place_ports [port_names {egr_*}] east $middle_y {M4 M6}
place_ports [port_names {map_*}] north $middle_x {M5 M7}

# Put the core clock and reset at the middle of the south edge
# Register-port inputs stand west of them, its outputs and the test ports east.
set south_west [port_names {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set south_east [port_names {cfg_ack cfg_rdata* test_mode scan_en scan_in* scan_out* tap_*}]
place_ports {clk rst_n} south $middle_x {M5 M7}
place_ports $south_west south [expr {$middle_x - $pin_pitch - [llength $south_west] * $pin_pitch / 2}] {M5 M7}
place_ports $south_east south [expr {$middle_x + $pin_pitch + [llength $south_east] * $pin_pitch / 2}] {M5 M7}

# Check that every port has a place
set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
  utl::error FLW 911 "Ports without a side: [join $unplaced {, }]"
}
