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
global_route -allow_congestion -verbose

# Write each gcell's use
# The heat map is filled only in a session with the GUI (openroad -gui, drawn off screen).
gui::dump_heatmap Routing $::env(MAP)

