# Fill and final database

source $::env(FLOW_DIR)/corners.tcl
open_corners 5_eco
read_constraints_on_tree
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Fill the rows
# Plain fillers carry no metal but the rails, so they are placed after routing without touching a wire. Each
# threshold flavor needs its own, so that the implant runs on beside its cells.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final views
# The database and DEF go out before extraction, which drops the router's patches.
check_spares
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*} $build/6_final.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Report timing at both corners
report_clock_tree
report_clock_gates $reports/final_clock_gates.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
  [sta::max_fanout_violation_count] fanout violations"

# Report the slowest clock edge at a register
# The slow corner bounds the typical one, where the clock slew limit applies.
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "Clock slew: at most %.1f ps at a register clock pin (%s), any corner" $slowest $slowest_pin]

# Count the cells
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Cells: $cells placed, fillers left out"
