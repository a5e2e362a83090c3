# Sort network and merger wire delay

package require json

set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set path_count 200
set units [expr {[info exists ::env(NETWORK_UNITS)] ? $::env(NETWORK_UNITS) : {u_sort* u_merge*}}]
set_thread_count [expr {[info exists ::env(JOBS)] && $::env(JOBS) ne "" ? $::env(JOBS) : 4}]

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

# Take parasitics from a SPEF or from the routed wires
# Extracted ones go through a SPEF, which alone can be read into one scene. A placed layout is refused, because the
# placement estimate reaches every scene and so leaves no timing with pin loads alone.
file mkdir $out_dir
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    puts "network-report: FAIL no parasitics at $::env(SPEF)"
    exit 1
  }
  set spef $::env(SPEF)
  set wires "parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out_dir/network_extracted.spef
  write_spef $spef
  set wires "parasitics extracted from the routed wires"
} else {
  puts "network-report: FAIL no parasitics, the layout has no wires and SPEF is not set"
  exit 1
}

# Time the layout in two scenes, with parasitics and with pin loads alone
# The pin-load scene never gets parasitics, so each driver sees only its load pins and no wire has delay.
set libraries [lmap library [get_libs *] { get_name $library }]
define_scene routed -liberty $libraries
define_scene pinload -liberty $libraries
set routed_scene [sta::find_scene routed]
set pinload_scene [sta::find_scene pinload]
if {[catch {read_spef -corner routed $spef} message]} {
  puts "network-report: FAIL can't read $spef: $message"
  exit 1
}
puts "network-report: $wires"

