# Timing ECO on the routed layout

source $::env(FLOW_DIR)/corners.tcl
open_corners 5_route
read_constraints_on_tree
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Count the routed signal nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Read the parasitics
# Sign-off's extraction is taken only where it is newer than this layout and holds exactly its routed nets,
# because a file from an earlier layout would time changed nets with stale wires.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set slow_spef $spef_dir/SS.spef
set fast_spef $spef_dir/FF.spef
set parasitics extraction
if {$spef_dir ne "" && [file exists $slow_spef] && [file exists $fast_spef]} {
  set spef_nets [exec grep -c {^\*D_NET} $slow_spef]
  if {[file mtime $slow_spef] > [file mtime $build/5_route.odb] && $spef_nets == $routed} {
    set parasitics "sign-off parasitics in $spef_dir"
  } else {
    puts "ECO: $slow_spef holds $spef_nets nets for $routed routed nets or is older than the layout, so it is not used"
  }
}
if {$parasitics eq "extraction"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_route.spef
  read_spef $build/5_route.spef
} else {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  read_spef -corner shift_fast $fast_spef
}
puts "ECO: timing from $parasitics"

# Count what is left to repair
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" $setup $hold $limits]

# Repair, place and route the changes
# Hold is repaired up to the flow's margin, as at global routing, because detailed routing can spend what that left.
if {$setup < 0 || $hold < $::hold_margin || $limits > 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {[check_antennas] > 0} {
    error "antenna violations after the ECO route"
  }
  check_placement -verbose
  global_connect
  check_spares
  write_db $build/5_eco.odb

  # Time the result
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco.spef
  read_spef $build/5_eco.spef
  puts [format "ECO: after, setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
    [worst_slack -max] [worst_slack -min] [limit_violations]]
} else {
  # Keep the routed database as it is
  # Extraction drops the router's patches from the database in memory, so the file is copied, not written again.
  file copy -force $build/5_route.odb $build/5_eco.odb
  puts "ECO: nothing to repair"
}
