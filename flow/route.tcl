# Global and detailed routing

source $::env(FLOW_DIR)/corners.tcl
open_corners 4_cts
read_constraints_on_tree
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route on the grid
# Without -allow_congestion a route that keeps any overflow stops the stage, so detailed routing never starts on one.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Report timing at global route
estimate_parasitics -global_routing
report_clock_tree
report_clock_gates $reports/grt_clock_gates.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/grt_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/5_1_grt.odb

# Stop on a layout far from closing
# Detailed routing gains little on setup, so a miss of over 5% of the period at global route is mended before it.
set setup [worst_slack -max]
if {$setup < -50.0} {
  error "setup misses by [expr {-$setup}] ps at global route"
}

# Repair antennas on the global routes
# The kit's LEF has no antenna rules and no diode cell, so the check comes out clean and the repair runs only on a finding.
if {[check_antennas] > 0} {
  repair_antennas
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[check_antennas] > 0} {
  error "antenna violations after detailed routing"
}

check_spares
write_db $build/5_route.odb
write_def $build/5_route.def
