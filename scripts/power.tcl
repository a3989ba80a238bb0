# Standard-cell power of one activity run

proc fail {message} {
  puts "power: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set run [setting POWER_RUN]
puts "power: run $run at the typical corner"

# Read the typical cell libraries and the memories
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library at TT, found [llength $found]" }
    lappend libraries {*}$found
  }
}
foreach memory $memories { lappend libraries $platform/lib/NLDM/$memory.lib }
puts "power: reading [llength $libraries] libraries"
foreach library $libraries { read_liberty $library }

# Read the layout or the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
set def_file [setting POWER_DEF none]
set netlist_file [setting POWER_NETLIST none]
if {$def_file ne "none"} {
  if {![file exists $def_file]} { fail "cannot read $def_file" }
  puts "power: reading $def_file"
  read_def $def_file
} elseif {$netlist_file ne "none"} {
  if {![file exists $netlist_file]} { fail "cannot read $netlist_file" }
  puts "power: reading $netlist_file"
  read_verilog $netlist_file
  link_design jhansi_ppe
} else {
  fail "set POWER_DEF or POWER_NETLIST"
}

# Read the functional constraints
foreach sdc [setting POWER_SDC] {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  puts "power: reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Annotate the wires
set spef_file [setting POWER_SPEF none]
if {$spef_file ne "none"} {
  if {![file exists $spef_file]} { fail "cannot read $spef_file" }
  puts "power: reading $spef_file"
  read_spef $spef_file
} elseif {$def_file ne "none"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power: no SPEF, wires estimated from the placement"
} else {
  puts "power: no SPEF and no placement, so wires count as pin loads only"
}

# Apply the activity of every net
# The timer's own dump reader matches only pins, and the dump holds nets.
set activity_file [setting POWER_ACTIVITY]
if {![file exists $activity_file]} { fail "cannot read $activity_file" }
puts "power: reading $activity_file"
source $activity_file
set unmatched {}
set applied 0
foreach {name density duty} $activity_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend unmatched $name
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr applied [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] nets of the activity are not in the design, the first: [lrange $unmatched 0 4]"
}
puts [format "power: activity of %d nets on %d pins over %.3f ns" [expr {[llength $activity_nets] / 3}] $applied $activity_window_ns]
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Report the power groups
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    fail "no $group line in the power report"
  }
  dict set groups $group $total
}

# Leave out the macros, whose views carry no power data
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "power: %s standard cells %.6f mW, macros %.6f mW left out, total %.6f mW" \
  $run [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]
