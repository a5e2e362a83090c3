# Hand-off views

# Each timing view is written in a session of its own, for one corner and one mode, because with several corners
# loaded a view can take another corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "HANDOFF_MODE is '$mode', neither func nor shift"
}
if {$corner eq "slow"} {
  source $::env(FLOW_DIR)/setup.tcl
  set libraries [lmap library [get_libs *] { get_name $library }]
} elseif {$corner eq "fast"} {
  source $::env(FLOW_DIR)/corners.tcl
  set libraries $fast_libraries
} else {
  error "HANDOFF_CORNER is '$corner', neither slow nor fast"
}
# The views are written from the signed-off layout that FINAL_STAGE names
set final $::env(FINAL_STAGE)
set handoff $build/handoff
file mkdir $handoff
read_db $build/$final.odb
define_scene $corner -liberty $libraries

# Give a text view the flow's own first line
# The tools open a view with a line that names them and may add dates or paths, which would differ from one
# rebuild to the next, so those lines are dropped and the view is stamped with the target that wrote it.
proc mark_view {path open close source} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set kept {}
  foreach line $lines {
    if {[regexp {generated-by:} $line] || [regexp -nocase {^\s*(/\*|#|\*)?\s*date\M} $line]} {
      continue
    }
    if {[string first [pwd] $line] >= 0} {
      error "$path names the working folder: $line"
    }
    lappend kept $line
  }
  set file [open $path w]
  puts $file "$open written by make handoff from $source$close"
  puts $file [join $kept \n]
  close $file
}

# Give a timing view the nominal conditions of its corner
# The timing model takes its nominal voltage and temperature from whichever library came last, which can be an
# SRAM's typical view, so they are set from the corner's flip-flop library.
proc set_nominal {path corner} {
  set flops $::platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_[dict get {slow SS fast FF} $corner]_nldm_220123.lib
  set file [open $flops]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> degrees]} {
    error "no nominal voltage or temperature in $flops"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub {nom_voltage : [-0-9.]+;} $text "nom_voltage : $volts;" text]
  incr count [regsub {nom_temperature : [-0-9.]+;} $text "nom_temperature : $degrees;" text]
  incr count [regsub {voltage_map\("VDD", [-0-9.]+\);} $text "voltage_map(\"VDD\", $volts);" text]
  if {$count != 3} {
    error "$path lacks a nominal voltage, temperature or VDD map"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "Handoff: nominal $volts V, $degrees C in [file tail $path]"
}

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

# Read the mode's constraints behind the tree
set constraints [file join [file dirname $::env(SDC)] ${design}_$mode.sdc]
set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_everywhere set_driving_cell
load_wire_values

# Extract the routed wires in the first session
# The kit's rules hold one RC model, so the slow corner's maximum and the fast corner's minimum are the same
# extraction. A rules file with more models needs each mapped to its corner, so the flow stops there. The vias
# take their resistance from the kit's RC settings, which the database carries.
set spef_of {slow slow_max fast fast_min}
if {$mode eq "func" && $corner eq "slow"} {
  set rules $platform/rcx_patterns.rules
  set file [open $rules]
  set models [llength [regexp -all -inline -line {^DensityModel\s+\d+} [read $file]]]
  close $file
  if {$models != 1} {
    error "$rules holds $models RC models, not one: map them to slow_max and fast_min"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set metals 0
    foreach metal [list [$layer getLowerLayer] [$layer getUpperLayer]] {
      if {$metal ne "NULL" && [$metal getType] eq "ROUTING" && [$metal getResistance] > 0} {
        incr metals
      }
    }
    if {$metals == 2 && [$layer getResistance] <= 0} {
      error "via layer [$layer getName] has no resistance for the extraction"
    }
  }
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $handoff/${design}_slow_max.spef
  file copy -force $handoff/${design}_slow_max.spef $handoff/${design}_fast_min.spef
  puts "Handoff: parasitics from the one RC model of the rules, written as slow_max and fast_min"
}
read_spef $handoff/${design}_[dict get $spef_of $corner].spef

# Write the timing view
set view ${design}_${mode}_$corner
write_timing_model -scene $corner -library_name $view -cell_name $design $handoff/$view.lib
mark_view $handoff/$view.lib "/*" " */" "$constraints at the $corner corner"
set_nominal $handoff/$view.lib $corner
puts "Handoff: timing view $view.lib"
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the layout views in the first session
if {$mode eq "func" && $corner eq "slow"} {

  # Open the notch in the abstract
  # The layout blocks the notch on every layer, which the abstract would copy, so those blockages are taken out in
  # this session to leave the notch to the block that abuts it there.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      set notch [list [$box xMin] [$box yMin]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {![info exists notch]} {
    error "no blockage marks the notch at the northeast corner"
  }
  puts [format "Handoff: notch from x = %.3f, y = %.3f um to the northeast corner" \
    {*}[lmap value $notch { expr {double($value) / $dbu} }]]
  write_abstract_lef $handoff/$design.lef

  # Mark the clock pins and the mirror the top may use
  # Mirrored about the y axis, the pins leave the top's tracks, so the block may only be flipped about the x axis.
  set file [open $handoff/$design.lef]
  set text [read $file]
  close $file
  set count [regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X ;\n" text]
  foreach clock {clk pclk} {
    incr count [regsub "(\n  PIN $clock\n    DIRECTION INPUT ;\n    USE )SIGNAL" $text {\1CLOCK} text]
  }
  if {$count != 3} {
    error "the abstract lacks CLASS BLOCK or the clk and pclk pins as written"
  }
  set file [open $handoff/$design.lef w]
  puts -nonewline $file $text
  close $file
  mark_view $handoff/$design.lef "#" "" "the routed layout"

  # Copy the netlist and constraints
  write_sdc $handoff/${design}_func_routed.sdc
  mark_view $handoff/${design}_func_routed.sdc "#" "" "$constraints on the routed layout"
  file copy -force $build/$final.v $handoff/$design.v
  foreach copied {func shift} {
    set source [file join [file dirname $::env(SDC)] ${design}_$copied.sdc]
    file copy -force $source $handoff/${design}_$copied.sdc
    mark_view $handoff/${design}_$copied.sdc "#" "" $source
  }
  puts "Handoff: LEF, netlist, parasitics and constraints in $handoff"
}
