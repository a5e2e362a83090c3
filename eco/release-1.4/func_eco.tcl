# Metal-only ECO: STATUS.REJECTED and ID version 0x02
#
# This stage starts from release 1.3's signed-off layout and makes release 1.4's register change from its spare
# cells. No cell is added, removed, moved or resized: each function takes the nearest free spare of its kind to the
# nets it joins, its used inputs leave the group's tie net, and only the changed nets are routed again.
#
# The change rests on nets of release 1.3's read and write decode, named below by what they carry. They were found in
# its netlist, and the equivalence proofs against the resynthesized RTL check every connection made here.
#
#   rejected_next = error_next | (rejected & !start_accept & !apb_reset)
#   rdata[9]      = old rdata[9] | (read_enable & status_selected & rejected)
#   rdata[1]      = old rdata[1] | (old rdata[0] & id_selected)     ID bit 0 reads 1, so old rdata[0] carries the read
#   rdata[0]      = old rdata[0] & !id_selected

source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_HOOKS)
set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
open_corners $start
read_constraints_on_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
check_spares

# Find an existing net or stop
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start layout"
  }
  return $net
}

# Find a pin of a named cell or stop
proc cell_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name is not in the start layout"
  }
  return [$inst findITerm $pin_name]
}

# Nets of release 1.3's register logic
set apb u_apb_regs
set error_next [[cell_pin "$apb.error_q\$_DFF_P_" D] getNet]
set start_accept [existing_net $apb._0513_]
set apb_reset_n [existing_net net4854]
set read_enable_n [existing_net $apb._0309_]
set status_selected_n [existing_net $apb._0292_]
set id_selected [existing_net $apb._0230_]
set id_selected_n [existing_net $apb._0231_]
set rdata9_next_n [existing_net $apb._0434_]
set rdata0_next [[cell_pin "$apb.rdata_q\[0\]\$_DFF_P_" D] getNet]
set rdata1_next [[cell_pin "$apb.rdata_q\[1\]\$_DFF_P_" D] getNet]

# List the free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+\d?_x\d+_y\d+_([a-z0-9]+?)_\d+$} [$inst getName] - kind]} {
    dict lappend free $kind $inst
  }
}
set touched [dict create]
set lost [dict create]
set used {}

# Measure from a spare to the nearest pin of a net
proc distance_to_net {inst net} {
  lassign [$inst getLocation] x y
  set best ""
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} {
      continue
    }
    lassign [$pin getAvgXY] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Take the free spare of a kind nearest to the nets that a function joins, and connect it
