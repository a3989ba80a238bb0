# Clock arrival and slack at the ports

proc fail {message} {
  puts "port clock: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} { fail "$name is not a number: $value" }
  return $value
}

set corner [setting PORT_CLOCK_CORNER]
if {$corner ni {SS TT FF}} { fail "PORT_CLOCK_CORNER is one of SS, TT and FF, not $corner" }
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
puts "port clock: $corner corner"

# Take the optional limits
set reference ""
if {[info exists ::env(PORT_CLOCK_REFERENCE_PS)] || [info exists ::env(PORT_CLOCK_TOLERANCE_PS)]} {
  set reference [number_setting PORT_CLOCK_REFERENCE_PS]
  set tolerance [number_setting PORT_CLOCK_TOLERANCE_PS]
}
set min_slack ""
if {[info exists ::env(PORT_CLOCK_MIN_SLACK_PS)]} { set min_slack [number_setting PORT_CLOCK_MIN_SLACK_PS] }
set endpoints_file [setting PORT_CLOCK_ENDPOINTS]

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
foreach library $libraries { read_liberty $library }

# Read the routed netlist and its wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
set netlist_file [setting PORT_CLOCK_NETLIST]
set spef_file [setting PORT_CLOCK_SPEF]
set sdc_files [setting PORT_CLOCK_SDC]
set derate_files [lsearch -all -inline -glob $sdc_files */derates.sdc]
if {[llength $derate_files] != 1} { fail "PORT_CLOCK_SDC names [llength $derate_files] derates.sdc files, not one" }
foreach file [list $netlist_file $spef_file {*}$sdc_files] {
  if {![file exists $file]} { fail "cannot read $file" }
}
puts "port clock: reading $netlist_file"
read_verilog $netlist_file
link_design jhansi_ppe
puts "port clock: reading $spef_file"
read_spef $spef_file

# Disconnect tied-high gate enables, since the timer passes no edge through
# a clock gate whose enable is a tie cell
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set net [get_nets -quiet -of_objects $enable]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "port clock: untying the enable of [get_full_name $gate]"
      disconnect_pin [get_full_name $net] $enable
    }
  }
}

# Read the functional constraints against the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Time the tree without the sign-off derates, as a neighbour's tree is matched
unset_timing_derate

# Give each clock its data ports
set interfaces {
  clk {pkt_valid pkt_ready pkt_data[*] pkt_first pkt_last pkt_bytes[*] pkt_id[*]
       egr_valid egr_ready egr_data[*] egr_first egr_last egr_bytes[*]
       map_req_valid map_req_ready map_req_data[*] map_rsp_valid map_rsp_ready map_rsp_data[*] map_rsp_tag[*]}
  cfg_clk {cfg_req cfg_ack cfg_we cfg_addr[*] cfg_wdata[*] cfg_rdata[*]}
  tap_tck {tap_tms tap_tdi tap_tdo}
}

# Leave out the clocks, the asynchronous resets (bounded to a core clock
# period, with no hold check) and the scan and test ports, which are not part
# of a neighbour's interface
set left_out {clk cfg_clk tap_tck rst_n cfg_rst_n tap_trst_n scan_in[*] scan_out[*] scan_en test_mode}

# Collect the registers that a port reaches or is reached from
proc port_registers {patterns} {
  set found [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[catch {get_cells -of_objects $pin} cell] || $cell in {"" NULL}} continue
      if {[regexp {^(fake|ICG)} [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      if {$clock_pin ne ""} { dict set found [get_full_name $clock_pin] $clock_pin }
    }
  }
  return $found
}

# Take each register's arrival of its active edge
if {[info commands mean_clock_arrival] eq ""} { fail "the constraints give no mean_clock_arrival" }
set problems {}
dict for {clock patterns} $interfaces {
  set registers [port_registers $patterns]
  if {![dict size $registers]} { fail "no register on the ports of $clock" }
  set arrivals {}
  set missing {}
  set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  dict for {name pin} $registers {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[string match DFFL* $master] ? "fall" : "rise"}]
    set time [get_property $pin arrival_max_$edge]
    if {$time eq "" || abs($time) > 1e6} {
      lappend missing $name
      continue
    }
    lappend arrivals [expr {$edge eq "fall" ? $time - $fall_time : $time}]
  }
  if {[llength $missing]} {
    puts "port clock: [llength $missing] port registers of $clock have no clock arrival, the first: [lrange $missing 0 3]"
    lappend problems "[llength $missing] port registers of $clock lack a clock arrival"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set clock_mean($clock) [mean_clock_arrival $clock]
  puts [format "port clock: %s %-7s %5d port registers, arrival %.1f to %.1f ps, mean %.1f ps; mean of all registers %.1f ps" \
    $corner $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $clock_mean($clock)]
}

# Compare the core clock's mean arrival with the published one
if {$reference eq ""} {
  puts "port clock: no PORT_CLOCK_REFERENCE_PS given, the mean arrival is not compared"
} elseif {![info exists clock_mean(clk)] || $clock_mean(clk) == 0.0} {
  puts "port clock: mean arrival FAIL, no mean arrival of clk to compare"
  lappend problems "no mean arrival of clk"
} else {
  set offset [expr {$clock_mean(clk) - $reference}]
  set verdict [expr {abs($offset) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "port clock: mean arrival %s, %s clk %.1f ps against the published %.1f ps, %+.1f ps, tolerance %.1f ps" \
    $verdict $corner $clock_mean(clk) $reference $offset $tolerance]
  if {$verdict eq "FAIL"} {
    lappend problems [format "mean arrival of clk %.1f ps is %+.1f ps off the published %.1f ps" $clock_mean(clk) $offset $reference]
  }
}

# Time the ports with the sign-off derates back in place
puts "port clock: reading [lindex $derate_files 0] again for the port slacks"
read_sdc [lindex $derate_files 0]

# Find every port and check that each has a place
set timed_ports {}
dict for {clock patterns} $interfaces {
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "no port matches $pattern" }
    foreach port $ports { dict set timed_ports [get_full_name $port] [list $clock $port] }
  }
}
set left_out_names [lmap port [get_ports -quiet $left_out] { get_full_name $port }]
puts "port clock: [llength $left_out_names] ports left out as no neighbour's interface, the clocks, resets, scan and test ports: $left_out"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $timed_ports $name] && $name ni $left_out_names} { fail "port $name belongs to no interface" }
}

