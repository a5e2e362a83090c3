# Timing of the term port in one mode at one corner
#
# One session a mode and corner, at each of sign-off's corners, slow (SS), typical (TT) and fast (FF), each with the
# layout's one extraction. Reports the worst setup and hold slack into the term outputs and out of term_ready,
# both at each corner, and writes the worst paths of each.

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count [expr {[info exists ::env(JOBS)] && $::env(JOBS) ne "" ? $::env(JOBS) : 2}]

proc fail {message} {
  puts "term-timing: FAIL $message"
  exit 1
}

if {$mode ni {func shift}} {
  fail "MODE is '$mode', neither func nor shift"
}
if {$corner ni {slow typical fast}} {
  fail "CORNER is '$corner', not slow, typical or fast"
}
foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no file at $name=[expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Read the corner's Liberty
# The kit ships two releases of some FF groups; the older one matches the release of the slow views.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the mode's constraints behind the built tree, with the test pins held as in use
set ::clock_tree_built 1
set ::env(SCAN_PINS_FREE) 0
set sdc [file join [file dirname [info script]] .. constraints doha_lkp_$mode.sdc]
if {![file exists $sdc]} {
  fail "no constraints at $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# In shift mode, leave test_mode and scan_en free
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and scan_en drives the gates'
# test enables, so with the mode's case analysis every register behind a gate would go untimed. With both free the
# gates are timed as gates, the reset bypass both ways and the flip-flops' data and scan inputs both, which can
# only add paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts "term-timing: shift mode with test_mode and scan_en free"
}
read_spef $::env(SPEF)

# Worst slack into the outputs and out of the inputs
set outputs [get_ports term_* -filter "direction == output"]
set inputs [get_ports term_* -filter "direction == input"]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  fail "the layout has no term ports"
}
set file [open $out w]
puts $file "# term port, mode $mode, corner $corner ($process), layout $::env(DEF), parasitics $::env(SPEF)"
foreach {side delay} {setup max hold min} {
  foreach {direction ports} [list to $outputs from $inputs] {
    set paths [find_timing_paths -path_delay $delay -$direction $ports -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      # In shift mode the scan enable deselects every functional input of the flip-flops, so a term input may have
      # no timed path there. In functional mode every side must have paths.
      if {$mode eq "func"} {
        fail "no $side path $direction the term port"
      }
      puts [format "term-timing: %s %s %-5s %-4s the port: no timed path, the mode's case analysis holds them" \
        $mode $corner $side $direction]
      puts $file "$mode $corner $side $direction none 0 - -"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    foreach path $paths {
      set value [get_property $path slack]
      if {$value < $slack} {
        set slack $value
        set worst $path
      }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "term-timing: %s %s %-5s %-4s the port: worst %7.1f ps over %3d paths, %s -> %s" \
      $mode $corner $side $direction $slack [llength $paths] $start $end]
    puts $file [format "%s %s %s %s %.1f %d %s %s" $mode $corner $side $direction $slack [llength $paths] $start $end]
  }
}
close $file
report_checks -path_delay max -to $outputs -digits 1 -fields {slew cap} > [file rootname $out]_setup_out.rpt
report_checks -path_delay min -to $outputs -digits 1 > [file rootname $out]_hold_out.rpt
report_checks -path_delay max -from $inputs -digits 1 -fields {slew cap} > [file rootname $out]_setup_in.rpt
report_checks -path_delay min -from $inputs -digits 1 > [file rootname $out]_hold_in.rpt
