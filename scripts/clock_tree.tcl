# Clock insertion delay and skew

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set corner [setting CLOCK_CORNER]
set clock_name [setting CLOCK_NAME clk]
set latency_limit [setting CLOCK_LATENCY_LIMIT_PS 350]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 80]
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
puts "clock tree: $clock_name at the $corner corner"

# Read the corner's cell libraries and the memories
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library at $corner, found [llength $found]" }
    lappend libraries {*}$found
  }
}
foreach memory $memories { lappend libraries $platform/lib/NLDM/$memory.lib }
puts "clock tree: reading [llength $libraries] libraries"
foreach library $libraries { read_liberty $library }

# Read the layout or the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
set def_file [setting CLOCK_DEF none]
set netlist_file [setting CLOCK_NETLIST none]
if {$def_file ne "none"} {
  if {![file exists $def_file]} { fail "cannot read $def_file" }
  puts "clock tree: reading $def_file"
  read_def $def_file
} elseif {$netlist_file ne "none"} {
  if {![file exists $netlist_file]} { fail "cannot read $netlist_file" }
  puts "clock tree: reading $netlist_file"
  read_verilog $netlist_file
  link_design jhansi_ppe
} else {
  fail "set CLOCK_DEF or CLOCK_NETLIST"
}

# Read the functional constraints
foreach sdc [setting CLOCK_SDC] {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  puts "clock tree: reading $sdc"
  read_sdc $sdc
}
if {[llength [get_clocks -quiet $clock_name]] != 1} { fail "the constraints define no clock $clock_name" }

# Annotate the wires
set spef_file [setting CLOCK_SPEF none]
if {$spef_file ne "none"} {
  if {![file exists $spef_file]} { fail "cannot read $spef_file" }
  puts "clock tree: reading $spef_file"
  read_spef $spef_file
} elseif {$def_file ne "none"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "clock tree: no SPEF, wires estimated from the placement"
} else {
  puts "clock tree: no SPEF and no placement, so wires count as pin loads only"
}

# Float the enables of clock gates held at 1
# OpenROAD's timer drops a gate's only rising clock arc when its enable or test
# enable is held at 1, by a tie cell or by case analysis (scan_en held at 0
# makes ~scan_en a 1), and the flops behind it would show no arrival at all.
# A floating pin is unknown to the timer, which keeps the arc.
set floated 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    puts "clock tree: floating [get_full_name $pin], held at 1"
    disconnect_pin [get_full_name $net] $pin
    incr floated
  }
}

# Recompute the constants, which the timer keeps from before the change
if {$floated} { sta::find_logic_constants }

set_propagated_clock [all_clocks]

# Gather the register and macro clock pins of the clock
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set registers [dict size $sinks]
foreach macro [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set macro_pins [expr {[dict size $sinks] - $registers}]
puts "clock tree: $registers register clock pins and $macro_pins more macro clock pins on $clock_name"
if {$registers == 0} { fail "no register is clocked by $clock_name" }

# Take each pin's arrival of its active edge
# The report gives early:late for each clock edge, and a falling-edge flop
# takes the falling edge.
set unit [sta::time_ui_sta 1]
set late {}
set early {}
set missing {}
dict for {name pin} $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set mark [expr {[string match DFFL* $master] ? "v) f" : "^) r"}]
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set pattern "\\($clock_name [string map {^ \\^ ( \\( ) \\)} $mark] (\[-0-9.]+):(\[-0-9.]+)"
  if {![regexp $pattern $text -> early_time late_time]} {
    lappend missing $name
    continue
  }
  lappend late [list $late_time $name]
  lappend early [list $early_time $name]
}
if {[llength $missing]} {
  puts "clock tree: no arrival at [llength $missing] pins, the first: [lrange $missing 0 4]"
  fail "the clock does not reach every register"
}

# Sum up the arrivals
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set count [llength $late]
set total 0.0
foreach entry $late { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / $count}]
lassign [lindex $late 0] minimum first
lassign [lindex $late end] maximum last
set skew [expr {$maximum - $minimum}]
puts [format "clock tree: %d pins at %s, late arrivals with the constraints' derates" $count $corner]
puts [format "  min  %7.1f ps  %s" $minimum $first]
puts [format "  max  %7.1f ps  %s" $maximum $last]
puts [format "  mean %7.1f ps" $mean]
puts [format "  early arrivals from %.1f to %.1f ps" [lindex $early 0 0] [lindex $early end 0]]

# Judge the insertion delay and the skew
set verdict PASS
if {$maximum > $latency_limit} { set verdict FAIL }
if {$skew > $skew_limit} { set verdict FAIL }
puts [format "clock tree: insertion delay %.1f ps (limit %s ps), skew %.1f ps (limit %s ps) at %s" \
  $maximum $latency_limit $skew $skew_limit $corner]
puts "clock tree: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
