# Metal-only ECO: the term pins reach the notch's edges
#
# The floorplan set each term pin 0.1 um back from the notch's edges. The router reads the notch's blockage as metal of
# another net, so a pin end on an edge touches it (a short) and faces it closer than the end-of-line spacing of M4 and
# M5 (0.024 um in front of a line end narrower than 0.025 um): with the pins on the edges and their nets rerouted, its
# check kept 134 violations, two a pin. With the pins set back, the router took most pins at their ends nearest the
# notch, and where it landed a via there, the via's M4 enclosure overhung the pin's end by 3 to 21 nm, into the gap:
# the five stubs of release 1.0's abstract.
#
# This stage starts from the final layout and changes no cell, wire, via, fill or blockage. It extends each term pin
# from its inner end to the edge, on the same layer and track, so that the pin covers those wire ends and nothing of
# the block lies between a pin and its edge. Rerouting the nets is not needed: each wire still ends inside its pin.
# The blockage still covers the whole notch on every layer at the full rules, so that the router's check still shows
# any wire of the block at the notch.

source $::env(FLOW_DIR)/corners.tcl
set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
open_corners $start
read_constraints_on_tree
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reports $build/reports
file mkdir $reports

# Find the notch from its blockage
set notch_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    lappend notch_obstructions $obstruction
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}
set routing_layers [llength [lsearch -all -inline [lmap layer [$tech getLayers] { $layer getType }] ROUTING]]
if {[llength $notch_obstructions] != $routing_layers} {
  error "[llength $notch_obstructions] blockages mark the notch, not one on each of the $routing_layers routing layers"
}
puts [format "ECO: notch from x = %.3f, y = %.3f um" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Check the routing against the rules
# The blockage still covers the notch on every layer at the full rules, so any wire of the block at the notch's edges
# shows as a violation. The pins now touch it by design: there the abutting block's pin of the same net lands. Each
# pin end then gives the router's check a short and an end-of-line spacing violation against the blockage, on the
# edge (a short's marker may straddle it by 1 nm) within the end-of-line window of 0.04 um; any other finding
# stops the stage.
proc check_routing {name} {
  set file $::reports/$name.rpt
  drt::check_drc -output_file $file -marker_name $name
  set handle [open $file]
  set text [read $handle]
  close $handle
  set window [expr {round(0.04 * $::dbu)}]
  set counts [dict create]
  set other {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }] x0 y0 x1 y1
    set expected 0
    if {[regexp {^net:(term_\S+) obstruction:$} [string trim $sources] - net] && $type in {Short Lef58SpacingEndOfLine}} {
      foreach entry $::extended {
        lassign $entry port_name layer_name edge px0 py0 px1 py1
        if {$port_name ne $net || $layer_name ne $layer} {
          continue
        }
        if {$edge eq "west"} {
          set expected [expr {abs($x0 - $::notch_x) <= 1 && abs($x1 - $::notch_x) <= 1 && $y0 >= $py0 - $window && $y1 <= $py1 + $window}]
        } else {
          set expected [expr {abs($y0 - $::notch_y) <= 1 && abs($y1 - $::notch_y) <= 1 && $x0 >= $px0 - $window && $x1 <= $px1 + $window}]
        }
      }
    }
    if {$expected} {
      dict incr counts $type
    } else {
      lappend other "$type ($sources) at [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $::dbu} }]] on $layer"
    }
  }
  set total [regexp -all {violation type:} $text]
  set at_pins [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$at_pins + [llength $other] != $total} {
    error "$file holds $total violations, of which [expr {$at_pins + [llength $other]}] could be read"
  }
  puts "ECO: the router's check of $name finds $total violations, $at_pins where a term pin's end meets the notch's\
    blockage ([join [lmap {type count} $counts { format {%d %s} $count $type }] {, }]), [llength $other] elsewhere"
  foreach finding [lrange $other 0 9] {
    puts "ECO:   $finding"
  }
  return [list $at_pins [llength $other]]
}

# Find the pins on the notch's edges
# A signal pin within 0.2 um of an edge, inside the L, belongs to that edge. Each must be a term pin, and each term
# pin must be found there.
set reach [expr {round(0.2 * $dbu)}]
set edge_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {$x1 <= $notch_x && $x1 >= $notch_x - $reach && $y0 >= $notch_y} {
        lappend edge_pins [list $port $pin [$box getTechLayer] west $x0 $y0 $x1 $y1]
      } elseif {$y1 <= $notch_y && $y1 >= $notch_y - $reach && $x0 >= $notch_x} {
        lappend edge_pins [list $port $pin [$box getTechLayer] south $x0 $y0 $x1 $y1]
      }
    }
  }
}
set term_ports [lsearch -all -inline [lmap port [$block getBTerms] { $port getName }] term_*]
set found [lsort [lmap entry $edge_pins { [lindex $entry 0] getName }]]
if {$found ne [lsort $term_ports]} {
  error "the pins on the notch's edges ([llength $found]) are not the term port's [llength $term_ports] pins"
}

# Extend each pin to its edge
set extended {}
set check_start [check_routing ${start}_drc]
if {[lindex $check_start 0] + [lindex $check_start 1] > 0} {
  error "the start layout already fails the router's check"
}
set moved 0
set gaps {}
foreach entry $edge_pins {
  lassign $entry port pin layer edge x0 y0 x1 y1
  if {[llength [$port getBPins]] != 1 || [llength [$pin getBoxes]] != 1} {
    error "[$port getName] has more than one pin shape"
  }
  if {$edge eq "west"} {
    lappend gaps [expr {$notch_x - $x1}]
    set x1 $notch_x
  } else {
    lappend gaps [expr {$notch_y - $y1}]
    set y1 $notch_y
  }
  set status [$pin getPlacementStatus]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
  lappend extended [list [$port getName] [$layer getName] $edge $x0 $y0 $x1 $y1]
  incr moved
}
puts [format "ECO: %d term pins extended to the notch's edges, by %.3f to %.3f um" $moved \
  [expr {[tcl::mathfunc::min {*}$gaps] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$gaps] / double($dbu)}]]

set check_stage [check_routing ${stage}_drc]
if {[lindex $check_stage 1] > 0} {
  error "the router's check finds violations other than the pins' ends at the notch's blockage"
}

# Write the views
check_spares
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells {FILLER*} $build/$stage.v

# Extract and time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