# Check that every routed signal net has parasitics
# A net left out of the SPEF would time as free and could drop its paths out of the worst 200 unseen.
set routed_nets 0
set missing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  incr routed_nets
  if {![sta::parasitics_annotated $driver $routed_scene]} {
    lappend missing [$net getName]
  }
}
if {[llength $missing] > 0} {
  puts "network-report: FAIL [llength $missing] of $routed_nets routed nets with a cell driver lack $wires, first [lrange $missing 0 2]"
  exit 1
}
puts "network-report: all $routed_nets routed nets with a cell driver have parasitics"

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
# The JSON report marks each driver pin with its load capacitance, which the path objects do not.
set worst [dict create]
foreach direction {-to -from} {
  set json_file $out_dir/network_paths[string map {- _} $direction].json
  report_checks -scenes routed -path_delay max $direction $registers -group_path_count $path_count \
    -endpoint_path_count 1 -format json > $json_file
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

# Copy the same paths out of path objects, which give each pin's transition
# A path object is only valid until the next search, so each one is copied at once.
set routed_paths [dict create]
foreach direction {-to -from} {
  foreach path_end [find_timing_paths -scenes routed -path_delay max $direction $registers \
    -group_path_count $path_count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [$path_end slack]
    if {[dict exists $routed_paths $endpoint] && [dict get $routed_paths $endpoint slack] <= $slack} {
      continue
    }
    set steps {}
    foreach point [get_property $path_end points] {
      lappend steps [list [get_property $point pin] [$point edge] [$point arrival]]
    }
    dict set routed_paths $endpoint [dict create slack $slack steps $steps]
  }
}

# Find the pin that launches a path
# A register's clock pin launches it, and a port launches itself.
proc launch_pin {first_pin} {
  if {[$first_pin is_top_level_port]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects [$first_pin instance] -filter "is_clock"]
  if {[llength $clock_pins] != 1} {
    error "[get_full_name $first_pin] has [llength $clock_pins] clock pins"
  }
  return [lindex $clock_pins 0]
}

# Time one path arc by arc in both scenes
# The routed step over the routed arc delay is the derating that the constraints apply to that arc, and the pin-load
# arc delay is scaled by the same factor. Of the conditional arcs between two pins the slowest counts, as in a search.
proc retime {steps launch} {
  global routed_scene pinload_scene
  set clock_pin [launch_pin [lindex $steps 0 0]]
  if {$clock_pin eq ""} {
    set previous [lindex $steps 0]
    set steps [lrange $steps 1 end]
  } else {
    set previous [list $clock_pin "" $launch]
  }
  set arcs {}
  foreach step $steps {
    lassign $previous from_pin from_edge from_arrival
    lassign $step to_pin to_edge to_arrival
    set from_transition [string map {^ rise v fall} $from_edge]
    set to_transition [string map {^ rise v fall} $to_edge]
    set routed_arc 0.0
    set pinload_arc 0.0
    set matches 0
    set role ""
    foreach edge [get_timing_edges -from $from_pin -to $to_pin] {
      foreach arc [$edge timing_arcs] {
        if {($from_transition ne "" && [$arc from_edge_name] ne $from_transition) || [$arc to_edge_name] ne $to_transition} {
          continue
        }
        set routed_arc [expr {max($routed_arc, [$edge arc_delay $arc $routed_scene max])}]
        set pinload_arc [expr {max($pinload_arc, [$edge arc_delay $arc $pinload_scene max])}]
        set role [$edge role]
        incr matches
      }
    }
    set from_name [get_full_name $from_pin]
    set to_name [get_full_name $to_pin]
    if {$matches == 0} {
      error "no arc from $from_name to $to_name for this transition"
    }
    if {$role eq "wire" && $pinload_arc != 0.0} {
      error "the wire from $from_name to $to_name keeps [expr {$pinload_arc * 1e12}] ps without parasitics"
    }
    set routed_step [expr {$to_arrival - $from_arrival}]
    if {$routed_arc == 0.0} {
      if {abs($routed_step) > 1e-16 || $pinload_arc != 0.0} {
        error "the arc from $from_name to $to_name has no delay, but a step of [expr {$routed_step * 1e12}] ps"
      }
      set factor 1.0
    } else {
      set factor [expr {$routed_step / $routed_arc}]
    }
    if {$factor < 0.5 || $factor > 2.0} {
      error "the arc from $from_name to $to_name has a derating of $factor"
    }
    lappend arcs [list $from_pin $to_pin $role $routed_arc $routed_step $pinload_arc [expr {$pinload_arc * $factor}]]
    set previous $step
  }
  return $arcs
}

# Check the parasitics of every net that a path drives
# A net without them in the routed scene would count as free, and wire capacitance in the pin-load scene would hide it.
proc check_parasitics {arcs wires} {
  global routed_scene pinload_scene
  foreach arc $arcs {
    lassign $arc driver load role
    if {$role ne "wire"} {
      continue
    }
    set net [$driver net]
    set name [get_full_name $net]
    if {![sta::parasitics_annotated $driver $routed_scene]} {
      error "net $name lacks $wires"
    }
    if {[$net wire_capacitance $pinload_scene max] != 0.0} {
      error "net $name keeps wire capacitance in the pin-load scene"
    }
  }
}

# Retime every path with pin loads alone
# A net's cost is the routed minus the pin-load delay of the arc into its driver and the wire out of it. It holds the
# wire delay, the driver slowed by the wire capacitance and the driver's change with its input slew, which the wires
# before it have degraded. The costs along a path add up to its routed minus its pin-load delay.
set retimed {}
set total_routed 0.0
set total_pinload 0.0
foreach entry $checks {
  set check [lindex $entry 0]
  set endpoint [dict get $check endpoint]
  set points [dict get $check source_path]
  set launch [launch_time $check $points]
  if {![dict exists $routed_paths $endpoint]} {
    puts "network-report: FAIL the path to $endpoint can't be retimed, no path object reaches it"
    exit 1
  }
  set steps [dict get $routed_paths $endpoint steps]
  set report_pins [lmap point $points { dict get $point pin }]
  set object_pins [lmap step $steps { get_full_name [lindex $step 0] }]
  set arrival [lindex $steps end 2]
  if {$report_pins ne $object_pins || abs($arrival - [dict get $check data_arrival_time]) > 1e-13} {
    puts "network-report: FAIL the path to $endpoint can't be retimed, its path object takes other pins"
    exit 1
  }
  if {[catch {retime $steps $launch} arcs]} {
    puts "network-report: FAIL the path to $endpoint can't be retimed: $arcs"
    exit 1
  }
  if {[catch {check_parasitics $arcs $wires} message]} {
    puts "network-report: FAIL the path to $endpoint can't be retimed: $message"
    exit 1
  }
  set routed_delay [expr {$arrival - $launch}]
  set pinload_delay 0.0
  set stage_routed 0.0
  set stage_pinload 0.0
  set worst_net {}
  foreach arc $arcs {
    lassign $arc driver load role routed_arc routed_step pinload_arc pinload_step
    set pinload_delay [expr {$pinload_delay + $pinload_step}]
    set stage_routed [expr {$stage_routed + $routed_step}]
    set stage_pinload [expr {$stage_pinload + $pinload_step}]
    if {$role eq "wire"} {
      set cost [expr {$stage_routed - $stage_pinload}]
      if {$worst_net eq {} || $cost > [lindex $worst_net 1]} {
        set worst_net [list [get_full_name [$driver net]] $cost $routed_step]
      }
      set stage_routed 0.0
      set stage_pinload 0.0
    }
  }
  if {$routed_delay <= 0.0 || $pinload_delay <= 0.0} {
    puts "network-report: FAIL the path to $endpoint can't be retimed, it takes [expr {$routed_delay * 1e12}] ps routed\
      and [expr {$pinload_delay * 1e12}] ps with pin loads"
    exit 1
  }
  set total_routed [expr {$total_routed + $routed_delay}]
  set total_pinload [expr {$total_pinload + $pinload_delay}]
  lappend retimed [list $routed_delay $pinload_delay [expr {100.0 * ($routed_delay - $pinload_delay) / $routed_delay}] \
    $worst_net $arcs $steps $launch]
}

# Retime the worst path again by a search through each of its pins
# The search must give the pin-load delay that the arcs add up to, within the rounding of the JSON report.
lassign [lindex $retimed 0] routed_delay pinload_delay share worst_net arcs steps launch
set through {}
foreach step $steps {
  lappend through [expr {[lindex $step 1] eq "^" ? "-rise_through" : "-fall_through"}] [lindex $step 0]
}
set json_file $out_dir/network_pinload_path.json
report_checks -scenes pinload -path_delay max -from [lindex $arcs 0 0] {*}$through -format json > $json_file
set channel [open $json_file]
set found [dict get [json::json2dict [read $channel]] checks]
close $channel
if {[llength $found] != 1} {
  puts "network-report: FAIL the search through the worst path's pins finds [llength $found] paths"
  exit 1
}
set check [lindex $found 0]
set points [dict get $check source_path]
set search_delay [expr {[dict get $check data_arrival_time] - [launch_time $check $points]}]
puts "network-report: worst path with pin loads alone takes [format %.2f [expr {$pinload_delay * 1e12}]] ps by its arcs\
  and [format %.2f [expr {$search_delay * 1e12}]] ps by a search through its pins"
if {abs($search_delay - $pinload_delay) > 0.1e-12} {
  puts "network-report: FAIL the search and the arcs disagree on the worst path with pin loads alone"
  exit 1
}

# Print the worst path's arcs in both scenes
# A step is the arc delay after derating, as the path report shows it.
set arc_header [format "%-48s %-14s %9s %9s %9s %9s" "to pin" "arc" "routed" "step" "pin-load" "step"]
puts $arc_header
foreach arc $arcs {
  lassign $arc driver load role routed_arc routed_step pinload_arc pinload_step
  puts [format "%-48s %-14s %9.2f %9.2f %9.2f %9.2f" [get_full_name $load] $role [expr {$routed_arc * 1e12}] \
    [expr {$routed_step * 1e12}] [expr {$pinload_arc * 1e12}] [expr {$pinload_step * 1e12}]]
}

# Summarize the pin-load retiming
set load_shares [lmap path $retimed { lindex $path 2 }]
set load_summary [format "network-report: wires with their load on the drivers take %.1f %% of the delay on the worst %d paths\
 (per path %.1f to %.1f %%, median %.1f %%)" [expr {100.0 * ($total_routed - $total_pinload) / $total_routed}] \
  [llength $retimed] [tcl::mathfunc::min {*}$load_shares] [tcl::mathfunc::max {*}$load_shares] \
  [lindex [lsort -real $load_shares] [expr {[llength $load_shares] / 2}]]]
set definitions {
  "wire ps is the delay from each driver pin to its load pins on the path"
  "pin-load ps is the same path timed again without wire capacitance or resistance, with each driver loaded by its pins"
  "load % is (path ps - pin-load ps) / path ps, and the total sums both over the paths"
  "a net's cost is the routed minus the pin-load delay of the arc into its driver and the wire out of it"
}

# Measure the routed length of the costliest net on each of the ten worst paths
set block [ord::get_db_block]
set routed_nets {}
foreach path [lrange $retimed 0 9] {
  set name [lindex $path 3 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "network-report: FAIL net $name is not in the layout"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets $name
  }
}
set lengths [dict create]
if {[llength $routed_nets] > 0} {
  report_wire_length -net [lsort -unique $routed_nets] -detailed_route -file $out_dir/network_nets.csv
  set channel [open $out_dir/network_nets.csv]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    lassign $line tool name length
    if {![string is double -strict $length]} {
      puts "network-report: FAIL no length for net $name in '$line'"
      exit 1
    }
    dict set lengths $name $length
  }
  close $channel
}
set net_rows {}
foreach path [lrange $retimed 0 9] {
  lassign [lindex $path 3] name cost wire
  if {[lsearch -exact $routed_nets $name] < 0} {
    set length "unrouted"
  } elseif {[dict exists $lengths $name]} {
    set length [format %.1f [dict get $lengths $name]]
  } else {
    puts "network-report: FAIL no routed length for net $name"
    exit 1
  }
  lappend net_rows [list [expr {$cost * 1e12}] [expr {$wire * 1e12}] $length $name]
}

