# Scan chain trace and netlist

set out_dir $::env(OUT_DIR)
set chain_count 16

# Read the layout
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file exists $::env(ODB)]} {
    puts "scan-shift: FAIL no database at $::env(ODB)"
    exit 1
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && [file exists $::env(DEF)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(DEF)
} else {
  puts "scan-shift: FAIL no layout, set DEF or ODB (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])"
  exit 1
}
set block [ord::get_db_block]

# Walk each chain back from scan_out to scan_in
# Buffers pass the bit, inverters and QN outputs invert it, and a scan flop's SI leads to the link before it.
set chains {}
set failures 0
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set parity 0
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set reason ""
  set seen [dict create]
  while {$reason eq ""} {
    if {$net eq "NULL"} {
      set reason "an unconnected pin"
      break
    }
    if {[dict exists $seen [$net getName]]} {
      set reason "a loop at net [$net getName]"
      break
    }
    dict set seen [$net getName] 1
    if {"scan_in\[$chain\]" in [lmap terminal [$net getBTerms] { $terminal getName }]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set reason "net [$net getName], which has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops [$inst getName]
      dict lappend on_chain [$inst getName] $chain
      if {$pin eq "QN"} {
        set parity [expr {1 - $parity}]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set parity [expr {1 - $parity}]
      set net [[$inst findITerm A] getNet]
    } else {
      set reason "[$inst getName] ($master), neither a scan flop, a buffer nor an inverter"
    }
  }
  if {$reason ne ""} {
    puts "scan-shift: FAIL chain $chain breaks after [llength $flops] flops at $reason"
    incr failures
  } else {
    puts "scan-shift: chain $chain has [llength $flops] flops, inversion [expr {$parity ? {odd} : {even}}]"
  }
  lappend chains [list $chain [llength $flops] $parity [lreverse $flops]]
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
  puts "scan-shift: FAIL [llength $missed] of $scan_flops scan flops are on no chain or on several, first [lrange $missed 0 4]"
  incr failures
} else {
  puts "scan-shift: all $scan_flops scan flops lie on exactly one chain"
}
if {$failures} {
  exit 1
}

# Write the expected length and inversion of each chain
set file [open $out_dir/chains.txt w]
foreach entry $chains {
  puts $file [lrange $entry 0 2]
}
close $file

# Break one link when asked
# The chains are traced first, so only the simulation can find the break.
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
  set flops [lindex $chains $::env(BREAK_CHAIN) 3]
  set middle [expr {[llength $flops] / 2}]
  set skipped [$block findInst [lindex $flops [expr {$middle - 1}]]]
  set flop [$block findInst [lindex $flops $middle]]
  set bypass [[$skipped findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $bypass
  puts "scan-shift: broke chain $::env(BREAK_CHAIN), [$flop getName] now skips [$skipped getName]"
}

# Write the netlist without physical-only cells
set physical {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  } else {
    dict set masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/netlist.v
set file [open $out_dir/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file
puts "scan-shift: wrote $out_dir/netlist.v with [dict size $masters] cell types"
