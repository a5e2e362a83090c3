# Clock tree

source $::env(FLOW_DIR)/corners.tcl
open_corners 3_place
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Buffer the ports that meet logic directly
# Sign-off wants a buffer or inverter between every switching port and the logic behind it. The new buffers are
# kept out of repair, which would take them out again.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      set bare 0
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports [list [$port getName]]]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "Clock tree: $port_buffers ports buffered"

# Take the SRAM clock pins off the clock
# The tree builder gives macros a tree of their own, which lands far from the registers' arrival, so they
# join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [clock_root $pin] in $clock_ports} {
      lappend macro_clocks [list $pin [clock_root $pin]]
      $pin disconnect
    }
  }
}
puts "Clock tree: [llength $macro_clocks] SRAM clock pins taken off before the tree"

# Build the register tree
# The LVT BUFx12 class drives the clock wires, which are estimated on M5. Leaf clusters span at most 20 um, because
# the input strip's registers stand in a narrow column, where a wider cluster gave 72 ps of clock slew at SS.
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_max_diameter 20 {*}$tree_args

# Find the leaf nets of a clock tree
# The walk follows buffers alone, so that nets behind a clock gate stay out.
proc tree_leaves {port} {
  set leaves {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed by the net that feeds the leaf passing nearest,
# so that it arrives with the registers and loads no leaf with a long stub.
set count 0
foreach entry $macro_clocks {
  lassign $entry pin port
  set box [$pin getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_distance 0
  foreach net [tree_leaves $port] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $pin connect $parent
  set macro [[$pin getInst] getBBox]
  set offset 2.5
  if {abs($x - [$macro xMin]) < abs($x - [$macro xMax])} {
    set offset -3.5
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu + $offset}] [expr {double($y) / $dbu}]]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] -location $location \
    -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
  incr count
  puts [format "Clock tree: %s fed from %s beside the leaf %s" $name [$parent getName] [$best getName]]
}

# Even out the tree
# The builder balances the gated subtrees only coarsely (release 2.0's register arrivals at SS spread over 53 ps
# after it), so a hook evens the tree out before repair.
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}

# Time the tree
read_constraints_on_tree
estimate_parasitics -placement
report_clock_tree

# Repair slew and load behind the tree
repair_design

# Repair setup at SS and hold at FF
# Setup is repaired to 40 ps of margin, because the flow's timing reads about 13 ps below sign-off's and the
# block aims at 55 ps at SS.
repair_timing -setup -setup_margin 40
repair_hold

# Legalize
detailed_placement
check_placement -verbose
global_connect

check_spares
write_db $build/4_cts.odb
write_def $build/4_cts.def

# Report timing at both corners
estimate_parasitics -placement
report_clock_tree
report_clock_gates $reports/cts_clock_gates.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
