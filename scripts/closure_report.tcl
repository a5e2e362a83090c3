# Closure report: setup slack by unit and band, the worst path of each unit taken apart, and the hold buffers by class

package require json

set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set_thread_count [expr {[info exists ::env(JOBS)] && $::env(JOBS) ne "" ? $::env(JOBS) : 4}]
# Bands of setup slack in ps, each from its bound up to the next
set bands {-1e9 -50 -20 -10 0 20 50}
set band_names {"< -50" "-50..-20" "-20..-10" "-10..0" "0..20" "20..50"}

# Read the routed layout
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "closure-report: FAIL no layout, set DEF (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Read slow-corner timing, the functional constraints and the parasitics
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
  puts "closure-report: FAIL no functional constraints (SDC)"
  exit 1
}
# The port budgets count from the mean arrival of the built tree, so the constraints are read again once the clocks
# propagate.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Remove the clock tree's common-path pessimism, as sign-off does
sta::set_analysis_type_cmd on_chip_variation
if {![info exists ::env(SPEF)] || ![file isfile $::env(SPEF)]} {
  puts "closure-report: FAIL no parasitics (SPEF=[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {}}])"
  exit 1
}
if {[catch {read_spef $::env(SPEF)} message]} {
  puts "closure-report: FAIL can't read $::env(SPEF): $message"
  exit 1
}
set period [get_property [get_clocks clk] period]
puts [format "closure-report: %s with %s (clk %.0f ps) and %s at SS" [file tail $::env(DEF)] [file tail $::env(SDC)] \
  $period [file tail $::env(SPEF)]]
file mkdir $out_dir

# Name the unit of a pin: the first part of its instance's name, a port, or the top level
proc pin_unit {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ports
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {^(u_[^./\[]+)} $inst -> unit]} {
    return $unit
  }
  return top
}

# Name the threshold class of a cell
proc cell_flavor {cell} {
  if {[string match fakeram* $cell]} {
    return macro
  }
  if {[regexp {_(SL|L|R)$} $cell -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return other
}

# Collect the worst path to every endpoint of clk within 50 ps of failing
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50]
set counts [dict create]
set worst_of_unit [dict create]
set failing 0
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  set unit [pin_unit $endpoint]
  set band [lindex $band_names end]
  for {set i 1} {$i < [llength $bands]} {incr i} {
    if {$slack < [lindex $bands $i]} {
      set band [lindex $band_names [expr {$i - 1}]]
      break
    }
  }
  dict incr counts "$unit,$band"
  if {$slack < 0} {
    incr failing
  }
  if {![dict exists $worst_of_unit $unit] || $slack < [lindex [dict get $worst_of_unit $unit] 1]} {
    dict set worst_of_unit $unit [list $endpoint $slack]
  }
}
if {[dict size $worst_of_unit] == 0} {
  puts "closure-report: no endpoint within 50 ps of failing"
}
puts [format "closure-report: %d endpoints within 50 ps of failing, %d failing, worst %.1f ps" [llength $path_ends] $failing \
  [expr {[dict size $worst_of_unit] ? [tcl::mathfunc::min {*}[lmap {u e} $worst_of_unit { lindex $e 1 }]] : 0}]]

# Print the table of endpoints by unit and band
set units [lsort [dict keys $worst_of_unit]]
set table [open $out_dir/slack_bands.txt w]
set header [format "%-16s" unit]
foreach name $band_names {
  append header [format "%10s" $name]
}
append header [format "%10s" worst]
foreach channel [list stdout $table] {
  puts $channel "closure-report: $header"
}
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::worst_of_unit $a] 1] < [lindex [dict get $::worst_of_unit $b] 1] ? -1 : 1}}}} $units] {
  set line [format "%-16s" $unit]
  foreach name $band_names {
    append line [format "%10d" [expr {[dict exists $counts "$unit,$name"] ? [dict get $counts "$unit,$name"] : 0}]]
  }
  append line [format "%10.1f" [lindex [dict get $worst_of_unit $unit] 1]]
  foreach channel [list stdout $table] {
    puts $channel "closure-report: $line"
  }
}
close $table

# Count a net's loads
proc net_fanout {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [get_ports -quiet -of_objects $net]]}]
}

# Take one path apart: cell and wire delay, the largest fanout, the cells by threshold class and the clock skew between
# capture and launch
# The path is the worst through the given report_checks options; the line is printed, and the path appended in full.
proc path_breakdown {label options} {
  global out_dir
  report_checks -path_delay max {*}$options -format json > $out_dir/slack_path.json
  set channel [open $out_dir/slack_path.json]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  if {[llength $checks] == 0} {
    puts "closure-report: FAIL no path for $label"
    exit 1
  }
  set check [lindex $checks 0]
  set points [dict get $check source_path]
  set launch [expr {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] ? \
    [dict get [lindex [dict get $check source_clock_path] end] arrival] : [dict get [lindex $points 0] arrival]}]
  set capture_clock ""
  if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
    set capture_clock [dict get [lindex [dict get $check target_clock_path] end] arrival]
  }
  set previous $launch
  set driver 0
  set wire 0.0
  set cell 0.0
  set fanout 0
  set flavors [dict create LVT 0 RVT 0 SLVT 0 macro 0 other 0]
  set cells 0
  foreach point $points {
    set arrival [dict get $point arrival]
    if {$driver} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      set cell [expr {$cell + $arrival - $previous}]
    }
    set driver [dict exists $point capacitance]
    if {$driver && [dict get $point instance] ne ""} {
      incr cells
      dict incr flavors [cell_flavor [dict get $point cell]]
      set fanout [expr {max($fanout, [net_fanout [dict get $point pin]])}]
    }
    set previous $arrival
  }
  set skew "-"
  if {$capture_clock ne "" && [dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
    set skew [format %.1f [expr {($capture_clock - $launch + [dict get $check crpr]) * 1e12}]]
  }
  set line [format "%-16s slack %7.1f ps, cells %6.1f ps, wires %5.1f ps, %2d cells (LVT %d, RVT %d, SLVT %d, macro %d), largest fanout %d, capture minus launch clock %s ps, %s -> %s" \
    $label [expr {[dict get $check slack] * 1e12}] [expr {$cell * 1e12}] [expr {$wire * 1e12}] $cells \
    [dict get $flavors LVT] [dict get $flavors RVT] [dict get $flavors SLVT] [dict get $flavors macro] $fanout $skew \
    [dict get $check startpoint] [dict get $check endpoint]]
  puts "closure-report: $line"
  set details [open $out_dir/slack_paths.txt a]
  puts $details $line
  close $details
  report_checks -path_delay max {*}$options -fields {slew cap fanout} -digits 1 >> $out_dir/slack_paths.txt
}

