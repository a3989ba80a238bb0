# Jhansi-PPE synthesis

lassign $argv out_dir threads parameters
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synthesis: [llength $sources] sources into $out_dir, $threads threads"

set_thread_count $threads

# Read the slow-corner cells, low Vt first for the units
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# Read regular Vt only for the port driver of the constraints and the clock gate that the RTL places
lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]
lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*]
puts "synthesis: reading [llength $cell_libs] cell libraries"
read_liberty $cell_libs

# Read the memories last, because their views are in ns and pF
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set memory_libs [lmap memory $memories { string cat $platform/lib/NLDM/$memory.lib }]
read_liberty $memory_libs

# List the libraries for the equivalence check
set library_list [open $out_dir/libraries.txt w]
puts $library_list [join [concat $cell_libs $memory_libs] \n]
close $library_list

# Give the wire estimate the process layers
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef]
read_lef [lmap memory $memories { string cat $platform/lef/$memory.lef }]

# Bar regular Vt, the platform's weak cells, scan flip-flops and clock gates.
# Bar also the flip-flops without a scan twin, because the layout swaps every
# flip-flop for its scan version.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Bar the full adder. It comes in one weak size, so repair cannot speed up a
# chain of them: the multiplier's carry-save rows missed by 175 ps at placement
# with it and met with 82 ps to spare without it, for 11% more cells.
set_dont_use {FAx1_ASAP7_75t_*}

# Allow the clock gate cell that the RTL places
unset_dont_use ICGx1_ASAP7_75t_R

# Allow the flop with an asynchronous reset for the TAP, which is outside the
# scan chains and is cleared by its test reset without a clock
unset_dont_use DFFASRHQNx1_ASAP7_75t_L

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl_options [list -top jhansi_ppe]
foreach parameter [split $parameters ,] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $sources
link_design
puts "synthesis: design linked"

# Write the reference for the equivalence check
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Keep the clock gates that the RTL places, the tied ones too
set gates [get_cells -hierarchical *u_cell]
puts "synthesis: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Read the functional constraints
foreach sdc {clocks_func.sdc derates.sdc interfaces.sdc crossings.sdc} {
  read_sdc -read_dir /opt/signoff [file normalize constraints/$sdc]
}

# Count the port budgets from the registers' clock, as the constraints mean
# them, since synthesis would else move them by its own estimate of the tree
set_clock_latency 0 [all_clocks]

# Derate late paths 5% more than sign-off does, to leave room for what
# placement, the clock tree and repair lose
set_timing_derate -late 1.10

# Build the netlist at high effort. It takes five times as long and saved
# 1.1% of area at 1 GHz, which keeps the placed utilization in its band with
# the register files' and the multiply/divide unit's operand isolation.
puts "synthesis: building"
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reports
write_netlist $out_dir/jhansi_ppe.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
puts "synthesis: wrote $out_dir/jhansi_ppe.v"
