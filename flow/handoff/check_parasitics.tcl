# Hand-off parasitics on the hand-off netlist

source [file join [file dirname [info script]] libraries.tcl]

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set spef $::env(HANDOFF_CHECK_SPEF)

# Link the netlist at one corner
read_corner $corner
link_netlist $views/$design.v $design

# Read the parasitics and take any warning or error on the way as a failure
puts "handoff: reading $spef on $views/$design.v"
if {[catch {with_output_to_variable messages {read_spef $spef}} error]} {
  puts "FAIL: $spef does not read: $error"
  exit 1
}
set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Error).*$} $messages]
foreach line [lrange $problems 0 9] {
  puts $line
}
if {[llength $problems]} {
  puts "FAIL: $spef reads with [llength $problems] warnings or errors"
  exit 1
}

# Count the drivers without parasitics; only those without a load may lack them
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing 0
set unloaded 0
foreach line [split $report \n] {
  if {![string match " *" $line]} {
    continue
  }
  set driver [string trim $line]
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net ni {"" NULL} && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    if {$missing < 10} {
      puts "handoff: no parasitics for $driver, which drives [get_full_name $net]"
    }
    incr missing
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial] || $partial} {
  puts "FAIL: [expr {[info exists partial] ? $partial : "an unknown number of"}] drivers have parasitics for part of their net in $spef"
  exit 1
}
if {![regexp {Found (\d+) unannotated drivers} $report -> reported] || $reported != $missing + $unloaded} {
  puts "FAIL: the annotation report lists [expr {$missing + $unloaded}] drivers, which does not match its count"
  exit 1
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "handoff: $drivers driver pins, $unloaded without a load and without parasitics"
if {$missing} {
  puts "FAIL: $missing loaded drivers have no parasitics in $spef"
  exit 1
}
puts "PASS: $spef annotates every loaded net of $design at $corner"
