# Bump feed points

# Find the feed points of a bump array
# The VDD bump at the origin fixes the array, and the nets alternate along
# rows and columns. Every bump whose pad overlaps the die counts, and feeds
# the M9 straps of its net whose centre line lies under the part of its pad
# over the die, at points 2 um apart along each strap.
proc bump_feed_points {block origin_x origin_y} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch $::env(BUMP_PITCH)
  set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
  set step 2.0
  set die [$block getDieArea]
  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]

  # Collect the M9 straps of each net
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }

  # Walk the bumps whose pads reach over the die
  set points [dict create VDD {} VSS {}]
  set bumps [dict create VDD 0 VSS 0]
  set fed [dict create VDD 0 VSS 0]
  set first_column [expr {int(ceil(($die_x0 - $half_pad - $origin_x) / $pitch))}]
  set last_column [expr {int(floor(($die_x1 + $half_pad - $origin_x) / $pitch))}]
  set first_row [expr {int(ceil(($die_y0 - $half_pad - $origin_y) / $pitch))}]
  set last_row [expr {int(floor(($die_y1 + $half_pad - $origin_y) / $pitch))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bump_x [expr {$origin_x + $column * $pitch}]
      set bump_y [expr {$origin_y + $row * $pitch}]
      set pad_x0 [expr {max($bump_x - $half_pad, $die_x0)}]
      set pad_x1 [expr {min($bump_x + $half_pad, $die_x1)}]
      set pad_y0 [expr {max($bump_y - $half_pad, $die_y0)}]
      set pad_y1 [expr {min($bump_y + $half_pad, $die_y1)}]
      if {$pad_x1 <= $pad_x0 || $pad_y1 <= $pad_y0} continue
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      dict incr bumps $net
      set found 0
      foreach strap [dict get $straps $net] {
        lassign $strap x y0 y1
        if {$x < $pad_x0 || $x > $pad_x1} continue
        set y0 [expr {max($pad_y0, $y0)}]
        set y1 [expr {min($pad_y1, $y1)}]
        for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $step}]} {
          dict lappend points $net [list $x $y]
          set found 1
        }
      }
      if {$found} { dict incr fed $net }
    }
  }
  return [dict create points $points bumps $bumps fed $fed]
}

# Write feed points as sign-off's power sources
proc write_feed_points {path origin_x origin_y feed} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "# Jhansi-PPE bump feed points, written by flow/power_sources.tcl"
  puts $out [format "# VDD bump centred at (%.3f, %.3f) um from the die's lower-left corner\n" $origin_x $origin_y]
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    set entries [lmap point [dict get $feed points $net] { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $out "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
  }
  close $out
}
