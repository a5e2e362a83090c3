# Route the term nets to pins on the notch's edges
#
# Reads the final layout, moves each term pin onto its notch edge (same layer, track and length, its outer end on the
# edge), removes the wires of the term nets and routes them again, leaving every other net as it is. Then checks the
# routing and writes the DEF, so that wire_ends.py can show where the router met each pin.

source $::env(FLOW_DIR)/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out
read_db $build/6_final.odb
load_wire_values
set block [ord::get_db_block]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}

# Move the pins onto the edges
set nets {}
foreach port [$block getBTerms] {
  if {![string match term_* [$port getName]]} {
    continue
  }
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {$x1 < $notch_x && $y0 >= $notch_y} {
    set shift [expr {$notch_x - $x1}]
    set x0 [expr {$x0 + $shift}]
    set x1 $notch_x
  } elseif {$y1 < $notch_y && $x0 >= $notch_x} {
    set shift [expr {$notch_y - $y1}]
    set y0 [expr {$y0 + $shift}]
    set y1 $notch_y
  } else {
    error "[$port getName] is on neither notch edge"
  }
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  lappend nets [$port getNet]
}
puts "case notch_edge: [llength $nets] term pins moved onto the notch's edges"

# Route the term nets again
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
drt::check_drc -output_file $out/check_drc.rpt -marker_name notch_edge
puts "case notch_edge: the router's check finds [[$block findMarkerCategory notch_edge] getMarkerCount] violations"
write_def $out/edge_pins.def
