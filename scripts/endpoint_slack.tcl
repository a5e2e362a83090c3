# Setup slack of the register data pins

source $::env(FLOW_DIR)/corners.tcl
open_corners $::env(FINAL_STAGE)
read_constraints_on_tree
read_spef $::build/$::env(FINAL_STAGE).spef

# Count the data pins by setup slack at SS
set timed 0
set wide 0
foreach pin [all_registers -data_pins] {
  if {![string match */D [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    continue
  }
  incr timed
  if {$slack >= 100.0} {
    incr wide
  }
}
if {$timed == 0} {
  error "endpoint-slack: no register data pin is timed"
}
puts [format "endpoint-slack: %d of %d register data pins (%.1f %%) have 100 ps of setup slack or more at SS" \
  $wide $timed [expr {100.0 * $wide / $timed}]]
