# Scan flop swap

set scan_enable [[$block findBTerm scan_en] getNet]

# Choose the flops that join the chains
# Reset synchronizers and the first stage of every synchronizer stay plain flops, off the chains.
set reset_sync [reset_sync_flops]
set swaps {}
set reset_sync_count 0
set first_stage_count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {[dict exists $reset_sync [$inst getName]] || [string match *reset_sync* [$inst getName]]} {
    incr reset_sync_count
  } elseif {[first_sync_stage $inst]} {
    incr first_stage_count
  } else {
    lappend swaps [list $inst SDFHx${drive}_$flavor]
  }
}

# Replace each flop by its scan twin
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
}

# Report what stays off the chains
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    dict incr others [$master getName]
  }
}
puts "Scan swap: [llength $swaps] flops swapped; $reset_sync_count reset-synchronizer flops and $first_stage_count synchronizer first stages stay off the chains"
dict for {master count} $others {
  puts "Scan swap: $count $master not scanned"
}
