# Die outline from the netlist area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
# Flops are counted at the size of their scan twins, which the floorplan swaps in.
set cell_area 0.0
set macro_area 0.0
set stack_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF[HL]QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDF[string index [$master getName] 3]x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[string match *stack* [$inst getName]]} { set stack_height [expr {max($stack_height, $height)}] }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area $::env(CORE_UTILIZATION)]

# Choose the core height
# The north macro row must straddle a bump row. It stands at the top of the
# core with the bump row at least 2 um below its top edge, or, where the bump
# row lies lower, with its stacks' bottom 8 um below the bump row, so that the
# pads lie wholly over the stacks, and at most 10 um of core above it. Of the
# heights that allow this within the aspect limit, the one closest to a square
# wins.
set site ""
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin $::env(CORE_MARGIN)
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set max_aspect $::env(OUTLINE_MAX_ASPECT)
set square [expr {sqrt($core_area)}]
set lowest [expr {sqrt($core_area / $max_aspect)}]
set highest [expr {sqrt($core_area * $max_aspect)}]
set best ""
for {set bump_y $::env(BUMP_OFFSET)} {$bump_y < 2 * $highest} {set bump_y [expr {$bump_y + $pitch}]} {
  set low [expr {max($bump_y + 2.0 - $margin, $lowest)}]
  set high [expr {min($bump_y - $half_pad + $stack_height + 10.0 - $margin, $highest)}]
  if {$low > $high} continue
  set height [expr {min(max($square, $low), $high)}]
  if {$best eq "" || abs($height - $square) < abs([lindex $best 0] - $square)} {
    set best [list $height $bump_y]
  }
}
if {$best eq ""} {
  utl::error FLW 901 "No core height within aspect $max_aspect lets the north macro row straddle a bump row."
}
lassign $best core_height bump_y

# Snap to rows and sites
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {round($margin / $site_width) * $site_width}]
set margin_y [expr {round($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Keep the locked die
# The specification locks the outline, so a netlist that would size the die
# differently keeps it and only changes the utilization.
if {[info exists ::env(OUTLINE_LOCKED_DIE)] && $::env(OUTLINE_LOCKED_DIE) ne ""} {
  lassign $::env(OUTLINE_LOCKED_DIE) locked_width locked_height
  if {abs($locked_width - $die_width) > 0.001 || abs($locked_height - $die_height) > 0.001} {
    puts [format "Outline: the netlist alone asks for %.3f x %.3f um, the locked die stays" $die_width $die_height]
  }
  set die_width $locked_width
  set die_height $locked_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  puts [format "Outline: cells and macros fill %.1f%% of the locked core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Hand the outline to the floorplan step
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f, north row on the bump row at y %.0f" \
  $die_width $die_height $core_width $core_height [expr {max($core_width, $core_height) / min($core_width, $core_height)}] $bump_y]
