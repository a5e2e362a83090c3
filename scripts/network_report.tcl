# Sort network and merger wire delay

package require json

set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set path_count 200
set units [expr {[info exists ::env(NETWORK_UNITS)] ? $::env(NETWORK_UNITS) : {u_sort* u_merge*}}]
set_thread_count 4

# Read the layout
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file exists $::env(ODB)]} {
    puts "network-report: FAIL no database at $::env(ODB)"
    exit 1
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && [file exists $::env(DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(DEF)
} else {
  puts "network-report: FAIL no layout, set DEF or ODB (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])"
  exit 1
}

# Read slow-corner timing and the functional constraints
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {![info exists ::env(SDC)] || ![file exists $::env(SDC)]} {
  puts "network-report: FAIL no functional constraints (SDC)"
  exit 1
}
read_sdc $::env(SDC)
puts "network-report: read [[ord::get_db_block] getName] with $::env(SDC) at the slow corner"

# Take parasitics from a SPEF, from the routed wires or from the placement
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "parasitics from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set wires "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set wires "parasitics estimated from the placement"
}
puts "network-report: $wires"

# Find the registers of the sort network and the merger
set all_registers [dict create]
foreach cell [all_registers -cells] {
  dict set all_registers [get_full_name $cell] 1
}
set registers {}
foreach pattern $units {
  set flops {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $all_registers [get_full_name $cell]]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] == 0} {
    puts "network-report: FAIL '$pattern' matches no register"
    exit 1
  }
  puts "network-report: '$pattern' matches [llength $flops] registers"
  lappend registers {*}$flops
}

# Collect the worst path to each endpoint, into and out of the units
# The JSON report gives the arrival at every pin, which the path objects do not.
set worst [dict create]
file mkdir $out_dir
foreach direction {-to -from} {
  set json_file $out_dir/network_paths[string map {- _} $direction].json
  report_checks -path_delay max $direction $registers -group_path_count $path_count -endpoint_path_count 1 \
    -format json > $json_file
  set channel [open $json_file]
  set text [read $channel]
  close $channel
  foreach check [dict get [json::json2dict $text] checks] {
    set endpoint [dict get $check endpoint]
    if {![dict exists $worst $endpoint] || [dict get $check slack] < [dict get $worst $endpoint slack]} {
      dict set worst $endpoint $check
    }
  }
}
set checks [lrange [lsort -real -index 1 [lmap {endpoint check} $worst { list $check [dict get $check slack] }]] 0 \
  [expr {$path_count - 1}]]
puts "network-report: [dict size $worst] endpoints found, [llength $checks] kept"
if {[llength $checks] < $path_count} {
  puts "network-report: FAIL only [llength $checks] constrained paths, $path_count wanted"
  exit 1
}

# Find when a path's launching clock reaches its startpoint
# Before the clock tree the clock is ideal, so the launch is the clock edge itself.
# A path from an input port starts at the port, without its external delay.
proc launch_time {check points} {
  set clock [get_clocks -quiet [dict get $check source_clock]]
  set port [get_ports -quiet [dict get $check startpoint]]
  if {$clock eq "" || $port ne "" || ![dict exists $check source_clock_path]} {
    return [dict get [lindex $points 0] arrival]
  }
  if {[get_property $clock is_propagated]} {
    return [dict get [lindex [dict get $check source_clock_path] end] arrival]
  }
  set edge [expr {[dict get $check source_clock_edge] eq "rise" ? 0 : 1}]
  return [lindex [[lindex $clock 0] waveform] $edge]
}

# Split each path into cell and wire delay
# A pin that carries a capacitance drives its net, so the step from it to the next pin is a wire.
set rows {}
set total_path 0.0
set total_wire 0.0
foreach entry $checks {
  set check [lindex $entry 0]
  set points [dict get $check source_path]
  set previous [launch_time $check $points]
  set driver 0
  set wire 0.0
  set cells 0
  foreach point $points {
    set arrival [dict get $point arrival]
    if {$driver} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set driver [dict exists $point capacitance]
    incr cells $driver
    set previous $arrival
  }
  set path [expr {[dict get $check data_arrival_time] - [launch_time $check $points]}]
  set total_path [expr {$total_path + $path}]
  set total_wire [expr {$total_wire + $wire}]
  lappend rows [list [expr {[dict get $check slack] * 1e12}] [expr {$path * 1e12}] [expr {$wire * 1e12}] \
    [expr {$path > 0 ? 100.0 * $wire / $path : 0.0}] $cells [dict get $check startpoint] [dict get $check endpoint]]
}
set shares [lmap row $rows { lindex $row 3 }]
set summary [format "network-report: wires take %.1f %% of the delay on the worst %d paths (per path %.1f to %.1f %%, median %.1f %%)" \
  [expr {100.0 * $total_wire / $total_path}] [llength $rows] [tcl::mathfunc::min {*}$shares] \
  [tcl::mathfunc::max {*}$shares] [lindex [lsort -real $shares] [expr {[llength $shares] / 2}]]]

# Write the report
file mkdir $out_dir
set file [open $out_dir/network_report.rpt w]
puts $file "Worst $path_count setup paths into and out of the sort network and the merger ($units)"
puts $file "Slow corner, functional constraints, $wires"
puts $file ""
set header [format "%4s %9s %9s %9s %6s %6s  %s" rank "slack ps" "path ps" "wire ps" "wire %" cells "startpoint -> endpoint"]
puts $file $header
set rank 0
foreach row $rows {
  lassign $row slack path wire share cells start end
  puts $file [format "%4d %9.1f %9.1f %9.1f %6.1f %6d  %s -> %s" [incr rank] $slack $path $wire $share $cells $start $end]
}
puts $file ""
puts $file [string map {"network-report: " ""} $summary]
close $file

# Print the worst paths and the total
puts $header
foreach row [lrange $rows 0 9] {
  lassign $row slack path wire share cells start end
  puts [format "%4d %9.1f %9.1f %9.1f %6.1f %6d  %s -> %s" [incr shown] $slack $path $wire $share $cells $start $end]
}
puts $summary
puts "network-report: wrote $out_dir/network_report.rpt"
