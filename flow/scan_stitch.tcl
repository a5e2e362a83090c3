# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set clock_chains 15

# Find the net of a port, making one if it has none
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Find the center of an instance
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock gate above a clock pin, through buffers and inverters
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Find the mean location of some flops
proc centroid {flops} {
  set xs [lmap flop $flops { lindex [center $flop] 0 }]
  set ys [lmap flop $flops { lindex [center $flop] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Walk some flops from a point, each time to the nearest one left
proc nearest_walk {flops x y} {
  set left [lmap flop $flops { list $flop {*}[center $flop] }]
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend walk $flop
    set left [lreplace $left $best $best]
  }
  return $walk
}

# Order one chain's flops group by group
# A link between two flops under one clock gate shares the clock path down to the gate and holds without a cell,
# while a link between gates loses the derate on the paths its flops do not share (release 2.1: 20 of 3,247
# links within a gate took a hold cell, 7,511 of 9,683 between gates). The groups west of the chain's middle are
# taken going north and the others going south, so that both ends lie at the south edge, where the chain's pins
# are. The southbound half is walked back from its south end.
proc order_chain {flops} {
  set pieces [dict create]
  foreach flop $flops {
    dict lappend pieces $::group_of($flop) $flop
  }
  set xs [lsort -integer [lmap flop $flops { lindex [center $flop] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  dict for {group members} $pieces {
    lassign [centroid $members] x y
    if {$x <= $middle} {
      lappend west [list $group $y]
    } else {
      lappend east [list $group $y]
    }
  }
  set north {}
  set x [lindex $xs 0]
  set y 0
  foreach entry [lsort -integer -index 1 $west] {
    set walk [nearest_walk [dict get $pieces [lindex $entry 0]] $x $y]
    lappend north {*}$walk
    lassign [center [lindex $walk end]] x y
  }
  set south {}
  set x [lindex $xs end]
  set y 0
  foreach entry [lsort -integer -index 1 $east] {
    set walk [nearest_walk [dict get $pieces [lindex $entry 0]] $x $y]
    lappend south {*}$walk
    lassign [center [lindex $walk end]] x y
  }
  return [concat $north [lreverse $south]]
}

# Group the scan flops by clock and clock gate
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    error "scan flop [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  dict lappend by_clock $root $inst
  set group_of($inst) [gate_above [$inst findITerm CLK]]
}

# Split the ungated clk flops into one group a chain, west to east
# They hang on leaves near the tree's root wherever they are placed, so place alone groups them.
set ungated {}
foreach flop [dict get $by_clock clk] {
  if {$group_of($flop) eq "none"} {
    lappend ungated [list $flop [lindex [center $flop] 0]]
  }
}
set ungated [lmap entry [lsort -integer -index 1 $ungated] { lindex $entry 0 }]
set count [llength $ungated]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  foreach flop [lrange $ungated [expr {$chain * $count / $clock_chains}] [expr {($chain + 1) * $count / $clock_chains - 1}]] {
    set group_of($flop) none_$chain
  }
}

# Line the clk groups up west to east and cut them into chains of equal count
# Groups go by their mean x and each group's flops by x, so a cut splits a group between neighbouring chains.
set groups [dict create]
foreach flop [dict get $by_clock clk] {
  dict lappend groups $group_of($flop) $flop
}
set lined {}
dict for {group members} $groups {
  lappend lined [list $members [lindex [centroid $members] 0]]
}
set clock_flops {}
foreach entry [lsort -integer -index 1 $lined] {
  set members [lmap flop [lindex $entry 0] { list $flop [lindex [center $flop] 0] }]
  lappend clock_flops {*}[lmap item [lsort -integer -index 1 $members] { lindex $item 0 }]
}
puts "Scan: [dict size $groups] groups of clk flops, [llength $ungated] of the flops ungated"
set chains {}
set count [llength $clock_flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  lappend chains [order_chain [lrange $clock_flops $first $last]]
}
lappend chains [order_chain [dict get $by_clock pclk]]

# Count the links between groups and their length
set crossings 0
set length 0
foreach flops $chains {
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {$group_of($launch) ne $group_of($capture)} {
      incr crossings
    }
    lassign [center $launch] x y
    lassign [center $capture] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
  }
}
puts [format "Scan: %d links between groups, links %.1f um long in all" $crossings \
  [expr {double($length) / [$block getDbUnitsPerMicron]}]]

# Stitch each chain from scan_in to scan_out
# Chains hang off the QN outputs, so each link inverts the shifted data.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net scan_in\[$chain\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop in place of the tie
  # Synthesis may have put a buffer between the tie and the port, and that buffer is kept and rewired.
  set out_net [port_net scan_out\[$chain\]]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set cell [$driver getInst]
  if {[string match TIE* [[$cell getMaster] getName]]} {
    $driver disconnect
    odb::dbInst_destroy $cell
    set cell [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$cell findITerm Y] connect $out_net
  } else {
    set tie_net [[$cell findITerm A] getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || ![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$cell getName], neither a tie cell nor a buffer of one"
    }
    [$cell findITerm A] disconnect
    if {[$tie_net getITermCount] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  [$cell findITerm A] connect $previous
  $cell setLocation {*}[[lindex $flops end] getLocation]
  $cell setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $flops] flops on [clock_root [[lindex $flops 0] findITerm CLK]]"
}

# Split pins into groups of neighbors
proc neighbor_groups {pins size} {
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set located [lmap pin $pins { list $pin {*}[center [$pin getInst]] }]
  set located [lsort -integer -index 1 $located]
  set per_column [expr {([llength $located] + $columns - 1) / $columns}]
  set found {}
  for {set first 0} {$first < [llength $located]} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $located $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $size} {
      lappend found [lmap entry [lrange $column $start [expr {$start + $size - 1}]] { lindex $entry 0 }]
    }
  }
  return $found
}

# Buffer scan_en as a tree
set scan_enable [port_net scan_en]
set fanout 24
set sinks [$scan_enable getITerms]
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set inputs {}
  foreach group [neighbor_groups $sinks $fanout] {
    set name scan_enable_${level}_[llength $inputs]
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set xs [lmap pin $group { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $group { lindex [center [$pin getInst]] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set sinks $inputs
  incr level
}
foreach pin $sinks {
  $pin connect $scan_enable
}
puts "Scan enable: $buffers buffers in $level levels"