# Write the report
set file [open $out_dir/network_report.rpt w]
puts $file "Worst $path_count setup paths into and out of the sort network and the merger ($units)"
puts $file "Slow corner, functional constraints, $wires"
foreach line $definitions {
  puts $file "[string toupper [string index $line 0]][string range $line 1 end]."
}
puts $file ""
set header [format "%4s %9s %9s %9s %6s %6s %11s %6s  %s" rank "slack ps" "path ps" "wire ps" "wire %" cells "pin-load ps" \
  "load %" "startpoint -> endpoint"]
puts $file $header
set rank 0
foreach row $rows path $retimed {
  lassign $row slack routed wire share cells start end
  lassign $path routed_delay pinload_delay load_share
  puts $file [format "%4d %9.1f %9.1f %9.1f %6.1f %6d %11.1f %6.1f  %s -> %s" [incr rank] $slack $routed $wire $share $cells \
    [expr {$pinload_delay * 1e12}] $load_share $start $end]
}
puts $file ""
set net_header [format "%4s %8s %8s %10s  %s" rank "cost ps" "wire ps" "length um" "costliest net on the path"]
puts $file $net_header
set rank 0
foreach row $net_rows {
  puts $file [format "%4d %8.1f %8.1f %10s  %s" [incr rank] {*}$row]
}
puts $file ""
puts $file [string map {"network-report: " ""} $summary]
puts $file [string map {"network-report: " ""} $load_summary]
close $file

# Print the worst paths, their costliest nets and the totals
puts $header
foreach row [lrange $rows 0 9] path [lrange $retimed 0 9] {
  lassign $row slack routed wire share cells start end
  lassign $path routed_delay pinload_delay load_share
  puts [format "%4d %9.1f %9.1f %9.1f %6.1f %6d %11.1f %6.1f  %s -> %s" [incr shown] $slack $routed $wire $share $cells \
    [expr {$pinload_delay * 1e12}] $load_share $start $end]
}
puts $net_header
set rank 0
foreach row $net_rows {
  puts [format "%4d %8.1f %8.1f %10s  %s" [incr rank] {*}$row]
}
foreach line $definitions {
  puts "network-report: $line"
}
puts $summary
puts $load_summary
puts "network-report: wrote $out_dir/network_report.rpt"
