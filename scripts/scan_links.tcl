# Scan links by clock gate
# Each link runs from one flop's QN to the next flop's SI. A link is counted by whether its two flops hang under the
# same clock gate, with its hold cells, its capturing minus launching clock arrival at FF and its hold slack, and
# the hold cells on all links are held to a bar.

source $::env(FLOW_DIR)/corners.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : $::env(FINAL_STAGE)}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$::build/checks"}]
file mkdir $out_dir
if {![file exists $::build/$stage.odb]} {
  puts "scan-links: FAIL no layout at $::build/$stage.odb"
  exit 1
}
open_corners $stage
read_constraints_on_tree
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$::build/$stage.spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
} else {
  puts "scan-links: FAIL no parasitics at $spef"
  exit 1
}
set block [ord::get_db_block]

# Find the clock gate above a clock pin, through buffers and inverters
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Read the early and late clock arrival of a register at FF
proc clock_times {inst} {
  with_output_to_variable text {
    report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]
  }
  if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  return {}
}

# Read the earliest data arrival of a pin at FF
proc data_early {pin} {
  with_output_to_variable text {
    report_arrival -scene fast -digits 3 $pin
  }
  set times [regexp -all -inline {[rf] (-?[\d.]+):} $text]
  set early {}
  foreach {match time} $times {
    lappend early $time
  }
  if {![llength $early]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$early]
}

# Walk each scan flop's SI back through hold cells and other buffers to the launching flop
set rows {}
set unparsed 0
set port_links 0
set port_cells 0
set chain_length 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set cells 0
  set launch ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      set launch port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match hold* [$source getName]]} {
      incr cells
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match TIE* [[$source getMaster] getName]]} {
      set launch tie
      break
    }
    if {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match SDFH* [[$source getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      set launch $source
    }
    break
  }
  if {$launch eq ""} {
    puts "scan-links: FAIL [$inst getName]/SI is driven by neither a scan flop's QN nor a scan input"
    exit 1
  }
  # Off-chain flops (the spares) have SI tied
  if {$launch eq "tie"} {
    continue
  }
  if {$launch eq "port"} {
    incr port_links
    incr port_cells $cells
    continue
  }
  set capture_gate [gate_above [$inst findITerm CLK]]
  set launch_gate [gate_above [$launch findITerm CLK]]
  set capture_times [clock_times $inst]
  set launch_times [clock_times $launch]
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  set si_time [data_early [get_pins [$inst getName]/SI]]
  set qn_time [data_early [get_pins [$launch getName]/QN]]
  if {![llength $capture_times] || ![llength $launch_times] || $si_time eq "" || $qn_time eq "" || $slack eq "INF"} {
    incr unparsed
    continue
  }
  set skew [expr {[lindex $capture_times 1] - [lindex $launch_times 0]}]
  set mid [expr {([lindex $capture_times 0] + [lindex $capture_times 1] - [lindex $launch_times 0] - [lindex $launch_times 1]) / 2.0}]
  set shared [expr {$capture_gate eq $launch_gate ? ($capture_gate eq "none" ? "ungated" : "same") : "different"}]
  set from [$launch getBBox]
  set to [$inst getBBox]
  set length [expr {abs([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2 + abs([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2}]
  incr chain_length $length
  lappend rows [list [$launch getName] [$inst getName] $shared $launch_gate $capture_gate $cells \
    [expr {$mid * 1.0}] [expr {$skew * 1.0}] [expr {$slack * 1.0}] [expr {($si_time - $qn_time) * 1.0}]]
}
if {$unparsed} {
  puts "scan-links: FAIL $unparsed links without a timed clock or data arrival at FF"
  exit 1
}
if {![llength $rows]} {
  puts "scan-links: FAIL no scan link found"
  exit 1
}

# Write every link
set table [open $out_dir/scan_links.csv w]
puts $table "launch,capture,gates,launch_gate,capture_gate,hold_cells,capture_minus_launch_ps,late_minus_early_ps,hold_slack_ps,link_delay_ps"
foreach row $rows {
  puts $table [join [lmap value $row { expr {[string is double -strict $value] ? [format %.1f $value] : "\"$value\""} }] ,]
}
close $table

# Summarize by whether the flops share a gate
puts "scan-links: stage $stage, parasitics $parasitics, [llength $rows] links between scan flops, $port_links from scan inputs"
puts [format "scan-links: %-10s %7s %11s %11s %24s" gates links "with cells" "hold cells" "capture - launch, cells"]
set total_cells $port_cells
foreach kind {same ungated different} {
  set links 0
  set with 0
  set cells 0
  set skews {}
  foreach row $rows {
    if {[lindex $row 2] ne $kind} {
      continue
    }
    incr links
    incr cells [lindex $row 5]
    if {[lindex $row 5]} {
      incr with
      lappend skews [lindex $row 6]
    }
  }
  incr total_cells $cells
  set mean_skew [expr {$with ? [tcl::mathop::+ 0.0 {*}$skews] / $with : 0.0}]
  puts [format "scan-links: %-10s %7d %11d %11d %21.1f ps" $kind $links $with $cells $mean_skew]
}
puts "scan-links: scan inputs $port_links links, $port_cells hold cells"
puts [format "scan-links: links between scan flops %.1f um long in all, flop to flop in x plus y" \
  [expr {double($chain_length) / [$block getDbUnitsPerMicron]}]]

# Bin the links with cells by capture minus launch
set bins [dict create]
foreach row $rows {
  set bin [expr {int(floor([lindex $row 6] / 10.0)) * 10}]
  dict incr bins "$bin,links"
  if {[lindex $row 5]} {
    dict incr bins "$bin,with"
    dict incr bins "$bin,cells" [lindex $row 5]
  }
}
puts "scan-links: by capture minus launch at FF (ps): links, links with cells, hold cells"
foreach bin [lsort -integer -unique [lmap key [dict keys $bins] { lindex [split $key ,] 0 }]] {
  set values [lmap field {links with cells} { expr {[dict exists $bins "$bin,$field"] ? [dict get $bins "$bin,$field"] : 0} }]
  puts [format "scan-links:   %4d to %4d %7d %7d %7d" $bin [expr {$bin + 10}] {*}$values]
}
set worst [lindex [lsort -real -index 8 $rows] 0]
puts [format "scan-links: worst link hold slack %.1f ps, %s -> %s" [lindex $worst 8] [lindex $worst 0] [lindex $worst 1]]

# Hold the count to its bar
set limit [expr {[info exists ::env(SCAN_LINK_CELLS)] ? $::env(SCAN_LINK_CELLS) : 4180}]
if {$total_cells > $limit} {
  puts "scan-links: FAIL $total_cells hold cells on scan links, more than $limit"
  exit 1
}
puts "scan-links: ok, $total_cells hold cells on scan links, at most $limit"