# connections pairs each pin with a net. Nets without pins yet do not count, and anchors adds nets that decide the
# place without being joined.
proc use_spare {function kind connections {anchors {}}} {
  set nets {}
  foreach {pin net} $connections {
    if {[llength [$net getITerms]]} {
      lappend nets $net
    }
  }
  lappend nets {*}$anchors
  set best ""
  foreach inst [dict get $::free $kind] {
    set cost 0
    foreach net $nets {
      set distance [distance_to_net $inst $net]
      if {$distance ne ""} {
        set cost [expr {$cost + $distance}]
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind is left for $function"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lassign [$best getLocation] x y
  puts [format "ECO: %s takes %s at (%.3f, %.3f), %.1f um of pin distance to the %d nets it joins" $function \
    [$best getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {double($best_cost) / $::dbu}] \
    [llength $nets]]
  foreach {pin_name net} $connections {
    set pin [$best findITerm $pin_name]
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      error "[$best getName]/$pin_name already drives [[$pin getNet] getName]"
    }
    reconnect $pin $net
  }
  lappend ::used [list $function [$best getName] $kind $x $y $best_cost]
  return $best
}

# Create a net for a new signal
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::touched $name $net
  return $net
}

# Move a pin onto a net
# Spares and their tie nets are dont_touch, which the database enforces, so the mark is lifted for the change alone.
proc reconnect {pin net} {
  set inst [$pin getInst]
  set old [$pin getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    dict set ::lost [$old getName] $old
    $pin disconnect
  }
  $pin connect $net
  dict set ::touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "ECO:   [$inst getName]/[[$pin getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# Read the findings of the router's check as type, layer and box
proc drc_findings {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set findings [lmap {- type x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: [^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    list $type $layer $x0 $y0 $x1 $y1
  }]
  if {[llength $findings] != [regexp -all {violation type:} $text]} {
    error "$file holds [regexp -all {violation type:} $text] violations, of which [llength $findings] could be read"
  }
  return $findings
}

# Check the start layout's wiring for opens and dead ends
set wiring_before [eco_wiring_faults]
puts "ECO: the wiring check finds $wiring_before faults in the start layout"

# Check the start layout against the rules
# Release 1.3 keeps the term pins' ends on the notch's blockage by design (134 findings), and the ECO may add none.
drt::check_drc -output_file $reports/${stage}_start_drc.rpt -marker_name start
set findings_before [drc_findings $reports/${stage}_start_drc.rpt]
puts "ECO: the router's check finds [llength $findings_before] violations in the start layout"

# Note the routed wire of every net for the count of rerouted nets
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}
}
set wire_before [dict create]
foreach net [$block getNets] {
  dict set wire_before [$net getName] [wire_signature $net]
}

global_route -start_incremental

# STATUS.REJECTED register
# It stands nearest to the nets of its next state and of the read-data bit that shows it.
set rejected_next [new_net eco_rejected_next]
set rejected_n [new_net eco_rejected_n]
set flop [use_spare "REJECTED register" flop [list D $rejected_next QN $rejected_n] \
  [list $error_next $start_accept $rdata9_next_n]]

# Name the register of the RTL that the spare flip-flop holds, for the equivalence proof
set registers [open $reports/${stage}_registers.tsv w]
puts $registers "# spare flip-flop and the register of the synthesized RTL that it holds"
puts $registers "[$flop getName]\tu_apb_regs.rejected_q\$_DFF_P_"
close $registers

# Clock it from the nearest leaf net of the pclk tree
set clock_pin [$flop findITerm CLK]
set best ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_pclk [$net getName]]} {
    continue
  }
  set distance [distance_to_net $flop $net]
  if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no net of the pclk tree was found"
}
reconnect $clock_pin $best
puts [format "ECO: %s is the nearest net of the pclk tree, %.1f um away" [$best getName] \
  [expr {double($best_distance) / $dbu}]]
set clock_net $best

