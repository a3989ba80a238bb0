# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back to its port
# The trace passes clock gates from CLK and buffers or inverters from A.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Find flops and their clock domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  lappend flops $inst
  dict set domain $inst [clock_port [$inst findITerm CLK]]
}

# Mark the synchroniser flops by their wrapper register names
# A pattern that marks nothing means the names have drifted, so it stops the run.
set synchroniser [dict create]
foreach pattern $::env(SCAN_EXCLUDE) {
  set matched 0
  foreach inst $flops {
    if {[string match $pattern [$inst getName]]} {
      dict set synchroniser $inst $pattern
      incr matched
    }
  }
  if {$matched == 0} {
    utl::error FLW 930 "Scan exclusion $pattern matches no flop."
  }
}

# Swap the rest for scan twins of the same drive and Vt
# Flops on the test clock and flops without a twin (asynchronous reset, Q
# output) stay as they are. The enable goes to scan_en now and the scan input
# is joined when the chains are stitched after global placement.
set scan_domains $::env(SCAN_CLOCKS)
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set clock [dict get $domain $inst]
  if {[dict exists $synchroniser $inst]} {
    dict incr kept "synchroniser"
    continue
  }
  if {$clock ni $scan_domains} {
    dict incr kept "clock '$clock'"
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "No scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for $name."
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbStringProperty_create $scan_flop scan_clock $clock
  incr swapped
}

# Hold scan_en as it is until the chains are stitched
# Placement would otherwise buffer it for the placement of the moment, with
# inverter pairs that the stitch step can't tell from logic.
$scan_enable setDoNotTouch 1

# Count the scan flops by Vt
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} { dict incr flavours $vt }
}
puts "Scan swap: $swapped flops take scan twins, by Vt [lsort -stride 2 $flavours]"
dict for {reason count} $kept {
  puts "Scan swap: $count flops kept, $reason"
}
