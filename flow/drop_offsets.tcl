# Static drop at bump array offsets

proc fail {message} {
  puts "drop: FAIL, $message"
  exit 1
}

set started [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the layout at the typical corner
set ::env(LAYOUT_CORNER) TT
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] bump_sources.tcl]
set block [ord::get_db_block]
foreach sdc $::env(DROP_SDC) {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  read_sdc $sdc
}
source $::env(LAYER_PARASITICS_FILE)
puts "drop: read $::env(LAYOUT_DEF) at [elapsed]"

# Take the supply from the sequential library
set sequential [lsearch -inline -glob $libraries *SEQ_LVT_TT*]
set handle [open $sequential]
set header [read $handle 4000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} { fail "no nominal voltage in $sequential" }

# Annotate the wires
# A placed layout has no clock tree, so its clocks stay ideal.
if {$::env(DROP_SPEF) ne "none"} {
  if {![file exists $::env(DROP_SPEF)]} { fail "cannot read $::env(DROP_SPEF)" }
  read_spef $::env(DROP_SPEF)
  set_propagated_clock [all_clocks]
  puts "drop: wires from $::env(DROP_SPEF)"
} else {
  estimate_parasitics -placement
  puts "drop: wires estimated from the placement, ideal clocks"
}

# Apply the workload's activity to every net
# Without a workload, the timer's default input activity spreads through the
# logic, which serves to rank offsets but not as a figure to sign off.
if {$::env(DROP_ACTIVITY) ne "none"} {
  if {![file exists $::env(DROP_ACTIVITY)]} { fail "cannot read $::env(DROP_ACTIVITY)" }
  source $::env(DROP_ACTIVITY)
  set unmatched 0
  foreach {name density duty} $activity_nets {
    set lookup $name
    if {[string index $lookup 0] eq "\\"} {
      set lookup [string map {\[ \\\[ \] \\\]} [string range $lookup 1 end]]
    }
    set net [get_nets -quiet $lookup]
    if {$net eq ""} {
      incr unmatched
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  if {$unmatched} { fail "$unmatched nets of $::env(DROP_ACTIVITY) are not in the layout" }
  puts "drop: activity of [expr {[llength $activity_nets] / 3}] nets from $::env(DROP_ACTIVITY) at [elapsed]"
} else {
  puts "drop: no workload, default activity"
}

# Add each macro's planned power to its own
# The macro views carry placeholder power tables, and sign-off adds the
# planned figure to what they give, so the drop is solved the same way.
set macro_power [dict create {*}[string map {= " "} $::env(DROP_MACRO_MW)]]
set scene [sta::cmd_scene]
set macros 0
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set own [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    set watts [expr {$own + [dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr macros
    set macro_mw [expr {$macro_mw + $watts * 1e3}]
  } elseif {[[$inst getMaster] isBlock]} {
    fail "no planned power for the macro $master"
  }
}

# Report the standard cells' power
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> watts]} {
    fail "no $group line in the power report"
  }
  set group_watts($group) $watts
}
puts [format "drop: standard cells %.3f mW, %d macros %.1f mW, supply %.3f V" \
  [expr {($group_watts(Total) - $group_watts(Macro)) * 1e3}] $macros $macro_mw $supply]

# Solve both nets at each origin
set work $::env(DROP_OUT)
file mkdir $work/sources
set results [open $work/results.txt a]
set handle [open $::env(DROP_ORIGINS)]
set origins [split [string trim [read $handle]] \n]
close $handle
foreach origin $origins {
  lassign $origin origin_x origin_y
  set tag [format "%.3f_%.3f" $origin_x $origin_y]
  set feed [bump_feed_points $block $origin_x $origin_y]
  write_feed_points $work/sources/$tag.toml $origin_x $origin_y $feed
  set line [format "origin %.3f %.3f" $origin_x $origin_y]
  foreach net {VDD VSS} {
    set points [dict get $feed points $net]
    if {![llength $points]} { fail "no $net feed points at origin $origin_x $origin_y" }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc $work/$tag.$net.vsrc
    set out [open $vsrc w]
    foreach point $points { puts $out [format "%.3f, %.3f, 0.1, %.4f" {*}$point $volts] }
    close $out
    set voltages $work/$tag.$net.voltage.csv
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

    # Find the worst cell pin
    set worst -1.0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle row] >= 0} {
      set fields [split $row ,]
      set drop [expr {abs([lindex $fields end] - $volts)}]
      if {$drop > $worst} {
        set worst $drop
        set place [lrange $fields 0 4]
      }
    }
    close $handle
    if {$worst < 0} { fail "no cell pins in $voltages" }
    if {$::env(DROP_KEEP_MAPS) eq "0"} { file delete $vsrc $voltages }
    lassign $place inst terminal layer x y
    append line [format " %s %d %d %.4f %.3f %s %.2f %.2f" $net [dict get $feed bumps $net] [dict get $feed fed $net] \
      [expr {100.0 * $worst / $supply}] [expr {1e3 * $worst}] $inst $x $y]
  }
  puts $results $line
  flush $results
  puts "drop: $line at [elapsed]"
}
close $results
puts "drop: done, [llength $origins] origins at [elapsed]"
