# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set failures {}
set passed 0

# Record one check
# A miss that signoff/pending lists under its key (a word without a colon) is printed and counted, but
# fails nothing; a listed item that passes fails, so that the row is taken out.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}
set misses {}

proc check {ok message {key ""}} {
  set open [expr {$key ne "" && $key in $::listed}]
  if {$ok && $open} {
    lappend ::failures $message
    puts "check: FAIL $message, but signoff/pending lists it as open"
  } elseif {$ok} {
    incr ::passed
    puts "check: ok   $message"
  } elseif {$open} {
    lappend ::misses $message
    puts "check: MISS $message (open in signoff/pending)"
  } else {
    lappend ::failures $message
    puts "check: FAIL $message"
  }
}

# Read the placed layout
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(DEF)
} else {
  puts "check: FAIL set DEF or ODB to the placed layout"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts [format "check: die %.3f x %.3f um" $width $height]

# Test two boxes for overlap
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Test a box against the notch
proc in_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y && [$box xMin] < [$::die xMax] && [$box yMin] < [$::die yMax]}
}

# Find the notch from the routing blockage at the northeast corner
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
if {![info exists notch_x]} {
  puts "check: FAIL no routing blockage marks a notch at the northeast corner"
  exit 1
}
set notch_width [expr {double([$die xMax] - $notch_x) / [$die dx]}]
set notch_height [expr {double([$die yMax] - $notch_y) / [$die dy]}]
check [expr {abs($width / $height - 1.5) < 0.01}] [format "outline is 1.5:1 (%.3f)" [expr {$width / $height}]]
check [expr {abs($notch_width - 0.35) < 0.005 && abs($notch_height - 0.4) < 0.005}] \
  [format "notch is 0.35 W x 0.4 H (%.3f W x %.3f H)" $notch_width $notch_height]

# Check that the notch is closed to routing and placement
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $notch_layers} {
    lappend missing [$layer getName]
  }
}
check [expr {[llength $missing] == 0}] "notch blocks every routing layer (missing: $missing)"
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set hard_blockage 1
  }
}
check $hard_blockage "notch has a hard placement blockage"

# Check that nothing lies in the notch
set inside {}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend inside "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend inside "instance [$inst getName]"
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} {
        lappend inside "pin [$port getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[in_notch $box]} {
        lappend inside "[$net getName] [[$box getTechLayer] getName] wire"
        break
      }
    }
  }
}
check [expr {[llength $inside] == 0}] "nothing in the notch ([llength $inside] found: [lrange $inside 0 4])"

# Measure the utilization of the L
# The starting figure is the floorplan's: the scan-inserted netlist as the floorplan stage wrote it (FLOORPLAN_DEF),
# before placement's repair resizes or adds cells, with taps apart. It is counted from that DEF's components, with this
# layout's core of the L. Taps, repair buffers, the scan-enable tree and the spare cells come on top of it.
set core_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x + [$core xMin]) * ([$core yMax] - $notch_y + [$core yMin])}]
set used 0.0
set netlist_used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
  } elseif {[$inst getSourceType] ni {DIST TIMING} && ![string match scan_enable_* [$inst getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
    set netlist_used [expr {$netlist_used + $area}]
  }
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "check: spare cells take %.1f um2, %.2f %% of the L, counted apart from the starting figure" \
  [expr {$spare_used / $um2}] [expr {100.0 * $spare_used / $core_area}]]
puts [format "check: netlist cells and macros take %.1f um2 at placement, %.2f %% of the L, after its repair" \
  [expr {$netlist_used / $um2}] [expr {100.0 * $netlist_used / $core_area}]]

# Count the floorplan's cells and macros from its DEF
set floorplan_cells 0.0
set floorplan_macros 0.0
set floorplan_components 0
if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
  check 0 "the floorplan's DEF is readable (FLOORPLAN_DEF)"
} else {
  set def [open $::env(FLOORPLAN_DEF)]
  set in_components 0
  while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        check 0 "the floorplan's cell $name has a known master ($master_name)"
        continue
      }
      incr floorplan_components
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[$master isBlock]} {
        set floorplan_macros [expr {$floorplan_macros + $area}]
      } elseif {![string match TAPCELL* $master_name]} {
        set floorplan_cells [expr {$floorplan_cells + $area}]
      }
    }
  }
  close $def
}
set starting [expr {100.0 * ($floorplan_cells + $floorplan_macros) / $core_area}]
set placed [expr {100.0 * $used / $core_area}]
puts [format "check: the floorplan holds %d components: cells %.1f um2 (taps apart), macros %.1f um2" \
  $floorplan_components [expr {$floorplan_cells / $um2}] [expr {$floorplan_macros / $um2}]]

