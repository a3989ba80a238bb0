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
set started [clock seconds]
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

# Name the corner from the sequential library's own conditions
set sequential [lsearch -inline -glob $libraries *SEQ_LVT_TT*]
set handle [open $sequential]
set header [read $handle 4000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] ||
    ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
  fail "no nominal voltage or temperature in $sequential"
}
puts [format "power: corner TT, %.2f V, %s C" $voltage $temperature]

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
puts "power: reading $activity_file at [expr {[clock seconds] - $started}] s"
source $activity_file
set unmatched {}
set applied 0
set net_density [dict create]
foreach {name density duty} $activity_nets {
  # Look up an escaped name, such as a kept wire's, with its brackets escaped
  set lookup $name
  if {[string index $lookup 0] eq "\\"} {
    set lookup [string map {\[ \\\[ \] \\\]} [string range $lookup 1 end]]
  }
  set net [get_nets -quiet $lookup]
  if {$net eq ""} {
    lappend unmatched $name
    continue
  }
  dict set net_density [get_full_name $net] $density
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
puts "power: activity applied at [expr {[clock seconds] - $started}] s"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Report the power groups
puts "power: power report at [expr {[clock seconds] - $started}] s"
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

# Sort the cells into clock tree, clock gates, registers and logic
# The tree is followed from the clock ports through buffers, inverters and
# clock gates down to the first register or macro clock pin. Each cell carries
# the switching power of the nets that it drives. A clock's source is a port
# pin, whose net the timer finds only by name.
puts "power: sorting the cells at [expr {[clock seconds] - $started}] s"
set tree_cells [dict create]
set gate_cells [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[catch {get_nets -of_objects $source} net] || $net in {"" NULL}} {
      set net [get_nets -quiet [get_full_name $source]]
    }
    if {$net in {"" NULL}} { fail "no net on the clock source [get_full_name $source]" }
    lappend frontier $net
  }
}
set visited [dict create]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net in {"" NULL} || [dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell in {"" NULL}} continue
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      dict set gate_cells [get_full_name $cell] $cell
      lappend frontier [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set tree_cells [get_full_name $cell] $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend frontier [get_nets -quiet -of_objects $output]
      }
    }
  }
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $gate_cells $name] && ![string match fake* [get_property $cell ref_name]]} {
    dict set register_cells $name $cell
  }
}
puts [format "power: clock network of %d buffers and inverters and %d clock gates, %d registers" \
  [dict size $tree_cells] [dict size $gate_cells] [dict size $register_cells]]

# Add up each part from the cells' own power
puts "power: adding up the parts at [expr {[clock seconds] - $started}] s"
set scene [sta::cmd_scene]
set split [dict create clock_tree {0.0 0} clock_gates {0.0 0} registers {0.0 0} combinational {0.0 0} macros {0.0 0}]
set macro_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match fake* [get_property $cell ref_name]]} {
    set part macros
    lappend macro_cells $cell
  } elseif {[dict exists $gate_cells $name]} {
    set part clock_gates
  } elseif {[dict exists $tree_cells $name]} {
    set part clock_tree
  } elseif {[dict exists $register_cells $name]} {
    set part registers
  } else {
    set part combinational
  }
  lassign [dict get $split $part] watts count
  set watts [expr {$watts + [lindex [sta::instance_power $cell $scene] 3]}]
  dict set split $part [list $watts [incr count]]
}
set sum 0.0
dict for {part entry} $split {
  lassign $entry watts count
  set sum [expr {$sum + $watts}]
  puts [format "power: %s split %-13s %10.6f mW %6d cells" $run $part [expr {$watts * 1e3}] $count]
}
set total [dict get $groups Total]
if {abs($sum - $total) > 1e-3 * $total} {
  fail [format "the split adds up to %.6f mW, the report to %.6f mW" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
}

# Count each macro's clock edges in the window
# The macros' own power tables are placeholders, so the report sets the
# specification's figure beside a share of it by clock activity. A two-port
# macro counts by the busier of its two clocks.
set period [get_property [get_clocks clk] period]
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_cells] {
  set edges 0.0
  set clocks 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $net_density [get_full_name $net]]} {
      fail "no activity on the clock pin [get_full_name $pin]"
    }
    set edges [expr {max($edges, [dict get $net_density [get_full_name $net]] * $period / 2.0)}]
    incr clocks
  }
  if {$clocks == 0} { fail "no clock pin on [get_full_name $cell]" }
  puts [format "power: %s macro %s %s edges per cycle %.4f timer %.6f mW" $run [get_full_name $cell] \
    [get_property $cell ref_name] $edges [expr {[lindex [sta::instance_power $cell $scene] 3] * 1e3}]]
}

# Leave out the macros, whose views carry only placeholder power tables
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "power: %s standard cells %.6f mW, macros %.6f mW left out, total %.6f mW" \
  $run [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]
