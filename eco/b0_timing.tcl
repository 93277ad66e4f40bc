# Timing of the respin's new clock sinks and changed paths

source [file join $::env(CHECK_SCRIPTS) timing_setup.tcl]

# Find the respin's gates and flops by the nets it made
set new_nets [get_nets -quiet b0_*]
if {[llength $new_nets] == 0} {
  puts "FAIL: no net of the respin (b0_*) in the netlist"
  exit 1
}
set gates {}
set flops {}
foreach pin [get_pins -quiet -of_objects $new_nets] {
  set cell [get_cells -of_objects $pin]
  if {![string match spare_* [get_full_name $cell]]} {
    continue
  }
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend flops [get_full_name $cell]
  } else {
    lappend gates [get_full_name $cell]
  }
}
set flops [lsort -unique $flops]
set gates [lsort -unique $gates]
puts "respin nets [llength $new_nets], spare gates [llength $gates], spare flops [llength $flops]"

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc show {value} {
  return [expr {$value eq "" ? "     -" : [format "%6.1f" $value]}]
}

set worst_setup ""
set worst_hold ""
proc keep_worst {name value} {
  upvar #0 $name worst
  if {$value ne "" && ($worst eq "" || $value < $worst)} {
    set worst $value
  }
}

# New clock sinks: their clock slew and latency, and the slack into and out of each flop
puts "\nNew clock sinks at $::env(CHECK_CORNER), $::env(CHECK_MODE)"
puts [format "%-24s %-28s %8s %8s %8s %8s %8s %8s" flop leaf "slew" "arrival" "D setup" "D hold" "SI hold" "out hold"]
foreach flop $flops {
  set clock_pin [get_pins $flop/CLK]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  set slew [get_property $clock_pin slew_max]
  set arrival [get_property $clock_pin arrival_max_rise]
  set d_setup [slack_of [find_timing_paths -path_delay max -to $flop/D]]
  set d_hold [slack_of [find_timing_paths -path_delay min -to $flop/D]]
  set si_hold [slack_of [find_timing_paths -path_delay min -to $flop/SI]]
  set out_hold [slack_of [find_timing_paths -path_delay min -from $flop]]
  keep_worst worst_setup $d_setup
  foreach value [list $d_hold $si_hold $out_hold] {
    keep_worst worst_hold $value
  }
  puts [format "%-24s %-28s %8.1f %8.1f %8s %8s %8s %8s" $flop $leaf $slew $arrival \
    [show $d_setup] [show $d_hold] [show $si_hold] [show $out_hold]]
}

# Changed paths: the worst through each gate of the respin
puts "\nPaths through the spare gates at $::env(CHECK_CORNER), $::env(CHECK_MODE)"
puts [format "%-24s %8s %8s" gate setup hold]
foreach gate $gates {
  set output [get_pins -quiet $gate/Y]
  set setup [slack_of [find_timing_paths -path_delay max -through $output]]
  set hold [slack_of [find_timing_paths -path_delay min -through $output]]
  keep_worst worst_setup $setup
  keep_worst worst_hold $hold
  puts [format "%-24s %8s %8s" $gate [show $setup] [show $hold]]
}

# Limits on the whole level
puts "\nSlew and capacitance limits"
report_check_types -max_slew -max_capacitance -violators
set violators [sta::max_slew_violation_count]
set cap_violators [sta::max_capacitance_violation_count]
puts "max slew violations $violators, max capacitance violations $cap_violators"

puts "\nWorst of the level"
report_worst_slack -max
report_worst_slack -min
puts [format "respin paths: worst setup %s ps, worst hold %s ps" [show $worst_setup] [show $worst_hold]]

set failures {}
if {$worst_setup ne "" && $worst_setup < 0} {
  lappend failures [format "setup misses by %.1f ps" [expr {-$worst_setup}]]
}
if {$worst_hold ne "" && $worst_hold < 0} {
  lappend failures [format "hold misses by %.1f ps" [expr {-$worst_hold}]]
}
if {$violators + $cap_violators > 0} {
  lappend failures "$violators slew and $cap_violators capacitance violations"
}
if {[llength $failures] > 0} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts "PASS: the respin's sinks and paths meet setup, hold and the limits at $::env(CHECK_CORNER), $::env(CHECK_MODE)"
