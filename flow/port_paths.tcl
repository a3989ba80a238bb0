# Input-to-output paths

proc fail {message} {
  puts "in-to-out paths: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set mode [setting PORT_PATHS_MODE]
set sdc_files [setting PORT_PATHS_SDC]
set clock_ports [setting PORT_PATHS_CLOCKS]
puts "in-to-out paths: mode $mode, [setting LAYOUT_DEF]"

# Read the slow-corner cells, the memories and the layout
set ::env(LAYOUT_CORNER) SS
source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]

# Plant a feed-through when asked, to see the check fail
# A buffer from pkt_valid drives a new output port.
if {[info exists ::env(PORT_PATHS_PLANT)] && $::env(PORT_PATHS_PLANT) eq "1"} {
  set net [odb::dbNet_create $block planted_out]
  set port [odb::dbBTerm_create $net planted_out]
  $port setIoType OUTPUT
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] planted_buffer]
  [$buffer findITerm A] connect [[$block findBTerm pkt_valid] getNet]
  [$buffer findITerm Y] connect $net
  puts "in-to-out paths: planted a buffer from pkt_valid to the new output planted_out"
}

# Read the mode's constraints
foreach sdc $sdc_files {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  read_sdc $sdc
}

# Sort the ports
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs [get_full_name $port] }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
puts "in-to-out paths: [llength $inputs] inputs without the clocks $clock_ports, [llength $outputs] outputs"
if {[llength $inputs] == 0 || [llength $outputs] == 0} { fail "no ports to trace" }

# Walk back from each output through nets and cell arcs
# The walk follows wires, logic, tristate enables, asynchronous set and clear,
# and open latches. It stops at clocked register and latch outputs and at arcs
# that the mode's case analysis disables. Exceptions do not stop it, so false
# and unconstrained paths count too.
set follow_roles {wire combinational "tristate enable" "tristate disable" "Reg Set/Clr" "Latch D to Q"}
set roles_seen [dict create]
set pairs {}
set visited_total 0
foreach output $outputs {
  set pin [sta::get_port_pin_error output [get_ports $output]]
  set queue [$pin vertices]
  set seen [dict create]
  foreach vertex $queue { dict set seen $vertex 1 }
  set reached {}
  while {[llength $queue]} {
    set vertex [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set vertex_pin [$vertex pin]
    if {[$vertex_pin is_top_level_port]} {
      set name [get_full_name $vertex_pin]
      if {$name in $inputs && $name ni $reached} { lappend reached $name }
    }
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      set role [$edge role]
      dict incr roles_seen $role
      if {$role ni $follow_roles} continue
      if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} continue
      set from [$edge from]
      if {[dict exists $seen $from]} continue
      dict set seen $from 1
      lappend queue $from
    }
    $iterator finish
  }
  incr visited_total [dict size $seen]
  foreach input [lsort -dictionary $reached] {
    lappend pairs [list $input $output]
  }
}
puts "in-to-out paths: walked $visited_total pins back from the outputs, arcs met by role: $roles_seen"
if {$visited_total < [llength $outputs]} { fail "the walk visited fewer pins than there are outputs" }

# Report each path found, with its timing in this mode
foreach pair $pairs {
  lassign $pair input output
  puts "in-to-out path: $mode: $input -> $output"
}
foreach pair [lrange $pairs 0 4] {
  lassign $pair input output
  report_checks -from [get_ports $input] -to [get_ports $output] -unconstrained -fields {fanout} -digits 1
}

if {[llength $pairs]} {
  set outputs_hit [lsort -unique [lmap pair $pairs { lindex $pair 1 }]]
  fail "$mode has [llength $pairs] input-to-output paths into [llength $outputs_hit] outputs: [join $outputs_hit {, }]"
}
puts "in-to-out paths: none in $mode"
