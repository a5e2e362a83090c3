# Placed design checks

source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_place.odb
load_wire_values
set block [ord::get_db_block]
set failures {}

# Record a failure
proc fail {message} {
  lappend ::failures $message
  puts "Flow check: FAIL $message"
}

# Read the constraints and keep what they warn of
# A constraint whose object list comes out empty matches nothing and is dropped without an error.
with_output_to_variable messages {
  read_sdc $::env(SDC)
}
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|empty} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Find gaps in the constraints
# An asynchronous input bounded only by set_max_delay shows as lacking an input delay and as an unconstrained
# endpoint, so a pin that still has a timed path counts as constrained. The spare flip-flops' clock pins are
# tied low, so they are unclocked by design.
with_output_to_variable gaps {
  check_setup -verbose
}
set category ""
foreach line [split $gaps \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> category]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {unclocked} $category] && [regexp {^spare_.*_flop_\d+/CLK$} $name]} {
    puts "Flow check: $name is a spare flip-flop's clock pin, tied low until a fix uses it"
    continue
  }
  if {[regexp {missing set_input_delay|unconstrained endpoint} $category]} {
    with_output_to_variable path {
      if {[regexp {/} $name]} {
        report_checks -path_delay max -to [get_pins $name]
      } else {
        report_checks -path_delay max -from [get_ports $name]
      }
    }
    if {[regexp {slack \((MET|VIOLATED)\)} $path]} {
      puts "Flow check: $name is listed under $category but has a bounded path"
      continue
    }
  }
  fail "check_setup: $category: $name"
}

# Check the macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin has its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins without a net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "power grid of $supply: $message"
  }
}

# Check that every cell is legal
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# Report the verdict
if {[llength $failures]} {
  puts "Flow check: [llength $failures] failed"
  exit 1
}
puts "Flow check: constraints, macros, supplies and placement pass"
set done [open $build/flow_checks.ok w]
puts $done "passed"
close $done