# Take the worst path of each unit apart
file delete $out_dir/slack_paths.txt
foreach unit $units {
  lassign [dict get $worst_of_unit $unit] endpoint slack
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  path_breakdown $unit [list -to $target]
}

# Take the SRAMs' worst paths apart: into their inputs and out of their read data
set macro_inputs {}
set macro_outputs {}
foreach inst [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend macro_outputs $pin
    }
  }
}
if {[llength $macro_inputs] == 0 || [llength $macro_outputs] == 0} {
  puts "closure-report: FAIL no SRAM pins found"
  exit 1
}
path_breakdown "SRAM inputs" [list -to $macro_inputs]
path_breakdown "SRAM outputs" [list -through $macro_outputs]

# Take apart the merger's worst path into the SRAMs, its choice of the next run to the run buffers' addresses
set merge_registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] u_merge.*]
if {[llength $merge_registers] == 0} {
  puts "closure-report: FAIL no register of the merger found"
  exit 1
}
path_breakdown "merge to SRAMs" [list -from [get_cells $merge_registers] -to $macro_inputs]

# Classify the hold buffers
# Hold repair names its buffers hold*. A chain of them ends at its sinks: one that feeds scan inputs alone is a scan
# link; one whose chain starts at an input port, through port buffers, serves a port input; the rest serve functional
# paths.
set block [ord::get_db_block]
proc is_hold {inst} {
  string match hold* [$inst getName]
}
set classes [dict create "scan links" 0 "port inputs" 0 "functional paths" 0]
set hold_units [dict create]
set hold_area [dict create "scan links" 0 "port inputs" 0 "functional paths" 0]
set hold_cells {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  # Follow the chain down to its sinks
  set sinks {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
  }
  set scan [llength $sinks]
  foreach sink $sinks {
    if {$sink eq "port" || [[$sink getMTerm] getName] ne "SI"} {
      set scan 0
      break
    }
  }
  # Follow the chain up to its source, through buffers
  set port 0
  set source $inst
  for {set step 0} {$step < 1000} {incr step} {
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      set port 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [$driver getInst]
  }
  set class [expr {$scan ? "scan links" : ($port ? "port inputs" : "functional paths")}]
  dict incr classes $class
  set master [$inst getMaster]
  dict incr hold_area $class [expr {[$master getWidth] * [$master getHeight]}]
  lappend hold_cells [join [list [$inst getName] $class [$master getName]] ,]
  set unit top
  foreach sink $sinks {
    if {$sink ne "port"} {
      set unit [pin_unit [[$sink getInst] getName]/x]
      break
    }
  }
  dict incr hold_units "$unit,$class"
}
puts [format "closure-report: %d hold buffers: %s" $hold_count \
  [join [lmap {class count} $classes { format "%s %d" $class $count }] ", "]]
set dbu [$block getDbUnitsPerMicron]
puts [format "closure-report: hold buffer area: %s um2" \
  [join [lmap {class area} $hold_area { format "%s %.1f" $class [expr {double($area) / $dbu / $dbu}] }] ", "]]
set table [open $out_dir/hold_cells.csv w]
puts $table "instance,class,cell"
puts $table [join $hold_cells \n]
close $table
set table [open $out_dir/hold_buffers.txt w]
puts $table [format "%-16s %12s %12s %18s" unit "scan links" "port inputs" "functional paths"]
foreach unit [lsort -unique [lmap key [dict keys $hold_units] { lindex [split $key ,] 0 }]] {
  puts $table [format "%-16s %12d %12d %18d" $unit {*}[lmap class {"scan links" "port inputs" "functional paths"} {
    expr {[dict exists $hold_units "$unit,$class"] ? [dict get $hold_units "$unit,$class"] : 0} }]]
}
close $table

# Count the hold buffers on the worst 200 setup paths
set on_paths 0
set paths_with 0
set delay 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set previous ""
  set found 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^(hold\d+)/Y$} $name -> buffer]} {
      incr found
      set delay [expr {$delay + [$point arrival] - $previous}]
    }
    set previous [$point arrival]
  }
  incr on_paths $found
  if {$found} {
    incr paths_with
  }
}
puts [format "closure-report: the worst 200 setup paths pass %d hold buffers (%d paths, %.1f ps of delay in them)" \
  $on_paths $paths_with [expr {$delay * 1e12}]]
