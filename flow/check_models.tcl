# Timing view check

# Read the block's ports from the netlist
# The cells stay black boxes, since only the ports are compared.
suppress_msg 198
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "Check: $::env(VIEWS_TOP) has [llength $ports] ports"

# Compare each model's pins with them
set failures 0
foreach model $::env(VIEWS_MODELS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  if {[catch {read_liberty $model} message]} {
    puts "Check: FAIL, $model can't be read: $message"
    incr failures
    continue
  }
  foreach library [lmap library [get_libs *] {get_name $library}] {
    if {$library ni $known} break
  }
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$::env(VIEWS_TOP)/*] {
    if {![$pin is_bus]} {
      lappend pins [get_name $pin]
    }
  }
  if {[lsort $pins] eq $ports} {
    puts "Check: $model has the [llength $pins] ports"
  } else {
    puts "Check: FAIL, $model has [llength $pins] ports, and they differ from the netlist's"
    incr failures
  }
}
if {$failures} {
  exit 1
}
