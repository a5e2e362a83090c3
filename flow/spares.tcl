# Spare cells

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_2_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Contents of one group
# Each entry is a kind, the cell and how many. AO22 with the group's inverter on its select is the 2:1 mux,
# since the library has no mux cell.
set group_cells {
  flop  SDFHx1_ASAP7_75t_L  2
  gate  ICGx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  mux   AO22x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L   2
  invx4 INVx4_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L   1
  bufx6 BUFx6f_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_widths {}
foreach {kind master count} $group_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_widths [expr {double([[$db findMaster $master] getWidth]) / [$block getDbUnitsPerMicron]}]
  }
}
lappend group_widths [expr {double([$tie_master getWidth]) / [$block getDbUnitsPerMicron]}]

# Reach and group shape
# Every functional register must have a group within the reach (Manhattan distance). The groups stand at the
# middle of 20 um tiles, whose corners lie 20 um away, which leaves 5 um for a group pushed off the middle. A
# group fills up to four rows of at most 5 um.
set reach 25.0
set tile 20.0
set row_width 5.0

# Collect the areas that take no group
# Macros with their halo, the placement blockages over the channels' mouths and the notch, and the squares where
# the global route of release 1.2 left no room (flow/congested.csv).
set halo 2.0
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
      [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set congested [open $::env(FLOW_DIR)/congested.csv]
foreach line [split [read $congested] \n] {
  if {[regexp {^([\d.]+),([\d.]+),([\d.]+),([\d.]+),} $line -> x0 y0 x1 y1]} {
    lappend keep_out [list $x0 $y0 $x1 $y1]
  }
}
close $congested

# Check a box against the keep-out areas
proc clear_of {box areas} {
  lassign $box x0 y0 x1 y1
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
      return 0
    }
  }
  return 1
}

# Check whether a box crosses the edge of a guided area
# A spare joins the guide of the area it stands in, so it must lie wholly inside or wholly outside.
proc straddles {box areas} {
  lassign $box x0 y0 x1 y1
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    set overlaps [expr {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1}]
    set inside [expr {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# Read the rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$row getOrient]]
}
set rows [lsort -real -index 1 $rows]
set row_ys [lsort -real -unique [lmap row $rows { format %.3f [lindex $row 1] }]]
set segments [dict create]
foreach row $rows {
  dict lappend segments [format %.3f [lindex $row 1]] $row
}
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Read the fixed cells that a group must step over
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [format %.3f [expr {double([$box yMin]) / $dbu}]] \
      [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Lay out one group from a corner
# Cells go left to right along rows of at most row_width, stepping over taps. The result is a list of cell
# boxes, or nothing where a box would leave the rows or touch a keep-out area.
proc group_layout {x y} {
  global segments row_ys row_width row_height site_width group_widths keep_out fixed guides
  set start [lsearch -sorted -real -exact $row_ys $y]
  if {$start < 0} {
    return {}
  }
  set boxes {}
  set line $start
  set cursor $x
  foreach width $group_widths {
    while {1} {
      if {$cursor + $width > $x + $row_width} {
        incr line
        set cursor $x
      }
      if {$line >= [llength $row_ys] || $line - $start > 3} {
        return {}
      }
      set row_y [lindex $row_ys $line]
      set box [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]
      set inside 0
      foreach row [dict get $segments $row_y] {
        if {$cursor >= [lindex $row 0] - 1e-6 && $cursor + $width <= [lindex $row 2] + 1e-6} {
          set inside 1
          break
        }
      }
      if {!$inside || ![clear_of $box $keep_out] || [straddles $box [dict values $guides]]} {
        return {}
      }
      if {![dict exists $fixed $row_y] || [clear_of $box [dict get $fixed $row_y]]} {
        break
      }
      set cursor [expr {$cursor + $site_width}]
    }
    lappend boxes $box
    set cursor [expr {$cursor + $width}]
  }
  return $boxes
}

# Name the region of a point
# The regions follow the floorplan: the input strip, the two banks' channels, the network between the banks, the
# lower band east of bank 1, the numerator and denominator areas at the notch, and the upper arm.
set guides [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set guides [$region getName] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(bank\d)} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    set edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {[dict exists $banks $bank]} {
      lassign [dict get $banks $bank] west east top
      set edges [list [expr {min($west, [lindex $edges 0])}] [expr {max($east, [lindex $edges 1])}] [expr {max($top, [lindex $edges 2])}]]
    }
    dict set banks $bank $edges
  }
}
proc region_of {x y} {
  global guides banks
  foreach name {strip numerator denominator} {
    lassign [dict get $guides $name] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  lassign [dict get $banks bank0] west0 east0 top
  lassign [dict get $banks bank1] west1 east1
  if {$y > $top} {
    return arm
  }
  if {$x < $west0} {
    return strip
  }
  if {$x <= $east0} {
    return bank0
  }
  if {$x < $west1} {
    return network
  }
  if {$x <= $east1} {
    return bank1
  }
  return east
}

# Collect the functional registers by tile
# The global placement shows where the logic lies, so only tiles that hold registers get a group.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {int((double($x) / $dbu - $core_x0) / $tile)}]
  set line [expr {int((double($y) / $dbu - $core_y0) / $tile)}]
  dict incr registers $column,$line
}

# Add the tiles of the guided areas
# Legalizing spreads the strip's registers over its whole length, beyond where global placement put them.
dict for {name box} $guides {
  lassign $box x0 y0 x1 y1
  for {set column [expr {int(($x0 - $core_x0) / $tile)}]} {$column <= int(($x1 - $core_x0) / $tile)} {incr column} {
    for {set line [expr {int(($y0 - $core_y0) / $tile)}]} {$line <= int(($y1 - $core_y0) / $tile)} {incr line} {
      dict incr registers $column,$line 0
    }
  }
}

# Find a place for each tile's group
# The group goes to the free place nearest the tile's middle, searched on a 1 um grid up to the reach away, so
# that a tile that a macro fills gets its group beside the macro.
set offsets {}
for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 1.0}]} {
  for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + 1.0}]} {
    if {abs($dx) + abs($dy) <= $reach} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]
