# Layout picture

set platform $::env(PLATFORM_DIR)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and the notch without the placement regions
# Routing shows M3 and M4 only, the signal layers without power straps.
set shown_layers {}
if {[info exists ::env(ROUTING)] && $::env(ROUTING)} {
  set shown_layers {M3 M4}
}
if {[info exists ::env(LAYERS)]} {
  set shown_layers $::env(LAYERS)
}
set hidden [list -display_option {Misc/Regions false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $shown_layers} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
set resolution 0.15
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
# A close-up names its area in um
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $resolution {*}$area {*}$hidden $::env(PICTURE)