# Take the worst path of one side from or to a port
proc worst_path {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} continue
    set register [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $register]] }
  }
  return $worst
}

# Name the tie cells behind a port that has no path, or nothing when
# anything else drives it
proc tie_cells {port} {
  set cells {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell in {"" NULL}} { return {} }
    set master [get_property $cell ref_name]
    if {![string match TIE* $master]} { return {} }
    lappend cells "[get_full_name $cell]/$master"
  }
  return $cells
}

# Judge setup at SS and hold at SS and FF, and print the rest
set judged [dict get {SS {max min} TT {} FF {min}} $corner]
set side_name {max setup min hold}
foreach side {max min} {
  set word [dict get $side_name $side]
  if {$min_slack eq ""} {
    puts "port clock: $corner $word slack printed, not judged, since no PORT_CLOCK_MIN_SLACK_PS is given"
  } elseif {$side in $judged} {
    puts "port clock: $corner $word slack judged against $min_slack ps"
  } else {
    puts "port clock: $corner $word slack printed, not judged at this corner"
  }
}

# Take each port's worst setup and hold path
set names [lsort -dictionary [dict keys $timed_ports]]
puts "port clock: timing [llength $names] ports"
set rows {}
set untimed {}
set tied {}
array set below {max {} min {}}
array set slacks {max {} min {}}
foreach name $names {
  lassign [dict get $timed_ports $name] clock port
  set direction [get_property $port direction]
  set row [list $name $direction $clock]
  set setup [worst_path $port $direction max]
  set hold [worst_path $port $direction min]

  # Accept a port without paths only when tie cells alone drive it
  if {![llength $setup] && ![llength $hold] && [llength [set cells [tie_cells $port]]]} {
    lappend tied $name
    lappend rows [list {*}$row tied [join $cells ,] tied [join $cells ,]]
    continue
  }
  foreach side {max min} worst [list $setup $hold] {
    if {![llength $worst]} {
      lappend untimed "$name [dict get $side_name $side]"
      set worst {none -}
    } else {
      lappend slacks($side) [list $name [lindex $worst 0] $direction [lindex $worst 1]]
      if {$min_slack ne "" && [lindex $worst 0] < $min_slack} { lappend below($side) [list $name [lindex $worst 0]] }
    }
    lappend row {*}$worst
  }
  lappend rows $row
}

# Write the table
if {[catch {open $endpoints_file w} channel]} { fail "cannot write $endpoints_file: $channel" }
puts $channel [format "# Port slacks at %s, clk period %.0f ps, sign-off derates, propagated clocks" \
  $corner [get_property [get_clocks clk] period]]
puts $channel "# Netlist $netlist_file, parasitics $spef_file"
puts $channel [format "%-18s %-6s %-7s %9s %9s  %-s  %-s" port dir clock setup_ps hold_ps setup_register hold_register]
foreach row $rows {
  lassign $row name direction clock setup setup_register hold hold_register
  if {[string is double -strict $setup]} { set setup [format %.1f $setup] }
  if {[string is double -strict $hold]} { set hold [format %.1f $hold] }
  puts $channel [format "%-18s %-6s %-7s %9s %9s  %-s  %-s" $name $direction $clock $setup $hold $setup_register $hold_register]
}
close $channel
puts "port clock: wrote [llength $rows] ports to $endpoints_file, [expr {[llength $rows] - [llength $tied]}] timed and [llength $tied] tied"
if {[llength $tied]} { puts "port clock: tied to a constant, no path to time: [join $tied { }]" }

# Print the worst of each side and judge it
if {[llength $untimed]} {
  puts "port clock: [llength $untimed] port checks have no timed path, the first: [lrange $untimed 0 5]"
  lappend problems "[llength $untimed] port checks have no timed path"
}
foreach side {max min} {
  set word [dict get $side_name $side]
  if {![llength $slacks($side)]} continue
  lassign [lindex [lsort -real -index 1 $slacks($side)] 0] name slack direction register
  set note "not judged"
  if {$min_slack ne "" && $side in $judged} {
    set note [expr {[llength $below($side)] ? "FAIL, below $min_slack ps at [llength $below($side)] of [llength $slacks($side)] ports" : "PASS, none of [llength $slacks($side)] ports below $min_slack ps"}]
  }
  puts [format "port clock: %s worst %s slack %+.1f ps at %s (%s, %s %s), %s" \
    $corner $word $slack $name $direction [expr {$direction eq "input" ? "to" : "from"}] $register $note]
  if {$min_slack ne "" && $side in $judged && [llength $below($side)]} {
    foreach entry [lsort -real -index 1 $below($side)] {
      puts [format "port clock:   %s %-18s %+.1f ps" $word {*}$entry]
    }
    lappend problems "$word slack below $min_slack ps at $corner at [llength $below($side)] of [llength $slacks($side)] ports"
  }
}

if {[llength $problems]} { fail [join $problems "; "] }
if {$reference eq "" && $min_slack eq ""} {
  puts "port clock: done, nothing judged"
} else {
  puts "port clock: PASS, $corner"
}
