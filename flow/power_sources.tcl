# Sign-off power sources

read_db $::env(POWER_SOURCES_ODB)
source [file join [file dirname [info script]] bump_sources.tcl]

# Find the feed points of the bump array at its origin
set origin_x $::env(FEED_ORIGIN_X)
set origin_y $::env(FEED_ORIGIN_Y)
set feed [bump_feed_points [ord::get_db_block] $origin_x $origin_y]
foreach net {VDD VSS} {
  if {![llength [dict get $feed points $net]]} {
    puts "Power sources: FAIL, no $net bump lands on an M9 strap of its net"
    exit 1
  }
  puts [format "Power sources: %s fed by %d of %d bumps over the die at %d points" $net \
    [dict get $feed fed $net] [dict get $feed bumps $net] [llength [dict get $feed points $net]]]
}

# Write them for sign-off
write_feed_points $::env(POWER_SOURCES_FILE).part $origin_x $origin_y $feed
file rename -force $::env(POWER_SOURCES_FILE).part $::env(POWER_SOURCES_FILE)
puts "Power sources: VDD bump at ($origin_x, $origin_y), written to $::env(POWER_SOURCES_FILE)"
