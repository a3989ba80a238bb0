# Spare cells

# A later logic fix that may change metal and vias only is built from these
# groups. They are placed and fixed before global placement, so that the
# placement, the clock tree and the fill form round them.
# The flow sources this file inside a procedure of its own, so the lists that
# the procedures below search are global.
global places bucket samples
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_count $::env(SPARE_GROUPS)

# Find the masters of a group
# Each group stands in two rows, its first list in the lower row.
set group_rows [list [concat $::env(SPARE_TIE_LOW) $::env(SPARE_CELLS_LOWER)] \
  [concat $::env(SPARE_TIE_HIGH) $::env(SPARE_CELLS_UPPER)]]
set group_width 0
foreach row_cells $group_rows {
  set width 0
  foreach cell $row_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 940 "No spare cell master $cell." }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# List the rows and the channels
# Groups keep out of the macros, whose rows the tap step cut, and out of the
# pin channels, which the floorplan's soft blockages mark.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_channel {channels x0 y0 x1 y1} {
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} { return 1 }
  }
  return 0
}

proc row_orient {rows y x0 x1} {
  foreach row $rows {
    lassign $row rx0 ry rx1 orient
    if {$ry == $y && $rx0 <= $x0 && $x1 <= $rx1} { return $orient }
  }
  return ""
}

# List the places where a group fits
# A place is a pair of rows and a site, about every micron along the rows,
# that leaves the group clear of row ends, channels, taps and other fixed
# cells. The places are kept in 4 um buckets for the nearest-place search.
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_by_row $y [list [$box xMin] [$box xMax]]
  }
}
set segments_by_row [dict create]
foreach row $rows {
  lassign $row rx0 ry rx1
  dict lappend segments_by_row $ry [list $rx0 $rx1]
}

proc clear_of {boxes x0 x1} {
  foreach box $boxes {
    lassign $box bx0 bx1
    if {$x0 < $bx1 && $bx0 < $x1} { return 0 }
  }
  return 1
}

set bucket [expr {4 * $dbu}]
set places [dict create]
set place_count 0
set step [expr {int(ceil(double($dbu) / $site_width)) * $site_width}]
dict for {y0 lower} $segments_by_row {
  set y1 [expr {$y0 + $row_height}]
  if {![dict exists $segments_by_row $y1]} continue
  if {(($y0 - [$core yMin]) / $row_height) % 2} continue
  set fixed [concat [expr {[dict exists $fixed_by_row $y0] ? [dict get $fixed_by_row $y0] : {}}] \
    [expr {[dict exists $fixed_by_row $y1] ? [dict get $fixed_by_row $y1] : {}}]]
  foreach segment $lower {
    lassign $segment sx0 sx1
    foreach upper [dict get $segments_by_row $y1] {
      lassign $upper ux0 ux1
      set from [expr {max($sx0, $ux0)}]
      set to [expr {min($sx1, $ux1)}]
      for {set x0 $from} {$x0 + $group_width <= $to} {incr x0 $step} {
        set x1 [expr {$x0 + $group_width}]
        if {[in_channel $channels $x0 $y0 $x1 [expr {$y0 + 2 * $row_height}]]} continue
        if {![clear_of $fixed $x0 $x1]} continue
        set centre_x [expr {$x0 + $group_width / 2}]
        set centre_y $y1
        dict lappend places [list [expr {$centre_x / $bucket}] [expr {$centre_y / $bucket}]] \
          [list $centre_x $centre_y $x0 $y0]
        incr place_count
      }
    }
  }
}
puts "Spares: $place_count places for a group"

# Find the place nearest a point, within a distance
proc nearest_place {x y limit} {
  global places bucket
  set bx [expr {int($x) / $bucket}]
  set by [expr {int($y) / $bucket}]
  set best {}
  set best_distance [expr {double($limit) * $limit}]
  set rings [expr {int($limit / $bucket) + 1}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {[llength $best] && ($ring - 1) * $bucket > sqrt($best_distance)} break
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring} continue
        if {![dict exists $places [list $i $j]]} continue
        foreach place [dict get $places [list $i $j]] {
          lassign $place px py
          set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $place
          }
        }
      }
    }
  }
  return $best
}

# Sample the standard-cell area
# Every fourth row, every 2 um, outside the channels.
set samples {}
set sample_step [expr {2 * $dbu}]
foreach row $rows {
  lassign $row rx0 ry rx1
  if {(($ry - [$core yMin]) / $row_height) % 4 != 0} continue
  for {set x [expr {$rx0 + $sample_step / 2}]} {$x < $rx1} {incr x $sample_step} {
    if {[in_channel $channels $x $ry [expr {$x + 1}] [expr {$ry + $row_height}]]} continue
    lappend samples [list $x [expr {$ry + $row_height / 2}]]
  }
}

