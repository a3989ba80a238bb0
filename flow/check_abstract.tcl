# Block abstract check

# Read the abstract with the technology
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  puts "Check: FAIL, $::env(VIEWS_LEF) holds no $::env(VIEWS_TOP)"
  exit 1
}

# Take the die and the pin count from the layout's header
set def [open $::env(VIEWS_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^PINS (\d+)} $line -> pin_count]} break
}
close $def

# Compare size, pins and blockages
set failures {}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] * $def_units / $units}] [expr {[$master getHeight] * $def_units / $units}]]
if {$size ne $die} {
  lappend failures "size $size against the die's $die"
}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies "[$mterm getName] $type"
  } else {
    incr signals
  }
}
if {$signals != $pin_count} {
  lappend failures "$signals signal pins against the layout's $pin_count"
}
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
  lappend failures "supply pins $supplies"
}
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend failures "no blockage on $layer"
  }
}
puts "Check: $::env(VIEWS_TOP) [$master getWidth]x[$master getHeight] units, $signals signal pins, $supplies, blockages on $blocked"
if {[llength $failures]} {
  puts "Check: FAIL, [join $failures {, }]"
  exit 1
}
