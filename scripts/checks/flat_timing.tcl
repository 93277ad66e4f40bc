# Flat setup and hold across the hierarchy

source [file join [file dirname [info script]] timing_setup.tcl]

set mode $::env(CHECK_MODE)

# Count the drivers without parasitics; unused spare outputs are among them
report_parasitic_annotation

# Report the worst paths each way
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Report the worst paths that end inside each hardened block, to set beside the block alone
if {[info exists ::env(CHECK_BLOCK_SPEF)]} {
  set register_pins [all_registers -data_pins]
  foreach {master spef} $::env(CHECK_BLOCK_SPEF) {
    foreach instance [get_cells -hierarchical -filter "ref_name == $master"] {
      set name [get_full_name $instance]
      set ends {}
      foreach pin $register_pins {
        if {[string match "$name/*" [get_full_name $pin]]} {
          lappend ends $pin
        }
      }
      foreach {side label} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -to $ends] 0]
        if {$path eq ""} {
          puts "FAIL: no timed $label path ends inside $name"
          exit 1
        }
        puts [format "inside %s: %s slack %.1f ps to %s" $name $label \
          [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      }
    }
  }
}

# Judge the worst setup and hold slack of every path group
set failed 0
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL: no timed $label path in $mode at $corner"
    exit 1
  }

  # Take the worst of the groups, since the paths come one a group and not by slack
  set slack {}
  foreach path $paths {
    set group_slack [sta::time_sta_ui [$path slack]]
    if {$slack eq {} || $group_slack < $slack} {
      set slack $group_slack
    }
  }
  puts [format "flat %s slack %.1f ps in %s at %s, worst of %d groups" $label $slack $mode $corner [llength $paths]]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL: flat timing in $mode at $corner"
  exit 1
}
puts "PASS: flat timing in $mode at $corner"
