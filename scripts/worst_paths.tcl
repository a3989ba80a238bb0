# Worst setup paths of the core clock

proc fail {message} {
  puts "worst paths: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set corner SS
set clock_name clk
set netlist_file [setting WORST_PATHS_NETLIST]
set spef_file [setting WORST_PATHS_SPEF]
set sdc_files [setting WORST_PATHS_SDC]
set report_file [setting WORST_PATHS_REPORT]
set count [setting WORST_PATHS_COUNT 20]
set below_ps [setting WORST_PATHS_BELOW_PS 50]
if {![string is integer -strict $count] || $count < 1} { fail "WORST_PATHS_COUNT is not a positive whole number: $count" }
if {![string is double -strict $below_ps]} { fail "WORST_PATHS_BELOW_PS is not a number: $below_ps" }
foreach file [list $netlist_file $spef_file {*}$sdc_files] {
  if {![file exists $file]} { fail "cannot read $file" }
}
set platform [setting FLOW_HOME]/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
puts "worst paths: $clock_name at $corner in functional mode"

# Read the corner's cell libraries and the memories
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library at $corner, found [llength $found]" }
    lappend libraries {*}$found
  }
}
foreach memory $memories {
  set library $platform/lib/NLDM/$memory.lib
  if {![file exists $library]} { fail "cannot read $library" }
  lappend libraries $library
}
puts "worst paths: reading [llength $libraries] libraries"
foreach library $libraries { read_liberty $library }

# Read the routed netlist and its wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
puts "worst paths: reading $netlist_file"
read_verilog $netlist_file
link_design jhansi_ppe
puts "worst paths: reading $spef_file"
read_spef $spef_file

# Check that the wires of every driver are annotated
# A driver whose net has no load has no wire to annotate, and is only named.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section some; continue }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0} {
    puts "worst paths: $name drives no load, so its net has no wire"
    incr unannotated -1
  }
}
if {$unannotated + $partial > 0} { fail "$unannotated drivers without parasitics and $partial with only some" }
puts "worst paths: parasitics on every driver"

# Disconnect tied-high gate enables, since the timer passes no edge through
# a clock gate whose enable is a tie cell
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set net [get_nets -quiet -of_objects $enable]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "worst paths: untying the enable of [get_full_name $gate]"
      disconnect_pin [get_full_name $net] $enable
    }
  }
}

# Read the functional constraints against the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "worst paths: reading $sdc"
  read_sdc $sdc
}
if {[llength [get_clocks -quiet $clock_name]] != 1} { fail "the constraints define no clock $clock_name" }
set_propagated_clock [all_clocks]

# Convert the timer's time unit to ps
set ps_per_unit [expr {[sta::time_ui_sta 1] * 1e12}]
set period_ps [expr {[get_property [get_clocks $clock_name] period] * $ps_per_unit}]

# Rank the endpoints of the clock's group by their worst slack
# The group holds register-to-register, input and output paths captured by
# the clock. A pin reached by rise and fall is kept once, at its worst. Only
# names and slacks are kept, because the next search frees these paths.
set worst [dict create]
foreach end [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  set pin [get_property $end endpoint]
  set endpoint [get_full_name $pin]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
  dict set worst $endpoint [list $slack $pin]
}
set endpoints [dict size $worst]
puts "worst paths: $endpoints endpoints of $clock_name timed"
if {$endpoints == 0} { fail "no setup path of $clock_name found" }
set ranked [lsort -real -index 1 [lmap {endpoint entry} $worst { list $endpoint {*}$entry }]]

# Trace one endpoint's worst path again: slack, start, arrival and the cells
# between start and end
proc trace_path {endpoint pin} {
  set ends [find_timing_paths -to $pin -path_delay max -path_group $::clock_name -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { fail "no path to $endpoint when traced again" }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set ends_cells {}
  foreach side [list $start $pin] {
    if {![$side is_top_level_port]} { lappend ends_cells [get_full_name [get_cells -of_objects $side]] }
  }
  set cells {}
  set points [get_property $end points]
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} continue
    set cell [get_full_name [get_cells -of_objects $point_pin]]
    if {$cell ni $cells && $cell ni $ends_cells} { lappend cells $cell }
  }
  set arrival [get_property [lindex $points end] arrival]
  return [list [get_property $end slack] [get_full_name $start] $arrival [llength $cells]]
}

# Trace the worst paths and the endpoints below the threshold
set paths {}
foreach entry $ranked {
  lassign $entry endpoint slack pin
  set slack_ps [expr {$slack * $ps_per_unit}]
  if {[llength $paths] >= $count && $slack_ps >= $below_ps} break
  lassign [trace_path $endpoint $pin] traced start arrival depth
  if {abs($traced - $slack) * $ps_per_unit > 0.05} {
    fail [format "the path to %s traced again has %.2f ps of slack, not %.2f ps" $endpoint \
      [expr {$traced * $ps_per_unit}] $slack_ps]
  }
  lappend paths [list $slack_ps $start [expr {$arrival * $ps_per_unit}] $depth $endpoint]
}

# Write the worst paths
if {[catch {open $report_file w} channel]} { fail "cannot write $report_file: $channel" }
puts $channel [format "# Worst setup paths of %s at %s, functional mode, period %.0f ps, propagated clocks, the constraints' derates" \
  $clock_name $corner $period_ps]
puts $channel "# Netlist $netlist_file, parasitics $spef_file"
puts $channel "# Depth counts the cells between start and end, buffers and inverters included"
puts $channel [format "# %-4s %4s %9s %10s %5s  %-s  %-s" path rank slack_ps arrival_ps depth startpoint endpoint]
set rank 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  lassign $path slack start arrival depth endpoint
  incr rank
  puts $channel [format "%-6s %4d %9.1f %10.1f %5d  %-s  %-s" path $rank $slack $arrival $depth $start $endpoint]
}

# Write every endpoint below the threshold
set below {}
foreach path $paths {
  if {[lindex $path 0] < $below_ps} { lappend below $path }
}
puts $channel [format "# Endpoints of %s below %s ps, each with the start of its worst path" $clock_name $below_ps]
puts $channel [format "# %-8s %9s  %-s  %-s" endpoint slack_ps startpoint endpoint]
foreach path $below {
  lassign $path slack start arrival depth endpoint
  puts $channel [format "%-10s %9.1f  %-s  %-s" endpoint $slack $start $endpoint]
}
puts $channel [format "summary endpoints %d below_ps %g count %d paths %d" $endpoints $below_ps [llength $below] $rank]
close $channel

lassign [lindex $paths 0] slack start arrival depth endpoint
puts [format "worst paths: worst slack %+.1f ps, from %s to %s" $slack $start $endpoint]
puts [format "worst paths: %d of %d endpoints below %s ps" [llength $below] $endpoints $below_ps]
puts "worst paths: wrote $rank paths to $report_file"
