# Placed layout checks

set failures {}

# Load the placed layout with both corners and the constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "Placed check: [llength [$block getInsts]] instances in $::env(CHECK_ODB), constraints $::env(CHECK_SDC)"

# Find unconstrained endpoints and inputs without a delay
set report_dir [file dirname $::env(CHECK_REPORT)]
file mkdir $report_dir
check_setup -verbose > $::env(CHECK_REPORT)
set handle [open $::env(CHECK_REPORT)]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  lappend failures "the timing setup has gaps"
} else {
  puts "Placed check: every endpoint is constrained and every input has a delay"
}

# Check the legality of the cell placement
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "illegal cell placement"
} else {
  puts "Placed check: cell placement is legal"
}

# Check macro status, orientation, core and overlap
# A macro sits in the rows' own orientations, so that its pins stay on the
# track grid, and is fixed, so that no later step moves it.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
set bad_macros {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad_macros "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
}
if {[llength $bad_macros]} {
  puts "Placed check: [join $bad_macros "\nPlaced check: "]"
  lappend failures "[llength $bad_macros] macro faults"
} else {
  puts "Placed check: [llength $macros] macros fixed inside the core, upright or mirrored, apart"
}

# Check that every supply pin is on its net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts "Placed check: unconnected supply pins [lrange $loose 0 9]"
  lappend failures "[llength $loose] unconnected supply pins"
} else {
  puts "Placed check: every supply pin is on its net"
}

# Check the power grid of each supply net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $report_dir/power_grid_$net.rpt} message]} {
    puts $message
    lappend failures "$net grid is not connected"
  } else {
    puts "Placed check: $net grid is connected"
  }
}

# Check that no instance shares a net's name
# A netlist reader of sign-off stops on such a name.
set shared {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} { lappend shared [$inst getName] }
}
if {[llength $shared]} {
  puts "Placed check: instances named as nets [lrange $shared 0 9]"
  lappend failures "[llength $shared] instances share a net's name"
} else {
  puts "Placed check: instance and net names are distinct"
}

# Count the cells by Vt
set flavours [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr flavours $vt
    incr cells
  }
}
dict for {vt count} $flavours {
  puts [format "Placed check: Vt %-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

if {[llength $failures]} {
  utl::error FLW 940 "Placed check failed: [join $failures {, }]."
}
puts "Placed check: PASS"
