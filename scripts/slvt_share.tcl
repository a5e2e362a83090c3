# SLVT share of standard cells

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]

# Read the layout
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file exists $::env(ODB)]} {
    puts "slvt-share: FAIL no database at $::env(ODB)"
    exit 1
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && [file exists $::env(DEF)]} {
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
  puts "slvt-share: FAIL no layout, set DEF or ODB (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])"
  exit 1
}

# Count standard cells by threshold flavor
# Taps, fillers and decaps are physical only and are left out, as are the macros.
set flavors [dict create L 0 R 0 SL 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    puts "slvt-share: FAIL [$inst getName] is a [$master getName], of no known flavor"
    exit 1
  }
  dict incr flavors $flavor
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {$cells == 0} {
  puts "slvt-share: FAIL no standard cells"
  exit 1
}
set names [dict create L LVT R RVT SL SLVT]
dict for {flavor count} $flavors {
  puts [format "slvt-share: %-4s %6d cells, %5.1f %%" [dict get $names $flavor] $count [expr {100.0 * $count / $cells}]]
}
puts "slvt-share: $cells standard cells, $skipped macros and physical cells left out"

# Hold the SLVT share to the limit
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
if {$share > $limit} {
  puts [format "slvt-share: FAIL SLVT share %.2f %% is above %.1f %%" $share $limit]
  exit 1
}
puts [format "slvt-share: PASS SLVT share %.2f %%, at most %.1f %%" $share $limit]
