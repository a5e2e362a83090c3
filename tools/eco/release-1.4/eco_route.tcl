# Router hooks of the metal-only ECO
# flow/func_eco.tcl calls these in place of the router's own commands, which OpenROAD lacks.

# Keep nets to a range of routing layers
proc eco_keep_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Count the opens, dead ends and rings of the wiring by metal alone
proc eco_wiring_faults {{verbose 0}} {
  if {$verbose} {
    return [check_wiring -verbose]
  }
  return [check_wiring]
}