# Derive the outline again from the floorplan's netlist, by the specification's rule
# 1.29 H^2 - 5 m H + 4 m^2 is the L's core at W = 1.5 H with a margin m, solved for 46%; H on whole rows, the notch
# on rows and sites, W on the site nearest 1.5 H (within 0.5%) that brings the core nearest the wanted area.
set margin [expr {double([$core xMin]) / $dbu}]
set wanted [expr {($floorplan_cells + $floorplan_macros) / $um2 / 0.46}]
set solved [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 4.0 * 1.29 * (4.0 * $margin * $margin - $wanted))) / (2.0 * 1.29)}]
set derived_height [expr {2 * $margin + 0.27 * round(($solved - 2 * $margin) / 0.27)}]
set derived_notch_y [expr {2 * $margin + 0.27 * round((0.6 * $derived_height - 2 * $margin) / 0.27)}]
set best {}
for {set sites [expr {int(floor((0.995 * 1.5 * $derived_height - 2 * $margin) / 0.054))}]} \
    {$sites <= int(ceil((1.005 * 1.5 * $derived_height - 2 * $margin) / 0.054))} {incr sites} {
  set w [expr {2 * $margin + 0.054 * $sites}]
  set nx [expr {2 * $margin + 0.054 * round((0.65 * $w - 2 * $margin) / 0.054)}]
  set l_core [expr {($w - 2 * $margin) * ($derived_height - 2 * $margin) - ($w - $nx) * ($derived_height - $derived_notch_y)}]
  if {$best eq "" || abs($l_core - $wanted) < [lindex $best 0]} {
    set best [list [expr {abs($l_core - $wanted)}] $w $nx]
  }
}
lassign $best - derived_width derived_notch_x
puts [format "check: derivation: core of the L wanted (%.1f + %.1f) / 0.46 = %.1f um2; H = %.3f um solved, %.3f on rows;\
  W = %.3f um; notch from x = %.3f, y = %.3f" [expr {$floorplan_cells / $um2}] [expr {$floorplan_macros / $um2}] $wanted \
  $solved $derived_height $derived_width $derived_notch_x $derived_notch_y]
set layout_outline [list $width $height [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]
set derived_outline [list $derived_width $derived_height $derived_notch_x $derived_notch_y]
set same 1
foreach a $layout_outline b $derived_outline {
  if {abs($a - $b) > 0.0005} {
    set same 0
  }
}

# A later netlist keeps the outline fixed at release 2.0 while its starting utilization stays within 45.9 to 46.1%,
# as the specification's floorplan section gives
set fixed_outline {}
regexp -line {^set fixed \{([0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+)\}$} [read [open $flow_dir/floorplan.tcl]] -> fixed_outline
set fixed_kept [expr {[llength $fixed_outline] == 4 && abs($starting - 46.0) <= 0.1}]
foreach a $layout_outline b $fixed_outline {
  if {abs($a - $b) > 0.0005} {
    set fixed_kept 0
  }
}
if {$same} {
  check 1 [format "outline is the one derived from the floorplan's netlist (%.3f x %.3f um, notch from %.3f, %.3f)" \
    {*}$layout_outline]
} else {
  check $fixed_kept [format "outline differs from the one derived from the floorplan's netlist, and is the fixed outline\
    (%s), which that netlist keeps only within 45.9 to 46.1 %% (%.3f x %.3f um, notch from %.3f, %.3f; %.3f %%)" \
    $fixed_outline {*}$layout_outline $starting]
}
check [expr {abs($starting - 46.0) <= 0.1}] [format "starting utilization of the L is 46.0 +- 0.1 %% (%.3f %%)" $starting] \
  starting_utilization
check [expr {$placed >= 45.0 && $placed <= 52.0}] [format "placed utilization of the L is 45 to 52 %% (%.2f %%)" $placed]

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 10}] "ten macros ([llength $macros])"

# Find the side that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      set pin_box [$pin getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
  }
  set centre [expr {$sum / $count}]
  if {$centre - [$box xMin] < 0.1 * [$box getDX]} {
    return west
  }
  if {[$box xMax] - $centre < 0.1 * [$box getDX]} {
    return east
  }
  return none
}

# Find the free distance in front of a macro's pin edge
proc clearance {inst side} {
  set box [$inst getBBox]
  set free [expr {$side eq "east" ? [$::core xMax] - [$box xMax] : [$box xMin] - [$::core xMin]}]
  foreach other $::macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  return [expr {double($free) / $::dbu}]
}

