# Timing-driven global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_1_stitch
set block [ord::get_db_block]

# Place for timing and routes
global_placement -timing_driven -routability_driven -incremental -density 0.55

# Move each clock gate to the middle of its registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts [format "Clock gate %s moved to its %d registers" [$inst getName] [llength $xs]]
  }
}

write_db $build/3_2_global.odb
