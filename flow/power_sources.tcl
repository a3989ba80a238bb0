# Sign-off power sources

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]

# Find the feed points under each pad
# Each bump feeds the M9 straps of its own net that lie under its pad, at
# points 2 um apart along each strap. The lower-left bump is VDD, and the nets
# alternate along rows and columns.
set step 2.0
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$::env(BUMP_OFFSET) + $column * $pitch < $die_x1} {incr column} {
  for {set row 0} {$::env(BUMP_OFFSET) + $row * $pitch < $die_y1} {incr row} {
    set bump_x [expr {$::env(BUMP_OFFSET) + $column * $pitch}]
    set bump_y [expr {$::env(BUMP_OFFSET) + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $bump_x) > $half_pad} continue
        set y0 [expr {max($bump_y - $half_pad, double([$box yMin]) / $dbu)}]
        set y1 [expr {min($bump_y + $half_pad, double([$box yMax]) / $dbu)}]
        for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $step}]} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
          set found 1
        }
      }
    }
    if {$found} { dict incr bumps $net }
  }
}

# Write them as sign-off's power sources
file mkdir [file dirname $::env(POWER_SOURCES_FILE)]
set out [open $::env(POWER_SOURCES_FILE) w]
puts $out "# Jhansi-PPE bump feed points\n"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
  puts "Power grid: $net fed by [dict get $bumps $net] bumps at [llength [dict get $sources $net]] points"
}
close $out
puts "Power grid: sources written to $::env(POWER_SOURCES_FILE)"