# Measure a macro's clearances to the core's edges, the notch and the nearest macro
proc outline_clearances {inst} {
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$::core xMin]}]
  set south [expr {[$box yMin] - [$::core yMin]}]
  set north [expr {[$::core yMax] - [$box yMax]}]
  set east [expr {[$::core xMax] - [$box xMax]}]
  if {[$box xMax] > $::notch_x - [$::core xMin]} {
    set north [expr {min($north, $::notch_y - [$::core yMin] - [$box yMax])}]
  }
  if {[$box yMax] > $::notch_y - [$::core yMin]} {
    set east [expr {min($east, $::notch_x - [$::core xMin] - [$box xMax])}]
  }
  set nearest ""
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
    set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
    set gap [expr {max($dx, $dy)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  format "to the core's edge or the notch: west %.2f, south %.2f, east %.2f, north %.2f um; to the nearest macro %.2f um" \
    [expr {double($west) / $::dbu}] [expr {double($south) / $::dbu}] [expr {double($east) / $::dbu}] \
    [expr {double($north) / $::dbu}] [expr {double($nearest) / $::dbu}]
}

# Check macro orientation and pin edges
# Bank pins face the network between the banks, prefetch pins face east, and each pin edge keeps a channel.
set bank_xs {}
foreach inst $macros {
  if {[string match *u_bank* [$inst getName]]} {
    set box [$inst getBBox]
    lappend bank_xs [$box xMin] [$box xMax]
  }
}
set network_x [expr {([tcl::mathfunc::min {*}$bank_xs] + [tcl::mathfunc::max {*}$bank_xs]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "macro $name is N or FN ($orient)"
  set box [$inst getBBox]
  puts [format "check: macro %s at (%.3f, %.3f) to (%.3f, %.3f) um, %s; %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}] $orient [outline_clearances $inst]]
  if {[string match *u_prefetch_sram* $name]} {
    set wanted east
  } elseif {[string match *u_bank* $name]} {
    set wanted [expr {[$box xMax] <= $network_x ? "east" : "west"}]
  } else {
    set wanted none
  }
  set side [pin_side $inst]
  check [expr {$side eq $wanted}] "macro $name pins face $wanted ($side)"
  if {$side ne "none"} {
    set free [clearance $inst $side]
    check [expr {$free >= 8.0}] [format "macro %s has %.1f um free at its pin edge (8 or more)" $name $free]
  }
}

# Check that bank 1 ends west of the notch
set bank_east [tcl::mathfunc::max {*}$bank_xs]
check [expr {$bank_east <= $notch_x}] [format "banks end west of the notch (x = %.2f um)" [expr {double($bank_east) / $dbu}]]

# Check that no cell lies in a halo
set halo [expr {round(2.0 * $dbu)}]
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      lappend crowded [$inst getName]
    }
  }
}
check [expr {[llength $crowded] == 0}] "no cell within 2 um halos ([llength $crowded] found: [lrange $crowded 0 4])"

# Find the side of a port
proc port_side {port} {
  set box [$port getBBox]
  set corner_x $::notch_x
  set corner_y $::notch_y
  set reach [expr {round(0.5 * $::dbu)}]
  if {[$box xMin] == [$::die xMin]} {
    return west
  }
  if {[$box yMin] == [$::die yMin]} {
    return south
  }
  if {[$box xMax] <= $corner_x && $corner_x - [$box xMax] <= $reach && [$box yMin] >= $corner_y} {
    return notch_west
  }
  if {[$box yMax] <= $corner_y && $corner_y - [$box yMax] <= $reach && [$box xMin] >= $corner_x} {
    return notch_south
  }
  return other
}

# Check pin sides by prefix
set sides {
  s_axis_ west
  m_axis_ south
  apb_ south
  scan_ south
  test_mode south
  clk south
  rst_n south
  pclk south
  presetn south
  term_num notch_south
  term_den notch_west
  term_valid {notch_south notch_west}
  term_ready {notch_south notch_west}
  term_last {notch_south notch_west}
  VDD {}
  VSS {}
}
set wrong {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set wanted ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    if {[$port getSigType] ni {POWER GROUND}} {
      lappend wrong "$name (no rule)"
    }
    continue
  }
  set side [port_side $port]
  incr counted
  if {$side ni $wanted} {
    lappend wrong "$name ($side)"
  }
}
check [expr {[llength $wrong] == 0}] "$counted signal pins on their sides ([llength $wrong] wrong: [lrange $wrong 0 4])"

# Check that the clocks and resets are near the middle of the south edge
foreach name {clk rst_n pclk presetn} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  check [expr {$offset <= 0.1}] [format "%s within 0.1 W of the middle (%.3f W)" $name $offset]
}

# Check that the term handshake sits at the inner corner
foreach name {term_valid term_ready term_last} {
  set box [[$block findBTerm $name] getBBox]
  set distance [expr {hypot(([$box xMin] - $notch_x), ([$box yMax] - $notch_y)) / $dbu}]
  check [expr {$distance <= 5.0}] [format "%s within 5 um of the inner corner (%.2f um)" $name $distance]
}

