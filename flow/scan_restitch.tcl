# Scan chain order by clock leaf

set block [ord::get_db_block]

# Find the flop whose scan input a net reaches, through plain buffers
proc next_scan_pin {net end_inst} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $end_inst} { return $iterm }
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend ::chain_buffers $inst
      set found [next_scan_pin [[$inst findITerm Y] getNet] $end_inst]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Walk each chain from its input gate to its output gate
set chains {}
set ::chain_buffers {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set start [$block findInst scan_in_gate_$index]
  set end [$block findInst scan_out_gate_$index]
  if {$start eq "NULL" || $end eq "NULL"} {
    utl::error FLW 950 "Scan chain $index has no gate at its input or output."
  }
  set members {}
  set net [[$start findITerm Y] getNet]
  while 1 {
    set iterm [next_scan_pin $net $end]
    if {$iterm eq ""} { utl::error FLW 951 "Scan chain $index breaks after [llength $members] flops." }
    set inst [$iterm getInst]
    if {$inst eq $end} break
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clock [[odb::dbStringProperty_find [lindex $members 0] scan_clock] getValue]
  lappend chains [list $index $clock $members]
}

# Find the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order items by nearest neighbour from a point
# Each item is a list of x, y and its payload.
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item x y
  }
  return $ordered
}

# Find the mean point of a list of items
proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Find the net one level above a clock net, at the input of its driver
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
    }
  }
  return [$net getName]
}

# Reorder each clock's flops by leaf clock net, and cut them into the clock's
# chains at their old lengths
# Leaves are grouped under the net that feeds them, so that a chain passes
# from one leaf to a sibling, and each step runs by nearest neighbour.
set leaf_links 0
set links 0
foreach clock [lsort -unique [lmap chain $chains { lindex $chain 1 }]] {
  set own [lsearch -all -inline -index 1 $chains $clock]
  set flops [concat {*}[lmap chain $own { lindex $chain 2 }]]
  set tree [dict create]
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend tree [parent_net $leaf] [$leaf getName] $inst
  }
  set parents {}
  dict for {parent entries} $tree {
    set leaves [dict create]
    foreach {leaf inst} $entries { dict lappend leaves $leaf $inst }
    set leaf_items {}
    dict for {leaf members} $leaves {
      set points [lmap inst $members { concat [centre $inst] [list $inst] }]
      lappend leaf_items [concat [centroid $points] [list $points]]
    }
    lappend parents [concat [centroid $leaf_items] [list $leaf_items]]
  }
  set order {}
  lassign [centre [$block findInst scan_in_gate_[lindex $own 0 0]]] x y
  foreach parent [nearest_order $parents $x $y] {
    foreach leaf [nearest_order [lindex $parent 2] $x $y] {
      foreach flop [nearest_order [lindex $leaf 2] $x $y] {
        lappend order [lindex $flop 2]
        lassign $flop x y
      }
    }
  }

  # Stitch the chains again
  set first 0
  foreach chain $own {
    lassign $chain index clock members
    set count [llength $members]
    set previous [[[$block findInst scan_in_gate_$index] findITerm Y] getNet]
    set previous_leaf ""
    foreach inst [lrange $order $first [expr {$first + $count - 1}]] {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} { incr leaf_links }
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    set output [[$block findInst scan_out_gate_$index] findITerm A]
    $output disconnect
    $output connect $previous
    incr first $count
  }
}

# Remove chain buffers that drive nothing now
foreach inst [lsort -unique $::chain_buffers] {
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "Scan order: $leaf_links of $links chain links stay on one clock leaf net"
