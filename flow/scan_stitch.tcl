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

# Order flops up one half of a strip and down the other
# Both ends of the chain then lie at the south edge, where its pins are.
proc up_and_down {flops} {
  set placed [lmap flop $flops { list $flop {*}[center $flop] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Group the scan flops by clock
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
}

# Cut the clk flops into strips of equal count, west to east
set clock_flops [lmap flop [dict get $by_clock clk] { list $flop [lindex [center $flop] 0] }]
set clock_flops [lmap entry [lsort -integer -index 1 $clock_flops] { lindex $entry 0 }]
set chains {}
set count [llength $clock_flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  lappend chains [up_and_down [lrange $clock_flops $first $last]]
}
lappend chains [up_and_down [dict get $by_clock pclk]]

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
