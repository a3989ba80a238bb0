# Layout export as Verilog

read_db $::env(LAYOUT_ODB)

# Leave out the cells without logic
# Taps and fillers have no function, and the netlist is read against Liberty.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_VERILOG)
puts "Export: $::env(LAYOUT_VERILOG)"
