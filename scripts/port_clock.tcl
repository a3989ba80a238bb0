# Clock arrival at the port registers

proc fail {message} {
  puts "port clock: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set corner [setting PORT_CLOCK_CORNER]
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
puts "port clock: $corner corner"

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
foreach file [list $netlist_file $spef_file] {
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
foreach sdc [setting PORT_CLOCK_SDC] {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  read_sdc $sdc
}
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
set failures 0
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
    incr failures
    continue
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set reference [mean_clock_arrival $clock]
  puts [format "port clock: %s %-7s %5d port registers, arrival %.1f to %.1f ps, mean %.1f ps; mean of all registers %.1f ps" \
    $corner $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $reference]
}
if {$failures} { fail "$failures clocks lack arrivals" }
puts "port clock: done"
