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

# Derive the outline
# The L's core is the box W x H less a margin all round, less the notch of 0.35 W x 0.4 H. With W = 1.5 H its area is
# 1.29 H^2 - 5 m H + 4 m^2, solved here for H at 46% starting utilization. H goes to a whole number of rows, and the
# notch to rows and sites as in release 1.0. W then takes the site nearest 1.5 H (within 0.5%) that brings the core
# nearest the wanted area, since a row's step in H alone moves the figure by up to 0.07 points.
set aim 46.0
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / ($aim / 100.0)}]
set a 1.29
set b [expr {-5.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set solved [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {2 * $margin + $row_height * round(($solved - 2 * $margin) / $row_height)}]
set notch_y [expr {2 * $margin + $row_height * round((0.6 * $height - 2 * $margin) / $row_height)}]
proc l_core {width height notch_x notch_y} {
  expr {($width - 2 * $::margin) * ($height - 2 * $::margin) - ($width - $notch_x) * ($height - $notch_y)}
}
set best {}
set first [expr {int(floor((0.995 * 1.5 * $height - 2 * $margin) / $site_width))}]
set last [expr {int(ceil((1.005 * 1.5 * $height - 2 * $margin) / $site_width))}]
for {set sites $first} {$sites <= $last} {incr sites} {
  set w [expr {2 * $margin + $site_width * $sites}]
  set nx [expr {2 * $margin + $site_width * round((0.65 * $w - 2 * $margin) / $site_width)}]
  set miss [expr {abs([l_core $w $height $nx $notch_y] - $core_target)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $w $nx]
  }
}
lassign $best - derived_width derived_notch_x
set derived [list [format %.3f $derived_width] [format %.3f $height] [format %.3f $derived_notch_x] [format %.3f $notch_y]]
puts [format "Outline: cells %.1f um2 (%d flops at scan-flop area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "Outline: core of the L wanted = (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area [expr {$aim / 100.0}] \
  $core_target]
puts [format "Outline: 1.29 H^2 - %.2f H + %.4f = %.1f gives H = %.3f um, %.3f um on whole rows" [expr {-$b}] \
  [expr {4.0 * $margin * $margin}] $core_target $solved $height]
puts [format "Outline: derived W x H = %s x %s um, notch from x = %s, y = %s" {*}$derived]

# Fix the outline
# Release 2.0's outline was derived from the scan-inserted netlist of release 1.4's RTL (the specification's
# floorplan section gives its SHA-256) and is fixed with it, so that a later netlist cannot move it. The derivation is
# printed beside it. A netlist whose starting utilization leaves 45.9 to 46.1% on it stops the floorplan.
set fixed {265.626 177.120 172.638 106.380}
if {[llength $fixed] == 4} {
  lassign $fixed width height notch_x notch_y
  set agrees [expr {$fixed eq $derived ? "equals the derived one" : "differs from the derived one"}]
  puts [format "Outline: fixed W x H = %.3f x %.3f um, notch from x = %.3f, y = %.3f, %s" {*}$fixed $agrees]
} else {
  lassign $derived width height notch_x notch_y
  puts "Outline: no fixed outline; the derived one is used"
}
set core_area [l_core $width $height $notch_x $notch_y]

# Report the starting utilization of the L
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: W x H = %.3f x %.3f um (%.4f:1), notch %.3f W x %.3f H" $width $height [expr {$width / $height}] \
  [expr {($width - $notch_x) / $width}] [expr {($height - $notch_y) / $height}]]
puts [format "Outline: core of the L %.1f um2, die %.1f um2" $core_area [expr {$width * $height}]]
puts [format "Outline: utilization (%.1f + %.1f) / %.1f = %.3f %%, aim 46 %%, allowed 45.9 to 46.1 %%" \
  $cell_area $macro_area $core_area $utilization]
if {$utilization < 45.9 || $utilization > 46.1} {
  error [format "starting utilization of the L is %.3f %%, outside 45.9 to 46.1 %%" $utilization]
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

# Move release 1.4's pins to this outline
# Every signal pin keeps its edge, order, layer, size and pitch; each cluster of pins moves as one to the same fraction
# of its edge, on its layers' tracks (scripts/pin_derive.py). Power pins come from the grid.
set release_1_4_outline {270.108 180.090 175.554 108.000}
set pin_table $build/pins_derived.csv
puts [exec python3 scripts/pin_derive.py derive $::env(FLOW_DIR)/pins_1_4.csv $pin_table --old {*}$release_1_4_outline \
  --new $width $height $notch_x $notch_y]

# Read the moved shapes
set tech [ord::get_db_tech]
set table [open $pin_table]
set shapes [dict create]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name layer x_min y_min x_max y_max
  dict lappend shapes $name [list $layer $x_min $y_min $x_max $y_max]
}
close $table

# Place every signal pin
# A term pin stops 0.1 um short of the notch's edge: the router reads the notch's blockage as metal, so a pin on the
# edge would meet it. The pin ECO stage extends each term pin to its edge after routing.
set pin_gap 0.1
set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    error "the moved pin table has no shape for $name"
  }
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x_min y_min x_max y_max
    if {[string match term_* $name]} {
      if {abs($y_max - $notch_y) < 1e-6} {
        set y_max [expr {$y_max - $pin_gap}]
      } elseif {abs($x_max - $notch_x) < 1e-6} {
        set x_max [expr {$x_max - $pin_gap}]
      } else {
        error "term pin $name does not reach the notch's edge in the moved table"
      }
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
      [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
    incr placed
  }
}
puts "Pins: $placed signal pin shapes placed from the moved table"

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

# Save the floorplan, with a DEF from which the floorplan check counts the starting utilization
write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