# Find the clock port behind a clock pin
proc clock_root {pin} {
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Test for a buffer or inverter
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Find the scan inputs and ports that a net reaches through repeaters
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flag a register that samples a register of the other clock
proc first_sync_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[clock_root $clock_pin] ne $own}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Trace the scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set on_chains 0
set chains_ok 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$chain\] exists and is connected"
    continue
  }
  set next [next_in_chain [$port getNet]]
  set flops {}
  set roots {}
  set ending ""
  while {[llength $next] == 1 && [string match scan_out* [lindex $next 0]] == 0 && [llength $flops] < $scan_flops} {
    set flop [lindex $next 0]
    lappend flops $flop
    dict set roots [clock_root [$flop findITerm CLK]] 1
    set next [next_in_chain [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] == 1} {
    set ending [lindex $next 0]
  }
  set wanted [expr {$chain < 15 ? "clk" : "pclk"}]
  set ok [expr {$ending eq "scan_out\[$chain\]" && [dict keys $roots] eq $wanted && [llength $flops] > 0}]
  if {[llength $flops] && [first_sync_stage [lindex $flops end]]} {
    set ok 0
  }
  check $ok "chain $chain: scan_in -> [llength $flops] flops on [dict keys $roots] -> $ending (wanted $wanted)"
  incr on_chains [llength $flops]
  incr chains_ok $ok
}
check [expr {$chains_ok == 16}] "16 chains stitched ($chains_ok)"
check [expr {$on_chains == $scan_flops}] "every scan flop on a chain ($on_chains of $scan_flops)"

# Find the reset synchronizers' flops
# They are the flops that rst_n or presetn reaches through repeaters and each other.
proc reset_sync_flops {} {
  set found [dict create]
  set grew 1
  while {$grew} {
    set grew 0
    foreach inst [$::block getInsts] {
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [dict exists $found [$inst getName]]} {
        continue
      }
      set net [$data getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set ports [lmap port [$net getBTerms] { $port getName }]
        set driver [$net getFirstOutput]
        if {"rst_n" in $ports || "presetn" in $ports || ($driver ne "NULL" && [dict exists $found [[$driver getInst] getName]])} {
          dict set found [$inst getName] 1
          set grew 1
          break
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  return [dict keys $found]
}

# Check that reset synchronizers stay plain flops
set reset_sync [reset_sync_flops]
set scanned_sync {}
foreach name $reset_sync {
  if {[[$block findInst $name] findITerm SI] ne "NULL"} {
    lappend scanned_sync $name
  }
}
check [expr {[llength $reset_sync] > 0 && [llength $scanned_sync] == 0}] \
  "reset-synchronizer flops off the chains ([llength $reset_sync] found, [llength $scanned_sync] on chains)"

# Check the scan-enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
set levels 0
while {[llength $nets]} {
  set below {}
  foreach net $nets {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr reached
      } elseif {[is_repeater $inst]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $below
  incr levels
}
check [expr {$reached == $scan_flops}] "scan_en reaches every scan flop through buffers ($reached of $scan_flops)"
check [expr {$widest <= 50 && $levels >= 2}] "scan_en is a buffer tree ($levels levels, largest fanout $widest)"

# Check the routing layers
set top_signal 7
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal} {
        lappend high [$net getName]
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high [$port getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "no signal wire or pin above M7 ([llength $high] found)"
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  check [expr {[dict keys $layers] eq "M9"}] "$supply pins on M9 ([dict keys $layers])"
}

# Check the flow's own settings
set setup [read [open $flow_dir/setup.tcl]]
set floorplan [read [open $flow_dir/floorplan.tcl]]
check [regexp -line {^set signal_layers M\d+-M7$} $setup] "flow routes signals up to M7"
check [regexp {\$utilization < 45\.9 \|\| \$utilization > 46\.1} $floorplan] "flow stops where the starting utilization leaves 45.9 to 46.1 %"
if {[regexp -line {^set fixed \{([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)\}$} $floorplan -> fixed_w fixed_h fixed_nx fixed_ny]} {
  set same 1
  foreach a $layout_outline b [list $fixed_w $fixed_h $fixed_nx $fixed_ny] {
    if {abs($a - $b) > 0.0005} {
      set same 0
    }
  }
  check $same [format "die and notch are release 2.0's fixed outline, %s x %s um, notch from %s, %s (%.3f x %.3f, %.3f, %.3f)" \
    $fixed_w $fixed_h $fixed_nx $fixed_ny {*}$layout_outline]
} else {
  check 0 "the floorplan fixes an outline (set fixed {W H NX NY})"
}

# Report the verdict
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed, $passed passed, [llength $misses] open"
  exit 1
}
puts "check_floorplan: $passed passed, 0 failed, [llength $misses] open"
exit 0
