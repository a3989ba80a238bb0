# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)

# Group the scan flops by clock, in the order of the scan clocks
set flops [dict create]
foreach clock $::env(SCAN_CLOCKS) {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_clock]
  if {$property eq "NULL" || $property eq ""} continue
  dict lappend flops [$property getValue] $inst
}
dict for {clock members} $flops {
  if {[llength $members] == 0} { dict unset flops $clock }
}
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
if {$total == 0} {
  utl::error FLW 920 "No flop carries the scan clock mark that the swap step gives."
}

# Share the chains among the clocks
# Each clock gets chains in proportion to its flops, at least one, so that the
# longest chain is as short as the clock split allows.
set shares [dict create]
set given 0
dict for {clock members} $flops {
  set share [expr {max(1, int(double($chain_count) * [llength $members] / $total))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set longest ""
  dict for {clock members} $flops {
    set length [expr {double([llength $members]) / [dict get $shares $clock]}]
    if {$longest eq "" || $length > [lindex $longest 1]} { set longest [list $clock $length] }
  }
  dict incr shares [lindex $longest 0]
  incr given
}
if {$given > $chain_count} {
  utl::error FLW 921 "[dict size $flops] scan clocks need more than $chain_count chains."
}

# Order each clock's flops along a serpentine of row bands
# The bands run east and west in turn, so consecutive flops stand close, and
# each chain takes an equal run of the path.
set core_height [expr {double([$core dy]) / $dbu}]
set chain 0
set chains {}
dict for {clock members} $flops {
  set share [dict get $shares $clock]
  set band [expr {max(2.0, $core_height / (2 * $share))}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {int(double($y - [$core yMin]) / $dbu / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set count [llength $ordered]
  for {set i 0} {$i < $share} {incr i} {
    set first [expr {$i * $count / $share}]
    set last [expr {($i + 1) * $count / $share - 1}]
    lappend chains [list $chain $clock [lrange $ordered $first $last]]
    incr chain
  }
}

# Release scan_en for the stitch
# The swap step held it untouched through global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0

# Place an AND gate with scan_en beside a scan port
proc add_scan_gate {name input_net output_net port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set gate [odb::dbInst_create $block $master $name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $output_net
}

# Stitch each chain from scan_in to scan_out
# ASAP7 scan flops have only QN, so every chain inverts at each stage. Both
# ends pass an AND gate with scan_en, because the timer ignores a scan flop's
# enable: with scan_en held low, functional mode then has no path from the
# scan inputs or to the scan outputs, and shift mode still times them.
foreach entry $chains {
  lassign $entry index clock members
  set input [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $input_net
  }
  set output [$block findBTerm "scan_out\[$index\]"]

  # Gate the scan input
  set gated_input [odb::dbNet_create $block scan_in_gated_$index]
  add_scan_gate scan_in_gate_$index $input_net $gated_input $input

  # Chain the flops
  set previous $gated_input
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Take the output off its tie
  set old_net [$output getNet]
  $output disconnect
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
  }

  # Gate the scan output
  set output_name "scan_out\[$index\]"
  if {[$block findNet $output_name] ne "NULL"} { set output_name scan_out_gated_$index }
  set output_net [odb::dbNet_create $block $output_name]
  $output connect $output_net
  add_scan_gate scan_out_gate_$index $previous $output_net $output
  puts "Scan stitch: chain $index on $clock, [llength $members] flops between two scan_en gates"
}

# Split a list of pins into groups of at most size, halving along the wider side
proc split_by_location {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]
}

# Drive one group of pins from a new buffer at their centre
proc add_buffer {group master name input_net} {
  set block [ord::get_db_block]
  set xs [lmap item $group { lindex $item 0 }]
  set ys [lmap item $group { lindex $item 1 }]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_output]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $output_net
  }
  return [list $x $y [$buffer findITerm A]]
}

# Gather the scan enables
# The swap step held scan_en untouched through placement, so every enable
# still hangs on the port's net, the gates of the chain ends with them.
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $x $y $iterm]
}

# Build the scan enable tree
# Leaves drive at most 32 enables each, and trunks at most 12 leaves. The
# cells are kept from repair, which would take the tree apart.
set leaves {}
set index 0
foreach group [split_by_location $sinks 32] {
  lappend leaves [add_buffer $group [$db findMaster $::env(SCAN_ENABLE_LEAF_CELL)] scan_enable_leaf_$index $scan_enable]
  incr index
}
set trunks {}
set index 0
foreach group [split_by_location $leaves 12] {
  lappend trunks [add_buffer $group [$db findMaster $::env(SCAN_ENABLE_TRUNK_CELL)] scan_enable_trunk_$index $scan_enable]
  incr index
}
set_dont_touch [get_cells scan_enable_*]

# Join the new buffers to the supply nets
global_connect
puts "Scan stitch: scan_en drives [llength $trunks] trunk buffers, [llength $leaves] leaf buffers, [llength $sinks] enables"