# Put it on the pclk scan chain
# The link to relink is the one between two pclk flops that costs least: the length the new flop adds, plus the wire
# of the link's net, which is routed again once it loses the next flop's scan input. The new flop takes the link's
# source on SI and the next flop's enable on SE, and the next flop then shifts from the new flop.
lassign [$flop getLocation] fx fy
set best ""
foreach inst [$block getInsts] {
  set next_si [$inst findITerm SI]
  if {$next_si eq "NULL" || [string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] ne "pclk"} {
    continue
  }
  set link [$next_si getNet]
  set driver [$link getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set source [$driver getInst]
  if {[$source findITerm CLK] eq "NULL" || [clock_root [$source findITerm CLK]] ne "pclk"} {
    continue
  }
  lassign [$inst getLocation] nx ny
  lassign [$source getLocation] sx sy
  set added [expr {abs($fx - $sx) + abs($fy - $sy) + abs($nx - $fx) + abs($ny - $fy) - abs($nx - $sx) - abs($ny - $sy)}]
  set wire [$link getWire]
  set cost [expr {$added + ($wire eq "NULL" ? 0 : [$wire getLength])}]
  if {$best eq "" || $cost < $best_cost} {
    set best $inst
    set best_added $added
    set best_cost $cost
    set best_source $source
  }
}
if {$best eq ""} {
  error "no scan link between two pclk flops was found"
}
set next_si [$best findITerm SI]
set link [$next_si getNet]
set enable [[$best findITerm SE] getNet]
reconnect [$flop findITerm SI] $link
reconnect [$flop findITerm SE] $enable
reconnect $next_si $rejected_n
puts [format "ECO: scan link %s -> %s now runs through %s, %.1f um longer, and its net of %.1f um is routed again" \
  [$best_source getName] [$best getName] [$flop getName] [expr {double($best_added) / $dbu}] \
  [expr {double($best_cost - $best_added) / $dbu}]]
set scan_next [$best getName]

# Next state: set by an error, kept until an accepted START, cleared by the APB reset
set keep [new_net eco_rejected_keep]
use_spare "REJECTED kept unless START is accepted" nor2 [list A $start_accept B $rejected_n Y $keep]
use_spare "REJECTED next state" mux [list A1 $keep A2 $apb_reset_n B1 $error_next B2 $error_next Y $rejected_next]

# STATUS bit 9
set rdata9_next [new_net eco_rdata9_next]
reconnect [cell_pin "$apb.rdata_q\[9\]\$_DFF_P_" D] $rdata9_next
set status_read [new_net eco_status_read]
set status_read_n [new_net eco_status_read_n]
use_spare "STATUS read" nor2 [list A $read_enable_n B $status_selected_n Y $status_read]
use_spare "STATUS read inverted" inv [list A $status_read Y $status_read_n]
use_spare "read data bit 9" oai21 [list A1 $status_read_n A2 $rejected_n B $rdata9_next_n Y $rdata9_next]

# ID VERSION 0x02: bit 0 from 1 to 0, bit 1 from 0 to 1
set rdata0_eco [new_net eco_rdata0_next]
set rdata1_eco [new_net eco_rdata1_next]
set rdata0_eco_n [new_net eco_rdata0_next_n]
reconnect [cell_pin "$apb.rdata_q\[0\]\$_DFF_P_" D] $rdata0_eco
reconnect [cell_pin "$apb.rdata_q\[1\]\$_DFF_P_" D] $rdata1_eco
use_spare "read data bit 0, no ID read" nand2 [list A $rdata0_next B $id_selected_n Y $rdata0_eco_n]
use_spare "read data bit 0" inv [list A $rdata0_eco_n Y $rdata0_eco]
use_spare "read data bit 1, ID read" mux [list A1 $rdata0_next A2 $id_selected B1 $rdata1_next B2 $rdata1_next Y $rdata1_eco]

# Keep a copy of the wires of the nets on block pins
# The router gives every term pin a patch at its end when it routes any net, because the pin ECO of release 1.1 left
# the pins longer than their wires. The abstract would show such a patch as blockage over the pin's end, where the
# neighbour lands, so the stage puts the start wires of these nets back after routing. The copies hang on no net, so
# the router does not see them.
set held [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held [$net getName]]} {
    continue
  }
  set scratch [odb::dbNet_create $block eco_copy_[dict size $held]]
  set copy [odb::dbWire_create $scratch]
  $copy append [$net getWire]
  odb::dbWire_detach $copy
  dict set held [$net getName] [list $scratch $copy]
}

# Route the changed nets
# A net that lost a pin loses its wires and is routed again, since its old wire still reaches that pin. A net that
# only gained pins keeps its wires, and the router adds a branch to each new pin.
set rewired {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy [$net getWire]
    lappend rewired $name
  }
}
puts "ECO: [dict size $touched] nets changed their pins: [lsort [dict keys $touched]]"

