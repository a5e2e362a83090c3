# Global-route congestion map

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
source $platform/openRoad/make_tracks.tcl

# Route on the grid with the flow's layers
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# Write each gcell's use
# The heat map is filled only in a session with the GUI (openroad -gui, drawn off screen).
gui::dump_heatmap Routing $::env(MAP)

# Draw the map over the layout, with the macros and no wires
if {[info exists ::env(PICTURE)]} {
  set hidden [list -display_option {Misc/Regions false} -display_option [list {Heat Maps/Routing Congestion} true]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -resolution 0.4 {*}$hidden $::env(PICTURE)
}
