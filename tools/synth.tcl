# doha_lkp synthesis
lassign $argv out_dir
set sources [lrange $argv 1 end]
set platform $env(FLOW_HOME)/platforms/asap7
puts "synthesis: [llength $sources] sources into $out_dir, $env(SYNTH_THREADS) threads"
set_thread_count $env(SYNTH_THREADS)

# Libraries
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}

# Bar the kit's undersized and delay cells and every flip-flop or latch without a scan twin. The layout swaps DFFHQN* for SDFH*, so DFFHQx4 (Q only) must not appear. Clock gates stay allowed for the RTL's own instances, and none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Registers
# Keep every register of the RTL under its own name and polarity, so that sign-off's register-by-register check and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units
# Optimise across the module borders, but group the cells by module, so that the flat netlist names each cell after its unit.
set_keep_hierarchy -all -across

# Design
read_rtl -top doha_lkp {*}$sources
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Margin
# Build with a late derate 5% above sign-off's, to leave room for what placement and routing lose.
set_timing_derate -late -cell_delay 1.10

# Keep the instantiated clock gates, also those that a constant holds open.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Netlist
write_netlist -flat -paths $out_dir/doha_lkp.v

# Report against sign-off's derate
set_timing_derate -late -cell_delay 1.05

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt

# Count cells by unit and threshold flavor
set unit_cells [dict create]
set unit_area [dict create]
set flavor_cells [dict create LVT 0 RVT 0 SLVT 0 macro 0]
set cells [get_cells *]
foreach cell $cells {
  set unit top
  regexp {^([^./]+)[./]} [get_full_name $cell] -> unit
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  set area [get_property $cell area]
  if {$area ne ""} {
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr flavor_cells LVT }
    *_ASAP7_75t_R { dict incr flavor_cells RVT }
    *_ASAP7_75t_SL { dict incr flavor_cells SLVT }
    default { dict incr flavor_cells macro }
  }
}
set total [llength $cells]
set standard [expr {$total - [dict get $flavor_cells macro]}]

# Find each unit's worst setup slack, with ideal clocks and before the layout's repair
set unit_slack [dict create]
set unit_failing [dict create]
set unit_worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack >= 1e29} {
    continue
  }
  set unit top
  regexp {^([^./]+)[./]} [get_full_name $pin] -> unit
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
    dict set unit_worst $unit $pin
  }
  if {$slack < 0} {
    dict incr unit_failing $unit
  }
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-20s %8s %10s %10s %8s" unit cells area_um2 wns_ps failing]
foreach unit [lsort [dict keys $unit_cells]] {
  set slack [expr {[dict exists $unit_slack $unit] ? [format %.1f [dict get $unit_slack $unit]] : "-"}]
  set failing [expr {[dict exists $unit_failing $unit] ? [dict get $unit_failing $unit] : 0}]
  puts $report [format "%-20s %8d %10.1f %10s %8d" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit] $slack $failing]
}
set total_area 0.0
foreach area [dict values $unit_area] {
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-20s %8d %10.1f" total $total $total_area]
close $report

# Write each unit's worst path
file delete $out_dir/unit_paths.rpt
foreach unit [lsort [dict keys $unit_worst]] {
  report_checks -to [dict get $unit_worst $unit] >> $out_dir/unit_paths.rpt
}

set report [open $out_dir/flavors.rpt w]
puts $report "standard cells $standard, macros [dict get $flavor_cells macro]"
foreach flavor {LVT RVT SLVT} {
  set count [dict get $flavor_cells $flavor]
  puts $report [format "%-5s %7d %6.2f%% of standard cells" $flavor $count [expr {100.0 * $count / max($standard, 1)}]]
}
close $report
puts "synthesis: $total cells, [dict get $flavor_cells SLVT] SLVT"
