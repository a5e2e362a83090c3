# Hand-off views

# Each corner's timing view is written in a session of its own, because with several corners loaded a view can
# take another corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
if {$corner eq "slow"} {
  source $::env(FLOW_DIR)/setup.tcl
  set libraries [lmap library [get_libs *] { get_name $library }]
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set libraries $fast_libraries
}
set handoff $build/handoff
file mkdir $handoff
read_db $build/6_final.odb
define_scene $corner -liberty $libraries

# Leave the clock ports without a driving cell
# A driving cell on a clock port enters every arc of the timing model, so the clock ports are taken out of
# set_driving_cell while the constraints are read.
rename set_driving_cell set_driving_cell_everywhere
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  set_driving_cell_everywhere {*}[lrange $args 0 end-1] $ports
}

# Read the constraints behind the tree and the extracted wires
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_everywhere set_driving_cell
load_wire_values
read_spef $build/6_final.spef

# Write the timing view
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "Handoff: timing view at the $corner corner in $handoff/${design}_$corner.lib"
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the layout views once
if {$corner eq "slow"} {

  # Open the notch in the abstract
  # The layout blocks the notch on every layer, which the abstract would copy, so those blockages are taken out in
  # this session to leave the notch to the block that abuts it there.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $handoff/$design.lef
  write_sdc $handoff/${design}_func_routed.sdc
  file copy -force $build/6_final.v $handoff/$design.v
  file copy -force $build/6_final.spef $handoff/$design.spef
  foreach mode {func shift} {
    file copy -force constraints/${design}_$mode.sdc $handoff/${design}_$mode.sdc
  }
  puts "Handoff: LEF, netlist, parasitics and constraints in $handoff"
}
