# L-shaped floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
# Each DFFHQN flop is counted at the area of the SDFH flop that replaces it.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Fix the outline
# The die, core and notch stay at the figures frozen with the RTL, so that an ECO or a new netlist cannot move them.
set width 270.108
set height 180.090
set notch_x 175.554
set notch_y 108.000
set margin 1.08
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]

# Report the starting utilization of the L
# The outline was derived for 46% of the L. A netlist that leaves it outside 44 to 48% needs a new outline, so the
# floorplan stops there.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: cells %.1f um2 (%d flops at scan-flop area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "Outline: W x H = %.3f x %.3f um, notch from x = %.3f, y = %.3f (%.3f W, %.3f H), fixed" \
  $width $height $notch_x $notch_y [expr {$notch_x / $width}] [expr {$notch_y / $height}]]
puts [format "Outline: core of the L %.1f um2, die %.1f um2" $core_area [expr {$width * $height}]]
puts [format "Outline: utilization (%.1f + %.1f) / %.1f = %.2f %%, aim 46 %%, allowed 44 to 48 %%" \
  $cell_area $macro_area $core_area $utilization]
if {$utilization < 44.0 || $utilization > 48.0} {
  error [format "starting utilization of the L is %.2f %%, outside 44 to 48 %%" $utilization]
}

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Cut the rows at the notch
set row_top_limit [expr {round(($notch_y - $margin) * $dbu)}]
set row_end [expr {round(($notch_x - $margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top_limit || [$box xMax] <= $row_end} {
    continue
  }
  set origin [$row getOrigin]
  set site [$row getSite]
  set sites [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Block the notch on every layer
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
create_blockage -region [list $notch_x $notch_y $width $height]

# Collect the macros by name and master
proc macros {pattern master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master matches $pattern"
  }
  set named [lmap inst $found { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}
set bank0 [macros *u_bank0_sram* fakeram_256x64]
set bank1 [macros *u_bank1_sram* fakeram_256x64]
set prefetch [macros *u_prefetch_sram* fakeram7_64x256]

# Put a macro on the M4 track grid
# Pins sit 0.06 um above a multiple of 0.048 um in the macro, so the origin goes to that grid.
proc place_at {inst x y orient} {
  set grid 0.048
  set x [expr {$grid * round($x / $grid)}]
  set y [expr {$grid * ceil($y / $grid - 1e-6)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Size the banks
set halo 2.0
set channel 10.0
set strip 10.0
set bank_master [[lindex $bank0 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set prefetch_master [[lindex $prefetch 0] getMaster]
set prefetch_width [expr {double([$prefetch_master getWidth]) / $dbu}]
set prefetch_height [expr {double([$prefetch_master getHeight]) / $dbu}]

# Place bank 0 east of the input strip, pins east to the network
set bank0_x [expr {$margin + $strip + $halo}]
set bank_y [expr {$margin}]
set bank_step_x [expr {$bank_width + $channel}]
set bank_step_y [expr {$bank_height + 2 * $halo}]
foreach inst $bank0 index {0 1 2 3} {
  place_at $inst [expr {$bank0_x + ($index / 2) * $bank_step_x}] [expr {$bank_y + ($index % 2) * $bank_step_y}] MY
}

# Place bank 1 west of the notch's inner corner, pins west to the network
set bank1_x [expr {$notch_x - $margin - $halo - 2 * $bank_width - $channel}]
foreach inst $bank1 index {0 1 2 3} {
  place_at $inst [expr {$bank1_x + ($index / 2) * $bank_step_x}] [expr {$bank_y + ($index % 2) * $bank_step_y}] R0
}

# Place the prefetch pair at the west end of the upper arm, pins east
set prefetch_y [expr {$height - $margin - $prefetch_height}]
foreach inst $prefetch index {0 1} {
  place_at $inst [expr {$margin + $index * ($prefetch_width + $channel)}] $prefetch_y MY
}

# Check that the macros fit the outline
set network_west [expr {$bank0_x + 2 * $bank_width + $channel + $halo}]
set network_east [expr {$bank1_x - $halo}]
set bank_top [expr {$bank_y + 2 * $bank_height + 2 * $halo}]
puts [format "Network: x = %.2f to %.2f um, banks up to y = %.2f um" $network_west $network_east $bank_top]
if {$network_east - $network_west < 20.0} {
  error "the network between the banks is narrower than 20 um"
}
if {$bank_top + 2 * $halo > $prefetch_y} {
  error "the banks reach the prefetch macros"
}
if {$margin + 2 * $prefetch_width + $channel + $halo > $notch_x - $margin} {
  error "the prefetch macros do not fit the upper arm"
}

# Cover the channel mouths with soft blockages
# A mouth reaches 10 um into its channel and 5 um out of it.
set mouths {}
foreach column_x [list [expr {$bank0_x + $bank_width}] [expr {$bank1_x + $bank_width}]] {
  lappend mouths [list $column_x [expr {$bank_top - 10.0}] [expr {$column_x + $channel}] [expr {$bank_top + $halo + 5.0}]]
}
set prefetch_gap [expr {$margin + $prefetch_width}]
lappend mouths [list $prefetch_gap [expr {$prefetch_y - $halo - 5.0}] [expr {$prefetch_gap + $channel}] [expr {$prefetch_y + 10.0}]]
foreach mouth $mouths {
  create_blockage -region $mouth -soft
}

# Guide instances into an area
# The placer keeps all other cells out of a guided area, so each area is sized to its members.
proc guide {name insts box} {
  if {[llength $insts] == 0} {
    error "nothing to guide into the $name area"
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Guide: %d instances into the %s area %.1f %.1f %.1f %.1f" [llength $insts] $name {*}$box]
}

# Find the registers that input ports drive directly
proc port_registers {prefix} {
  set found {}
  foreach port [$::block getBTerms] {
    if {![string match $prefix* [$port getName]] || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "D"} {
        lappend found [$pin getInst]
      }
    }
  }
  return $found
}

# Collect a unit's registers and the logic that feeds them
# Synthesis keeps hierarchical names on registers only, so the multiplier array is found as the fan-in cone of its registers.
proc unit_cone {pattern} {
  set members [dict create]
  set pending {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set members [$inst getName] $inst
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members [$source getName]] || [$source findITerm CLK] ne "NULL" || [[$source getMaster] isBlock]} {
        continue
      }
      dict set members [$source getName] $source
      lappend pending $source
    }
  }
  return [dict values $members]
}

# Sum the area of instances in um2
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

# Guide the input registers to the strip and the multipliers to the notch
# Each multiplier gets an area at half density against the notch edge that carries its half of the term port.
set guide_density 0.5
guide strip [port_registers s_axis_] [list $margin $margin [expr {$bank0_x - $halo}] $bank_top]
set numerator [unit_cone {*u_mul_num[./]*}]
set span [expr {$width - $margin - $notch_x}]
set depth [expr {min([area_of $numerator] / $guide_density / $span, $notch_y - 2 * $margin)}]
guide numerator $numerator [list $notch_x [expr {$notch_y - $margin - $depth}] [expr {$width - $margin}] [expr {$notch_y - $margin}]]
set denominator [unit_cone {*u_mul_den[./]*}]
set arm_y [expr {$bank_top + $halo}]
set span [expr {$height - $margin - $arm_y}]
set depth [expr {[area_of $denominator] / $guide_density / $span}]
guide denominator $denominator [list [expr {$notch_x - $margin - $depth}] $arm_y [expr {$notch_x - $margin}] [expr {$height - $margin}]]

# Collect the ports by prefix
proc ports {args} {
  set found {}
  foreach port [$::block getBTerms] {
    foreach prefix $args {
      if {[string match $prefix* [$port getName]]} {
        lappend found [$port getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Snap a coordinate to a layer's track grid
proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]]
}

# Place clocks and resets at the middle of the south edge
set middle [expr {$width / 2.0}]
foreach name {presetn pclk clk rst_n} offset {-3 -1.5 0 1.5} {
  place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$middle + $offset}] 0.012 0.048] 0] \
    -force_to_die_boundary
}

# Place test pins beside them
foreach name {test_mode scan_en} offset {-5 3} {
  place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$middle + $offset}] 0.012 0.048] 0] \
    -force_to_die_boundary
}

# Place each chain's pins as a pair along the south edge
# Chains 0 to 14 spread over the width in x order, chain 15 (pclk) goes at the east end with APB.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 15} {
    set x [expr {$width * ($chain + 0.5) / 15.0}]
  } else {
    set x [expr {$width - $margin - 4.0}]
  }
  if {abs($x - $middle) < 7.0} {
    set x [expr {$middle + 7.0}]
  }
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [on_track [expr {$x - 0.5}] 0.012 0.048] 0] \
    -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [on_track [expr {$x + 0.5}] 0.012 0.048] 0] \
    -force_to_die_boundary
}

