# Layout read for the checks

# Read the corner's cells, the memories and a DEF
# Callers give LAYOUT_CORNER (SS, TT or FF) and LAYOUT_DEF, and a proc named
# fail that ends the run.
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(LAYOUT_CORNER)_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library at $::env(LAYOUT_CORNER), found [llength $found]" }
    lappend libraries {*}$found
  }
}
foreach memory $memories { lappend libraries $platform/lib/NLDM/$memory.lib }
foreach library $libraries { read_liberty $library }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
if {![file exists $::env(LAYOUT_DEF)]} { fail "cannot read $::env(LAYOUT_DEF)" }
read_def $::env(LAYOUT_DEF)
