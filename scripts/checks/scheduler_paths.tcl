# Scheduler decision path slack

source [file join [file dirname [info script]] timing_setup.tcl]

set target $::env(CHECK_TARGET_PS)

# Pick the registers of the decision: window entries 0 to 3, the in-flight table and its
# busy stage, into the bank command registers. Flattened names index the packed arrays,
# so the window is entry_valid and entry_group 0 to 3 and entry_tag bits 0 to 35.
set start_patterns {
  {^u_queue\.entry_valid\[[0-3]\]}
  {^u_queue\.entry_group\[[0-3]\]}
  {^u_queue\.entry_tag\[([0-9]|[12][0-9]|3[0-5])\]}
  {^u_queue\.window_match\[}
  {^u_sched\.flight_(valid|group|tag|drain)\[}
}
set end_patterns {
  {^u_sched\.bank_(ce|we|address)\[}
}

proc registers_matching {patterns} {
  set found {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $register
        break
      }
    }
  }
  return $found
}

set starts [registers_matching $start_patterns]
set ends [registers_matching $end_patterns]
puts "decision startpoints: [llength $starts] registers"
puts "bank command endpoints: [llength $ends] registers"
if {[llength $starts] == 0 || [llength $ends] == 0} {
  puts "FAIL: scheduler registers not found in the netlist"
  exit 1
}

# Report the worst slack from each kind of decision register
foreach pattern $start_patterns {
  set group [registers_matching [list $pattern]]
  set paths [find_timing_paths -path_delay max -from $group -to $ends -group_path_count 1]
  if {[llength $paths] > 0} {
    puts [format "  %-50s %3d registers, worst %.1f ps" $pattern [llength $group] \
      [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}

# Report the worst paths, then judge the worst slack
report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from $starts -to $ends -fields {slew cap fanout} -digits 1

set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL: no timed path from the decision registers to the bank commands"
  exit 1
}
set slack [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]
puts [format "scheduler decision worst slack %.1f ps at %s, target %d ps" $slack $corner $target]
if {$slack < $target} {
  puts "FAIL: scheduler decision paths"
  exit 1
}
puts "PASS: scheduler decision paths"