proc farthest_sample {points {bound 1e18}} {
  global samples
  set worst 0.0
  set bound [expr {double($bound) * $bound}]
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e18
    foreach point $points {
      lassign $point px py
      set distance [expr {double($sx - $px) * ($sx - $px) + double($sy - $py) * ($sy - $py)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest }
    if {$worst > $bound} break
  }
  return [expr {sqrt($worst)}]
}

# Choose the lattice
# A staggered lattice, its rows a pitch times sqrt(3)/2 apart and every other
# row shifted by half a pitch, is laid from the core centre. Each lattice
# point takes the nearest place within half a pitch, so that points over a
# macro or a channel move to the standard cells beside it, and a point whose
# place lies within half a pitch of a group already placed is dropped. Of
# the pitches and shifts that give exactly the group count, the one whose
# farthest sample lies nearest a group is kept.
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best {}
set best_reach 1e18
for {set pitch_nm 20000} {$pitch_nm <= 32000} {incr pitch_nm 250} {
  set pitch [expr {$pitch_nm * $dbu / 1000}]
  set rise [expr {$pitch * sqrt(3.0) / 2}]
  foreach shift_x {0.0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
    foreach shift_y {0.0 0.25 0.5 0.75} {
      set chosen {}
      set ox [expr {$core_centre_x + $shift_x * $pitch}]
      set oy [expr {$core_centre_y + $shift_y * $rise}]
      set low [expr {int(floor(($oy - [$core yMax]) / $rise)) - 1}]
      set high [expr {int(ceil(($oy - [$core yMin]) / $rise)) + 1}]
      for {set j $low} {$j <= $high} {incr j} {
        set y [expr {$oy - $j * $rise}]
        set offset [expr {($j % 2) ? $pitch / 2 : 0}]
        set first [expr {int(floor(($ox + $offset - [$core xMax]) / $pitch)) - 1}]
        set last [expr {int(ceil(($ox + $offset - [$core xMin]) / $pitch)) + 1}]
        for {set i $first} {$i <= $last} {incr i} {
          set x [expr {$ox + $offset - $i * $pitch}]
          set place [nearest_place $x $y [expr {$pitch / 2}]]
          if {![llength $place]} continue
          lassign $place px py
          set apart 1
          foreach other $chosen {
            lassign $other qx qy
            if {hypot($px - $qx, $py - $qy) < $pitch / 2} {
              set apart 0
              break
            }
          }
          if {$apart} { lappend chosen $place }
        }
      }
      if {[llength $chosen] != $group_count} continue
      set reach [farthest_sample $chosen $best_reach]
      if {$reach < $best_reach} {
        set best_reach $reach
        set best [list $pitch_nm $shift_x $shift_y $chosen]
      }
    }
  }
}
if {![llength $best]} {
  utl::error FLW 941 "No lattice gives exactly $group_count spare groups."
}
lassign $best pitch_nm shift_x shift_y chosen
set points [lmap place $chosen { lrange $place 2 3 }]
puts [format "Spares: lattice pitch %.2f um, shifted %.2f and %.2f pitches, %d groups, farthest sampled point %.1f um from a group" \
  [expr {$pitch_nm / 1000.0}] $shift_x $shift_y [llength $points] [expr {$best_reach / $dbu}]]

# Place the groups
# Each group gets a tie-low cell, which holds every logic input and the
# flop's D, and a tie-high cell left free for the fix that uses the group.
# The flop is a sink of the core clock below the core gate, so that the tree
# balances it and a fix can use it without a new tree sink.
set gate [$block findInst $::env(SPARE_CLOCK_GATE)]
if {$gate eq "NULL"} { utl::error FLW 942 "No clock gate $::env(SPARE_CLOCK_GATE) for the spare flops." }
set clock_net [[$gate findITerm GCLK] getNet]
if {$clock_net eq "NULL"} { utl::error FLW 942 "The clock gate $::env(SPARE_CLOCK_GATE) drives no net." }
set area 0
set cell_count 0
set index 0
foreach point [lsort -index 1 -integer [lsort -index 0 -integer $points]] {
  lassign $point x0 y0
  set prefix [format "spare_g%02d" $index]
  set low_net [odb::dbNet_create $block ${prefix}_tielo]
  set high_net [odb::dbNet_create $block ${prefix}_tiehi]
  set used [dict create]
  foreach cells $group_rows row {0 1} {
    set x $x0
    set y [expr {$y0 + $row * $row_height}]
    set orient [row_orient $rows $y $x0 [expr {$x0 + $group_width}]]
    foreach cell $cells {
      set master [$db findMaster $cell]
      set kind [string tolower [regsub {x[0-9p]+$} [lindex [split $cell _] 0] {}]]
      set number [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
      dict set used $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$cell eq $::env(SPARE_TIE_LOW)} { $iterm connect $low_net }
          if {$cell eq $::env(SPARE_TIE_HIGH)} { $iterm connect $high_net }
        } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
      if {[$master findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr cell_count
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  puts [format "Spares: %s at %7.2f %7.2f" $prefix [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  incr index
}
global_connect
set area [expr {$area / $dbu / $dbu}]
puts [format "Spares: %d groups, %d cells with the tie cells, %.2f um2" $index $cell_count $area]
if {$area > $::env(SPARE_AREA_LIMIT)} {
  utl::error FLW 943 [format "The spare cells take %.2f um2, over the limit of %s um2." $area $::env(SPARE_AREA_LIMIT)]
}
