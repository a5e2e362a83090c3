# Slow and fast corners

source $::env(FLOW_DIR)/setup.tcl

# Read fast-corner timing views
# The kit ships two releases of some FF groups. The older one matches the release of the slow views.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {$name ni $slow_libraries || [string match fakeram* $name]} {
    lappend fast_libraries $name
  }
}

# Read the functional and shift constraints
# Sign-off times both modes, and in shift mode the resets reach their synchronizers with no hold exception. The
# flow repairs only hold in shift mode and leaves its setup, at 10 ns, to sign-off.
set shift_sdc [file join [file dirname $::env(SDC)] ${design}_shift.sdc]
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::shift_sdc
  set_mode shift
  set_false_path -setup -from [all_clocks]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_mode func
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open a stage at both corners
# Setup is timed at SS and hold at FF, and the SRAMs keep their one view in both scenes.
proc open_corners {name} {
  read_db [expr {[file exists $name] ? $name : "$::build/$name.odb"}]
  read_modes
  define_scene slow -mode func -liberty $::slow_libraries
  define_scene fast -mode func -liberty $::fast_libraries
  define_scene shift_fast -mode shift -liberty $::fast_libraries
  set_mode func
  load_wire_values
}

# Reread the constraints behind a built tree
# Port budgets then count from the mean clock arrival at the registers.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_modes
}

# Read the worst slack of one side
proc worst_slack {side} {
  with_output_to_variable text {
    report_worst_slack $side -digits 3
  }
  lindex $text end
}

# Find the registers at the ports
proc port_registers {} {
  set found [dict create]
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![string match */D [get_full_name $pin]]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {[llength $clock_pin]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $found]
}

# Read the clock arrival of one register pin
# The arrival is midway between early and late, as the port budgets count it.
proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Report insertion delay, skew and the spread at port registers
proc report_clock_tree {} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  set ports [port_registers]
  foreach scene {slow fast} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {[llength $arrival]} {
        dict lappend arrivals [lindex $arrival 0] [get_full_name $pin] [lindex $arrival 1]
      }
    }
    dict for {clock pairs} $arrivals {
      set times [dict values $pairs]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set worst_pin ""
      set counted 0
      foreach pin $ports {
        set name [get_full_name $pin]
        if {![dict exists $pairs $name]} {
          continue
        }
        incr counted
        set offset [expr {[dict get $pairs $name] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $name
        }
      }
      puts [format "Clock %s at %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock $scene \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
      puts [format "Clock %s at %s: %d port registers, farthest from the mean %+.1f ps at %s" $clock $scene \
        $counted $worst $worst_pin]
    }
  }
}

# Count the registers that one clock net reaches through buffers
proc clock_net_registers {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$pin getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr count
      }
    }
  }
  return $count
}

# Report each clock gate's registers, enable slack and clock arrival
# The enable's check is the gate's own setup and hold at its clock pin, timed at SS and FF.
proc report_clock_gates {{file ""}} {
  set block [ord::get_db_block]
  set lines {}
  set gated 0
  set worst_setup ""
  set worst_hold ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set registers [clock_net_registers [[$inst findITerm GCLK] getNet]]
    incr gated $registers
    set enable [get_pins $name/ENA]
    set setup [expr {[get_property $enable slack_max] * 1.0}]
    set hold [expr {[get_property $enable slack_min] * 1.0}]
    set arrival [lindex [clock_arrival [get_pins $name/CLK] slow] 1]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $name]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $name]
    }
    lappend lines [format "%-48s %5d %8.1f %8.1f %8.1f" $name $registers $setup $hold $arrival]
  }
  if {$worst_setup eq ""} {
    puts "Clock gates: none"
    return
  }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [format "%-48s %5s %8s %8s %8s" gate flops setup hold clock]
    puts $out [join [lsort $lines] \n]
    close $out
  }
  puts [format "Clock gates: %d gates, %d registers behind them" [llength $lines] $gated]
  puts [format "Clock gates: worst enable setup %.1f ps at %s, hold %.1f ps at %s" \
    {*}$worst_setup {*}$worst_hold]
}
