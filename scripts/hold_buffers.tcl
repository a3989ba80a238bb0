# Hold buffer survey

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DESIGN).odb $::env(HOLD_DESIGN).sdc
set block [ord::get_db_block]
set out_dir $::env(HOLD_REPORT_DIR)
file mkdir $out_dir

# Time one mode against the built tree
proc use_mode {files} {
  set ::clock_tree_built 1
  foreach file $files {
    source $file
  }
  set_propagated_clock [all_clocks]
}
use_mode $::env(BACKEND_SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Find the hold buffers by the name that repair gives them
set ::hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set ::hold [$inst getName] $inst }
}
puts "Hold survey: [dict size $::hold] hold buffers in $::env(HOLD_DESIGN).odb"

# Follow each buffer to the pins that it finally drives
proc final_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $::hold [$load getName]]} {
      lappend sinks {*}[final_sinks $load]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
  return $sinks
}

# Write each buffer with its master, area and sinks
set dbu [$block getDbUnitsPerMicron]
set table [open $out_dir/buffers.tsv w]
set ::sink_pins [dict create]
dict for {name inst} $::hold {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set sinks [lsort -unique [final_sinks $inst]]
  foreach sink $sinks { dict set ::sink_pins $sink 1 }
  puts $table [join [list $name [$master getName] [format %.5f $area] [join $sinks ,]] \t]
}
close $table
puts "Hold survey: the buffers drive [dict size $::sink_pins] pins"

# Report the worst hold path into or through every such pin
# Register, macro and port pins end paths; a logic input is passed through.
proc report_sinks {file corner} {
  set ends {}
  set ports {}
  set inner {}
  foreach name [dict keys $::sink_pins] {
    if {[string first / $name] < 0} {
      lappend ports $name
    } elseif {[regexp {/(D|SI)$} $name] || [string match *u_macro/* $name]} {
      lappend ends $name
    } else {
      lappend inner $name
    }
  }
  set targets [concat [get_pins $ends] [get_ports -quiet $ports]]
  report_checks -path_delay min -corner $corner -to $targets -group_path_count 100000 -endpoint_path_count 1 \
    -fields {} -digits 1 > $file
  foreach name $inner {
    set handle [open $file a]
    puts $handle "Through: $name"
    close $handle
    report_checks -path_delay min -corner $corner -through [get_pins $name] -fields {} -digits 1 >> $file
  }
}

# Report them with the buffers, in the functional mode
foreach corner {fast slow} {
  report_sinks $out_dir/with_func_$corner.txt $corner
}

# Take the buffers out and report again in each mode
remove_buffers {*}[dict keys $::hold]
estimate_parasitics -placement
puts "Hold survey: hold buffers removed, [llength [$block getInsts]] instances left"
foreach {mode files} [list func $::env(BACKEND_SDC_FILE) shift $::env(SHIFT_SDC_FILES)] {
  use_mode $files
  foreach corner {fast slow} {
    report_sinks $out_dir/without_${mode}_$corner.txt $corner
  }
  puts "Hold survey: $mode reported without the buffers"
}