# Place the term port on the notch's inner edges
# Each pin lies just inside the L and keeps 0.1 um from the notch's routing blockage.
set pin_length 0.6
set pin_gap 0.1
set corner_pins [ports term_valid term_ready term_last]
foreach name $corner_pins index {1 2 3} {
  set x [on_track [expr {$notch_x + 0.5 * $index}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $pin_gap - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
set numerator [ports term_num]
set step [expr {($width - $margin - $notch_x - 4.0) / [llength $numerator]}]
foreach name $numerator {
  set x [on_track [expr {$notch_x + 3.0 + $step * [lsearch -exact $numerator $name]}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $pin_gap - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
set denominator [ports term_den]
set step [expr {($height - $margin - $notch_y - 3.0) / [llength $denominator]}]
foreach name $denominator {
  set y [on_track [expr {$notch_y + 2.0 + $step * [lsearch -exact $denominator $name]}] 0.012 0.048]
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_gap - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
}

# Place the streams and APB where release 1.1 has them
# The pin placer chose these places in release 1.0 (the streams on the west and south edges, APB on the
# south edge east of the notch), and it moves them with any change of the netlist. The interface is frozen
# since, so each pin takes its shape from the table of release 1.1's abstract.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set table [open $::env(FLOW_DIR)/pins.csv]
set shapes [dict create]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name layer x_min y_min x_max y_max
  dict lappend shapes $name [list $layer $x_min $y_min $x_max $y_max]
}
close $table
set placed 0
foreach name [ports s_axis_ m_axis_ apb_] {
  if {![dict exists $shapes $name]} {
    error "pins.csv has no shape for $name"
  }
  set port [$block findBTerm $name]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x_min y_min x_max y_max
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
      [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
    incr placed
  }
}
puts "Pins: $placed stream and APB pins placed from pins.csv"

# Fix every pin in place
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build/2_1_floorplan.odb
