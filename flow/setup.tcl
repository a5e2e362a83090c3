# Layout setup

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# Pin the thread count so that runs repeat
set_thread_count 8

# Read slow-corner timing views
# Flops and clock gates come in LVT alone, as in synthesis, so that repair never moves them to another flavor.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Keep repair off undersized cells, clock gates, latches and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDFL* DFFL* DH* DL*}

# Hold margin of every repair
# The block aims at +5 ps at sign-off in both modes. Sign-off's hold at FF read 2.8 ps below the flow's last figure in
# release 1.4 (+3.4 against +6.2 ps), and 0.2 ps below it on release 2.1's first layout (+9.9 against +10.1 ps, with a
# margin of 10 ps), so a margin of 7 ps keeps 2 ps in hand for the fewest hold cells.
set hold_margin 7.0

# Repair hold with the kit's hold cells
# Release 2.0's hold repair took 11,577 buffers (BUFx2 and BUFx4), 9,164 of them on scan links. The kit's hold cells
# HB1xp67 to HB4xp67 are smaller for the same delay: on release 2.1's layout at a 10 ps margin they took about as many
# cells (11,795 against 11,433) for 180 um2 less area (design area 20,268 against 20,448 um2). They are freed for hold
# repair alone and barred again after it, since the undersized cells stay off every other repair.
proc repair_hold {} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $delay_cells
}

# Signal and clock layers
set signal_layers M2-M7
set clock_layers M4-M7

# Read a saved stage with its constraints and wire values
proc open_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC)
  load_wire_values
}

# Set wire values for estimates
# The kit gives M8 and M9 no resistance, which stops power-grid analysis, so they take the extraction rules' values.
proc load_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Find the clock port behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_root_of([$net getName])]} {
      return $::clock_root_of([$net getName])
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      set root ""
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net ne "NULL"} {
    set ::clock_root_of([$net getName]) $root
  }
  return $root
}

# Flag a register that samples a register of the other clock
proc first_sync_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[clock_root $clock_pin] ne $own}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Find the reset synchronizers' flops
# They are the flops that an asynchronous reset pin reaches through inverters, buffers and each other.
proc reset_sync_flops {} {
  set found [dict create]
  set grew 1
  while {$grew} {
    set grew 0
    foreach inst [[ord::get_db_block] getInsts] {
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [dict exists $found [$inst getName]]} {
        continue
      }
      set net [$data getNet]
      while {$net ne "NULL"} {
        set ports [lmap port [$net getBTerms] { $port getName }]
        if {"rst_n" in $ports || "presetn" in $ports} {
          dict set found [$inst getName] 1
          set grew 1
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set source [$driver getInst]
        if {[dict exists $found [$source getName]]} {
          dict set found [$inst getName] 1
          set grew 1
          break
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
          break
        }
        set net [[$source findITerm A] getNet]
      }
    }
  }
  return $found
}

# Check that the spare cells stand as the spare stage left them
# Repair, the tree, routing and filling must neither remove, resize nor move a spare.
proc check_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set table [open $::build/reports/spares.tsv]
  set expected 0
  set wrong {}
  foreach line [lrange [split [read $table] \n] 1 end] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] name master kind region x y
    incr expected
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master || abs($inst_x - round($x * $dbu)) > 1 || abs($inst_y - round($y * $dbu)) > 1} {
      lappend wrong "$name changed"
    }
  }
  close $table
  set found 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr found
    }
  }
  if {[llength $wrong] || $found != $expected} {
    error "spare cells: [llength $wrong] missing or changed, $found of $expected found: [lrange $wrong 0 4]"
  }
  puts "Spares: all $expected spare cells in place"
}
