# Placement repair and legalization

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_3_spares
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup against ideal clocks
# The tree adds skew and the router adds wire, so placement ends with the design met rather than near it.
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_spares
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Group the 200 worst endpoints by unit
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
}
set worst {}
foreach line [split $ends \n] {
  if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> pin slack]} {
    lappend worst [list $pin $slack]
  }
}
set by_unit {}
foreach entry [lrange [lsort -real -index 1 $worst] 0 199] {
  lassign $entry pin slack
  set unit port
  set slash [string last / $pin]
  if {$slash >= 0} {
    set inst [string range $pin 0 [expr {$slash - 1}]]
    set unit top
    if {[regexp {^([^./]+)[./]} $inst -> first]} {
      regsub {\[\d+\]$} $first {} unit
    }
  }
  dict lappend by_unit $unit $slack
}
puts "Worst 200 endpoints by unit (count, worst slack in ps):"
dict for {unit slacks} $by_unit {
  puts [format "  %-32s %4d %8.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# Measure the L and the threshold-voltage mix
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set core_area [expr {$core_area - double([$core xMax] - [$box xMin] + [$core xMin]) * ([$core yMax] - [$box yMin] + [$core yMin])}]
  }
}
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Utilization of the L: %.2f %% (core of the L %.1f um2)" [expr {100.0 * $used / $core_area}] [expr {$core_area / $dbu / $dbu}]]
puts [format "SLVT share: %d of %d cells, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Estimate congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
