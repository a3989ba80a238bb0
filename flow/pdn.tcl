# Jhansi-PPE power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the lower mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Straps under the bumps
# M8 and M9 carry 1.5 um straps that alternate between VDD and VSS at a 2.5 um
# pitch, with the 1 um spacing that the technology asks of straps this wide,
# so that every 16 um pad lands on three or four straps of its own net. The
# straps cover the whole core rather than only the bump rows and columns,
# because the chip's bumps may land at any offset, and at the worst one the
# bundle-store macros in the south-west corner draw their VSS current from
# bumps 80 to 90 um away, through these straps. With 1 um straps that drop
# reached 2.56% at 1 GHz. A strap's offset places its centre, and the first
# VDD strap sits under the pad of a VDD bump at BUMP_OFFSET.
set strap_width 1.5
set strap_pitch 2.5
set straps [expr {int(($::env(BUMP_PAD) - $strap_width) / $strap_pitch) + 1}]
set straps [expr {$straps - $straps % 2}]
set first_centre [expr {$::env(BUMP_OFFSET) - ($straps - 1) * $strap_pitch / 2}]
set pair [expr {2 * $strap_pitch}]
set offset_x [expr {fmod($first_centre - $core_x0 + 100 * $pair, $pair)}]
set offset_y [expr {fmod($first_centre - $core_y0 + 100 * $pair, $pair)}]
set spacing [expr {$strap_pitch - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $spacing -pitch $pair -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $spacing -pitch $pair -offset $offset_x

# Vias between the layers
# The cut pitches keep V6 and V8 arrays within the spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each macro on M5
# The macro supply pins are M4 bars across the whole macro, and M5 straps over
# it join them to the M6 mesh.
define_pdn_grid -name macros -macro -cells {fakeram_.* fakeregfile_.*} -halo 0 -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