set groups {}
dict for {key count} $registers {
  lassign [split $key ,] column line
  set middle_x [expr {$core_x0 + ($column + 0.5) * $tile}]
  set middle_y [expr {$core_y0 + ($line + 0.5) * $tile}]
  set candidates [lmap offset $offsets { list [lindex $offset 0] [expr {$middle_x + [lindex $offset 1]}] [expr {$middle_y + [lindex $offset 2]}] }]
  set found {}
  foreach candidate $candidates {
    lassign $candidate distance x y
    if {$x < $core_x0 || $y < $core_y0 || $x > $core_x1 || $y > $core_y1} {
      continue
    }
    set row_y [format %.3f [expr {[lindex $row_ys 0] + $row_height * round(($y - [lindex $row_ys 0]) / $row_height)}]]
    set site_x [expr {[lindex $rows 0 0] + $site_width * round(($x - [lindex $rows 0 0]) / $site_width)}]
    set boxes [group_layout $site_x $row_y]
    if {[llength $boxes]} {
      set found [list $site_x $row_y $boxes]
      break
    }
  }
  if {$found eq ""} {
    puts [format "Spares: no room in the tile at %.1f %.1f (%d registers)" $middle_x $middle_y $count]
    continue
  }
  lappend groups [list $column $line {*}$found]
}

# Make, tie and fix the groups
# Every input goes to the group's tie-low cell and every output is left open, so a fix only rewires metal. The
# flip-flops' and the gate's clock pins are tied too, so spares draw no clock power and load no clock net.
set made 0
set counts [dict create]
set table [open $reports/spares.tsv w]
puts $table "name\tcell\tkind\tregion\tx\ty"
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
  lassign $group column line x y boxes
  set region [region_of $x $y]
  dict incr counts $region
  set prefix [format "spare_%s_x%03d_y%03d" $region [expr {int($x)}] [expr {int($y)}]]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells {}
  foreach {kind master count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $master ${prefix}_${kind}_$index]
    }
  }
  lappend cells [list tie TIELOx1_ASAP7_75t_L ${prefix}_tie]
  foreach cell $cells box $boxes {
    lassign $cell kind master name
    lassign $box x0 y0
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
    }
    foreach row $rows {
      if {abs([lindex $row 1] - $y0) < 1e-3} {
        $inst setOrient [lindex $row 4]
        break
      }
    }
    $inst setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set guide [[$inst getBlock] findGroup [region_of $x0 $y0]]
    if {$guide ne "NULL"} {
      $guide addInst $inst
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $master $kind $region $x0 $y0]
    incr made
  }
  $tie_net setDoNotTouch 1
}
close $table
global_connect

# Report the groups by region
puts [format "Spares: %d groups, %d cells, reach %.0f um" [llength $groups] $made $reach]
dict for {region count} $counts {
  puts [format "Spares: %-12s %3d groups" $region $count]
}

write_db $build/3_3_spares.odb
