# First global placement and scan stitching

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_floorplan

# Spread the cells for a first look
global_placement -density 0.55

# Stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $build/3_1_stitch.odb