# Keep the new wires on M2 to M4
# Fewer masks then change. The rule binds every net without wire and every net whose wire stays on M4 and below. A
# net with wire above M4 would be routed anew under it, so it goes free: it keeps its wire, and its new branch may
# take its upper layers too.
proc top_wire_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [expr {max($top, [[$via getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}
set bound {}
set free {}
dict for {name net} $touched {
  if {[top_wire_level $net] <= 4} {
    lappend bound $name
  } else {
    lappend free $name
  }
}
eco_keep_layers M2-M4 $bound
puts "ECO: [llength $bound] changed nets kept to M2-M4, [llength $free] with wire above M4 left free: [lsort $free]"
puts "ECO: [llength $rewired] of them lost a pin and are routed again: [lsort $rewired]"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[check_antennas] > 0} {
  error "antenna violations after the ECO route"
}
set findings_after [drc_findings $reports/${stage}_drc.rpt]
set new_findings [lmap finding $findings_after { expr {$finding in $findings_before ? [continue] : $finding} }]
puts "ECO: the router's check finds [llength $findings_after] violations, [llength $new_findings] of them not in the start layout"
if {[llength $new_findings]} {
  error "the ECO route leaves new violations: [lrange $new_findings 0 4]"
}

# Count the other nets that the router touched
proc rerouted_nets {} {
  set rerouted {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::touched $name]} {
      continue
    }
    set before [expr {[dict exists $::wire_before $name] ? [dict get $::wire_before $name] : ""}]
    if {[wire_signature $net] ne $before} {
      lappend rerouted $name
    }
  }
  return [lsort $rerouted]
}
set rerouted [rerouted_nets]
puts "ECO: the router changed the wires of [llength $rerouted] other nets: [lrange $rerouted 0 9]"

# Put back the start wires of the nets on block pins that the ECO did not change
set restored 0
foreach name $rerouted {
  if {![dict exists $held $name]} {
    continue
  }
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  [lindex [dict get $held $name] 1] attach $net
  incr restored
}
dict for {name entry} $held {
  lassign $entry scratch copy
  if {$name ni $rerouted} {
    odb::dbWire_destroy $copy
  }
  odb::dbNet_destroy $scratch
}
set rerouted [rerouted_nets]
puts "ECO: $restored nets on block pins took their start wires back, and [llength $rerouted] other nets keep changed wires:\
  [lrange $rerouted 0 9]"

# Check the wiring again
set wiring_after [eco_wiring_faults 1]
puts "ECO: the wiring check finds $wiring_after faults after the route"
if {$wiring_after > $wiring_before} {
  error "the ECO route leaves [expr {$wiring_after - $wiring_before}] new opens, dead ends or rings"
}

# List the spares used
set table [open $reports/${stage}_spares.tsv w]
puts $table "function\tspare\tkind\tx_um\ty_um\tpin_distance_um"
foreach entry $used {
  lassign $entry function name kind x y cost
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $function $name $kind [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
}
close $table
puts "ECO: [llength $used] spares used, listed in $reports/${stage}_spares.tsv"

# Write the views
check_placement -verbose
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

# Report the paths through the new logic
set eco_cells [get_cells [lmap entry $used { lindex $entry 1 }]]
set eco_ends [get_pins [list [$flop getName]/D "$apb.rdata_q\[0\]\$_DFF_P_/D" "$apb.rdata_q\[1\]\$_DFF_P_/D" \
  "$apb.rdata_q\[9\]\$_DFF_P_/D" $scan_next/SI]]
foreach {side scene name} {max slow setup min fast hold} {
  set file $reports/${stage}_$name.rpt
  report_checks -path_delay $side -scenes $scene -to $eco_ends -endpoint_path_count 1 -group_path_count 10 -digits 1 > $file
  report_checks -path_delay $side -scenes $scene -from [get_pins [$flop getName]/CLK] -endpoint_path_count 1 \
    -group_path_count 10 -digits 1 >> $file
  set slacks [regexp -all -inline {(-?[\d.]+)\s+slack} [exec cat $file]]
  set worst [tcl::mathfunc::min {*}[lmap {- value} $slacks { set value }]]
  puts [format "ECO: %s through the new logic, worst %.1f ps over %d paths (%s)" $name $worst [expr {[llength $slacks] / 2}] $file]
}
