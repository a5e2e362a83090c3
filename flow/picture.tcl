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

# Draw cells, macros, pins and the notch without the metal and the placement regions
set hidden [list -display_option {Misc/Regions false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$hidden $::env(PICTURE)
