# Netlist copy without some output ports
lassign $argv source target
set ports [lrange $argv 2 end]
puts "strip_ports: $source -> $target without $ports"

set channel [open $source r]
set text [read $channel]
close $channel

# Split the top module's header into its port names
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "strip_ports: no module header in $source"
  exit 1
}
lassign $list_range list_start list_end
set names [lmap name [split [string range $text $list_start $list_end] ","] { string trim $name }]

# Drop each port from the header and declare it as a wire
foreach port $ports {
  set kept [lsearch -all -inline -not -exact $names $port]
  if {[llength $kept] != [llength $names] - 1} {
    puts stderr "strip_ports: $port is not a port of the top module in $source"
    exit 1
  }
  set names $kept
  set declaration "\\moutput(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {\\ \\\\} $port]\\s*;"
  if {![regsub $declaration $text "wire\\1 $port;" text]} {
    puts stderr "strip_ports: no output declaration of $port in $source"
    exit 1
  }
}
set text [string replace $text $list_start $list_end "\n    [join $names ",\n    "]"]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
