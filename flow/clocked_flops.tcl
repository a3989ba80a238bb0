# Flops without a clock edge

proc fail {message} {
  puts "unclocked flops: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set mode [setting CLOCKED_MODE]
set sdc_files [setting CLOCKED_SDC]
puts "unclocked flops: mode $mode, [setting LAYOUT_DEF]"

# Read the slow-corner cells, the memories and the layout
set ::env(LAYOUT_CORNER) SS
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints and propagate the clocks
foreach sdc $sdc_files {
  if {![file exists $sdc]} { fail "cannot read $sdc" }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Report the clocks and the endpoints without a check
report_clock_properties
check_setup -verbose -unconstrained_endpoints > [setting CLOCKED_REPORT]
set handle [open [setting CLOCKED_REPORT]]
set unconstrained [regexp -all -line {^  \S} [read $handle]]
close $handle
puts "unclocked flops: $unconstrained unconstrained endpoints in $mode, listed in [setting CLOCKED_REPORT]"

# Find the active edge at every flop and latch
# Falling-edge flops take the clock's fall, latches either edge.
set flops 0
set missing {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $pin] != 1} { fail "[get_full_name $cell] ($master) has [llength $pin] clock pins" }
  incr flops
  switch -regexp -- $master {
    {^(S?DFFL|ASYNC_DFFL)} { set pattern {v\) r [-:.0-9]+ f [0-9]} }
    {^(DHL|DLL)} { set pattern {\) r [0-9]|\) r [-:.0-9]+ f [0-9]} }
    default { set pattern {\^\) r [0-9]} }
  }
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp $pattern $text]} { lappend missing [get_full_name $cell] }
}
puts "unclocked flops: $flops flops and latches checked in $mode"
if {$flops == 0} { fail "no flop found" }
if {[llength $missing]} {
  fail "[llength $missing] in $mode get no active clock edge, the first: [join [lrange $missing 0 9] {, }]"
}
puts "unclocked flops: none in $mode"
