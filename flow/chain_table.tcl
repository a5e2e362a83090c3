# Scan chain table

source $::env(FLOW_DIR)/setup.tcl
# The hand-off is written from the signed-off layout that FINAL_STAGE names
read_db $build/$::env(FINAL_STAGE).odb
set block [ord::get_db_block]
set table $build/handoff/${design}_chains.csv

# Count the chains by their scan inputs
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "the layout has no scan_in\[0\] port"
}

# Walk each chain back from scan_out to scan_in
# The scan flops drive the chain from QN, so each of them inverts the shifted bit, as does any inverter in a link.
set rows {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in scan_in\[$chain\]
  set scan_out scan_out\[$chain\]
  set port [$block findBTerm $scan_out]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$scan_out is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set buffers 0
  set inverters 0
  set inversions 0
  set seen [dict create]
  while {$scan_in ni [lmap terminal [$net getBTerms] { $terminal getName }]} {
    if {[dict exists $seen [$net getName]]} {
      error "chain $chain loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $chain breaks at net [$net getName], which no cell drives"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      dict lappend on_chain [$inst getName] $chain
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set input [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set input [$inst findITerm A]
    } elseif {[regexp {^INV} $master]} {
      incr inverters
      incr inversions
      set input [$inst findITerm A]
    } else {
      error "chain $chain passes [$inst getName] ($master), neither a scan flop, a buffer nor an inverter"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "chain $chain breaks at [[$input getInst] getName]/[[$input getMTerm] getName], which is unconnected"
    }
  }
  if {[llength $flops] == 0} {
    error "chain $chain holds no scan flop"
  }

  # Find the chain's clock
  set clocks [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    error "chain $chain is clocked from '[join $clocks {', '}]', not from one clock port"
  }

  # Record the chain from scan_in on
  # The end flops are named without the escapes that the database keeps before brackets.
  set inverted [expr {$inversions % 2 ? "yes" : "no"}]
  set flops [lreverse $flops]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  lappend rows [join [list $chain $scan_in $scan_out $clocks [llength $flops] $first $last $buffers $inverters $inverted] ,]
  puts [format "Handoff: chain %d: %s -> %d flops on %s -> %s, %d buffers and %d inverters in the links, inverted %s" \
    $chain $scan_in [llength $flops] $clocks $scan_out $buffers $inverters $inverted]
}

# Check that every functional scan flop lies on exactly one chain
# The spare flip-flops stay off the chains until a fix uses them. An unused one has its scan input on its group's tie
# cell.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set scan_flops 0
set missed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [unused_spare $inst]} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]] || [llength [dict get $on_chain [$inst getName]]] != 1} {
    lappend missed [$inst getName]
  }
}
if {[llength $missed]} {
  error "[llength $missed] of $scan_flops scan flops lie on no chain or on several, first [lrange $missed 0 4]"
}

# Write the table
file mkdir [file dirname $table]
set file [open $table w]
puts $file "# written by make handoff from the routed layout"
puts $file "chain,scan_in,scan_out,clock,length,first_flop,last_flop,link_buffers,link_inverters,inverted"
puts $file [join $rows \n]
close $file
puts "Handoff: $chain_count chains with all $scan_flops scan flops in [file tail $table]"
