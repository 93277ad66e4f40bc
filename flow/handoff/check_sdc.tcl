# Hand-off constraints read alone

source [file join [file dirname [info script]] libraries.tcl]

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set sdc $::env(HANDOFF_CHECK_SDC)
set corners {slow typical fast}

# Link the hand-off netlist with its parasitics at every corner
read_all_corners $corners
link_netlist $views/$design.v $design
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Refuse every file that the constraints would source, since they must read without the sign-off procedures
rename source handoff_source
proc source {args} {
  error "it sources [lindex $args end]"
}

# Read the constraints and take any warning or error on the way as a failure
puts "handoff: reading $sdc alone"
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
  puts "FAIL: $sdc does not read: $error"
  exit 1
}
set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Error).*$} $messages]
foreach line $problems {
  puts $line
}
if {[llength $problems]} {
  puts "FAIL: $sdc reads with [llength $problems] warnings or errors"
  exit 1
}
puts "handoff: [llength [all_clocks]] clocks: [lmap clock [all_clocks] {get_name $clock}]"

# Compare the worst slack of each corner with that of the database under the project's constraints
set failed 0
set reference [open $::env(HANDOFF_CHECK_SLACK)]
set lines [split [string trim [read $reference]] \n]
close $reference
if {[llength $lines] != 2 * [llength $corners]} {
  puts "FAIL: $::env(HANDOFF_CHECK_SLACK) holds [llength $lines] slacks, not a setup and a hold slack for each corner"
  exit 1
}
foreach line $lines {
  lassign $line corner side expected
  set slack [sta::worst_slack -$side -corner $corner]
  set state ok
  if {abs($slack - $expected) > 0.5} {
    set state differs
    set failed 1
  }
  puts [format "handoff: %s %s %s slack %.2f ps, database %.2f ps, %s" $mode $corner $side $slack $expected $state]
}
if {$failed} {
  puts "FAIL: $sdc times the netlist differently from the project's constraints"
  exit 1
}
puts "PASS: $sdc reads alone and gives the database's slack in $mode"
