# Clock gate edge case

set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow-corner regular-Vt cells
foreach group {SEQ INVBUF SIMPLE} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*] 0]
}
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_verilog $here/icg_edge.v
link_design icg_edge
read_sdc $here/icg_edge.sdc

# Report the rising clock edge at each flop, with se held low, held high and free.
# Each gate's enable is tied high, free, or the inverse of se.
foreach {label value} {"se held at 0" 0 "se held at 1" 1 "se free" free} {
  unset_case_analysis [get_ports se]
  if {$value ne "free"} { set_case_analysis $value [get_ports se] }
  set found {}
  foreach flop {flop_tied flop_free flop_inverted} {
    sta::redirect_string_begin
    report_arrival [get_pins $flop/CLK]
    set text [sta::redirect_string_end]
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      lappend found "$flop rises at $late ps"
    } else {
      lappend found "$flop has no rising edge"
    }
  }
  puts "gate edge: $label: [join $found {, }]"
}

# List the gates' clock arcs with se held at 0
unset_case_analysis [get_ports se]
set_case_analysis 0 [get_ports se]
foreach gate {gate_tied gate_free gate_inverted} {
  puts "gate edge: arcs of $gate with se held at 0"
  report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
}
