# Clock arrival spread at SS by clock gate
# Groups the registers of clk by the clock gate above them (or none) and prints each group's arrivals, so that the
# subtrees that set the spread can be named. The arrival is midway between early and late, as the flow's report counts.

source $::env(FLOW_DIR)/corners.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : $::env(FINAL_STAGE)}]
open_corners $stage
read_constraints_on_tree
set spef $::build/$stage.spef
if {![file exists $spef]} {
  puts "clock-spread: FAIL no parasitics at $spef"
  exit 1
}
read_spef $spef

# Find the clock gate above a register's clock pin, through buffers and inverters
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

set groups [dict create]
set all {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_root $clock_pin] ne "clk"} {
    continue
  }
  set arrival [clock_arrival [get_pins [$inst getName]/CLK] slow]
  if {![llength $arrival]} {
    continue
  }
  set time [lindex $arrival 1]
  lappend all $time
  dict lappend groups [gate_above $clock_pin] $time
}
if {![llength $all]} {
  puts "clock-spread: FAIL no register of clk is timed"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock-spread: %d registers of clk at SS, arrival %.1f to %.1f ps (spread %.1f ps), mean %.1f ps, %d groups" \
  [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $mean [dict size $groups]]
set rows {}
dict for {gate times} $groups {
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $gate [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $group_mean]
}
set rows [lsort -real -index 4 $rows]
puts "clock-spread: earliest and latest groups (gate, registers, earliest, latest, mean in ps)"
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
  puts [format "clock-spread:   %-60s %5d %7.1f %7.1f %7.1f" {*}$row]
}
# The registers behind no gate
if {[dict exists $groups none]} {
  set times [dict get $groups none]
  puts [format "clock-spread: ungated registers %d, arrival %.1f to %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
