# Hold buffers by cause

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set platform [setting FLOW_HOME]/platforms/asap7
set corner [setting HOLD_CORNER FF]
set design_def [readable [setting HOLD_DEF]]
set spef [readable [setting HOLD_SPEF]]
set sdc [readable [setting HOLD_SDC]]
set macros [setting HOLD_MACROS fakeram_256x128]

# A slice's own layout has no slice views to read
set slice_views [setting HOLD_SLICE_VIEWS]
if {$slice_views ne "none"} {
  set slice_lib [readable $slice_views/xab_slice_[dict get {FF fast SS slow TT typical} $corner].lib]
  set slice_lef [readable $slice_views/xab_slice.lef]
}
set min_buffers [setting HOLD_MIN_BUFFERS 1]
set worst_count [setting HOLD_WORST_PATHS 3]
set margin [setting HOLD_MARGIN 15]
set sram_cells [setting HOLD_SRAM_CELLS fakeram_*]
set slice_cells [setting HOLD_SLICE_CELLS xab_slice]
set sync_pattern [setting HOLD_SYNC_PATTERN {*_sync.stage*}]
set quiet_ports [setting HOLD_QUIET_PORTS {clk_* scan_* rst_core_n}]

# Check every stage database before the long reads
set stages [setting HOLD_STAGES]
if {[llength $stages] % 2} {
  fail "HOLD_STAGES must pair a label with a DEF"
}
foreach {label stage_def} $stages {
  readable $stage_def
}

# Read the corner's cells, the SRAM and the slice views
suppress_message STA 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [readable [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]]
  }
}
foreach macro $macros {
  read_liberty [readable $platform/lib/NLDM/$macro.lib]
}
if {$slice_views ne "none"} {
  read_liberty $slice_lib
}

read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [readable $platform/lef/$macro.lef]
}
if {$slice_views ne "none"} {
  read_lef $slice_lef
}
puts "database $design_def"
read_def $design_def

# Read parasitics ahead of the constraints, whose port budgets measure the built tree
puts "parasitics $spef"
read_spef $spef
set ::clock_tree_built 1
puts "constraints $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Collect the hold buffers
set buffers {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend buffers $name
  }
}
puts "hold buffers: [llength $buffers]"
if {[llength $buffers] < $min_buffers} {
  fail "[llength $buffers] hold buffers in $design_def, expected at least $min_buffers"
}
set is_buffer [dict create]
foreach name $buffers {
  dict set is_buffer $name 1
}

# Name the stage that first holds each buffer
set stage_of [dict create]
set stage_labels {}
foreach {label stage_def} $stages {
  lappend stage_labels $label
  set file [open $stage_def]
  set found 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      incr found
      if {[dict exists $is_buffer $name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $label
      }
    }
  }
  close $file
  puts "stage $label: $found hold buffers in $stage_def"
}
foreach name $buffers {
  if {![dict exists $stage_of $name]} {
    fail "$name is in no stage of HOLD_STAGES"
  }
}

# Mark the timing endpoints: register and macro data pins, clock gate enables
set endpoint_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set endpoint_pins [get_full_name $pin] 1
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    dict set endpoint_pins [get_full_name $pin] 1
  }
}
foreach pattern [concat $sram_cells $slice_cells] {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      dict set endpoint_pins [get_full_name $pin] 1
    }
  }
}

# Walk forward from a pin to the endpoints it feeds, through the chain and any gate
proc reach {start_pin {limit 12}} {
  set ends {}
  set queue [list $start_pin 0]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin depth]
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        continue
      }
      dict set seen $load_name 1
      if {[$load is_top_level_port]} {
        if {[get_property $load direction] eq "output"} {
          lappend ends $load_name
        }
        continue
      }
      if {![$load is_load]} {
        continue
      }
      if {[dict exists $::endpoint_pins $load_name]} {
        lappend ends $load_name
        continue
      }
      if {$depth >= $limit} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        lappend queue $output [expr {$depth + 1}]
      }
    }
    $loads finish
  }
  return $ends
}

# Walk back from a pin to the registers that launch into it
proc launchers {end_pin limit} {
  set found {}
  set queue [list $end_pin 0]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin depth]
    set drivers [$pin connected_pin_iterator]
    while {[$drivers has_next]} {
      set driver [$drivers next]
      if {![$driver is_driver] || [$driver is_top_level_port]} {
        continue
      }
      set instance [get_full_name [$driver instance]]
      if {[dict exists $seen $instance]} {
        continue
      }
      dict set seen $instance 1
      if {[llength [get_pins -quiet $instance/CLK]] && ![string match ICG* [get_property [$driver instance] ref_name]]} {
        lappend found $instance
      } elseif {$depth < $limit} {
        foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
          lappend queue $input [expr {$depth + 1}]
        }
      }
    }
    $drivers finish
  }
  return $found
}

# Take the constrained hold path of worst slack that passes a pin
proc worst_path {pin} {
  set best ""
  set best_slack 1e30
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        if {$slack < 1e-6 && $slack < $best_slack} {
          set best $path
          set best_slack $slack
        }
      }
      $paths finish
    }
  }
  return $best
}

proc clock_in_tag {tag} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string first " $name " " $tag "] >= 0} {
      return $name
    }
  }
  return ""
}

proc cell_kind {instance} {
  set master [get_property $instance ref_name]
  foreach pattern $::sram_cells {
    if {[string match $pattern $master]} {
      return sram
    }
  }
  foreach pattern $::slice_cells {
    if {[string match $pattern $master]} {
      return slice
    }
  }
  return register
}

# Sort a start and an end into a group, in the order of the table
set groups {ports scan slice crossing sram other}
array set group_title {
  ports "ports" scan "scan chains" slice "slice boundary"
  crossing "crossings" sram "SRAM" other "other"
}

proc classify {start start_clock end end_clock} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  set start_kind [expr {$start_port ? "port" : [cell_kind [get_cells [file dirname $start]]]}]
  set end_kind [expr {$end_port ? "port" : [cell_kind [get_cells [file dirname $end]]]}]
  set end_pin [file tail $end]
  set start_pin [file tail $start]
  set scan [expr {[string match scan_* $start] || [string match scan_* $end]
    || $end_pin eq "SI" || ($end_kind eq "slice" && [string match scan_* $end_pin])
    || ($start_kind eq "slice" && [string match scan_* $start_pin])}]
  set crossing [expr {($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock)
    || (!$end_port && [string match $::sync_pattern [file dirname $end]])}]
  if {($start_port || $end_port) && !$scan} {
    return ports
  }
  if {$scan} {
    return scan
  }
  if {$start_kind eq "slice" || $end_kind eq "slice"} {
    return slice
  }
  if {$crossing} {
    return crossing
  }
  if {$start_kind eq "sram" || $end_kind eq "sram"} {
    return sram
  }
  return other
}

# Early and late rising clock arrival at a cell's clock pin, and its clock
proc clock_arrival {instance_name} {
  set clock ""
  foreach pin_name {CLK clk clk_core clk_fabric} {
    set pin [get_pins -quiet $instance_name/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set best ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} {
          continue
        }
        set time [ps [$path arrival]]
        if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
          set best $time
        }
      }
      $paths finish
      if {$best ne ""} {
        lappend times $best
      }
    }
    if {[llength $times] == 2} {
      return [concat $times $clock]
    }
  }
  return ""
}

proc end_clock {end} {
  if {[string first / $end] < 0} {
    return ""
  }
  set instance [file dirname $end]
  if {![dict exists $::end_clocks $instance]} {
    dict set ::end_clocks $instance [lindex [clock_arrival $instance] 2]
  }
  return [dict get $::end_clocks $instance]
}
set end_clocks [dict create]

# Trace each buffer to its endpoints and the startpoint of its worst hold path
puts "tracing [llength $buffers] buffers"
set group_of [dict create]
set ends_of [dict create]
set untraced {}
set untimed 0
set traced 0
foreach name $buffers {
  set output [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {$output eq ""} {
    lappend untraced "$name has no output"
    continue
  }
  set ends [lsort -unique [reach $output]]
  if {![llength $ends]} {
    lappend untraced "$name reaches no endpoint"
    continue
  }
  dict set ends_of $name $ends
  set path [worst_path $output]
  if {$path eq ""} {
    incr untimed
    set start ""
    set start_clock ""
  } else {
    set start_path [$path start_path]
    set start [get_full_name [$start_path pin]]
    set start_clock [clock_in_tag [$start_path tag]]
  }
  set found {}
  foreach end $ends {
    if {$start eq ""} {
      lappend found [classify $end "" $end ""]
    } else {
      lappend found [classify $start $start_clock $end [end_clock $end]]
    }
  }
  foreach group $groups {
    if {$group in $found} {
      dict set group_of $name $group
      break
    }
  }
  if {[incr traced] % 2000 == 0} {
    puts "traced $traced"
  }
}
if {[llength $untraced]} {
  foreach line [lrange $untraced 0 19] {
    puts "untraced: $line"
  }
  fail "[llength $untraced] hold buffers can't be traced to an endpoint"
}
puts "traced $traced buffers, $untimed on no constrained hold path (grouped by endpoint alone)"

# Count by group and stage
set counts [dict create]
foreach name $buffers {
  dict incr counts [list [dict get $group_of $name] [dict get $stage_of $name]]
}
puts ""
puts "Hold buffers by group and stage"
set header [format "%-16s" group]
foreach label $stage_labels {
  append header [format " %14s" $label]
}
append header [format " %8s" total]
puts $header
set column_totals [dict create]
foreach group $groups {
  set row [format "%-16s" $group_title($group)]
  set total 0
  foreach label $stage_labels {
    set count [expr {[dict exists $counts [list $group $label]] ? [dict get $counts [list $group $label]] : 0}]
    append row [format " %14d" $count]
    incr total $count
    dict incr column_totals $label $count
  }
  puts "$row [format %8d $total]"
}
set row [format "%-16s" total]
foreach label $stage_labels {
  append row [format " %14d" [dict get $column_totals $label]]
}
puts "$row [format %8d [llength $buffers]]"

# Count by the block of the endpoint, first name level
set blocks [dict create]
foreach name $buffers {
  set end [lindex [dict get $ends_of $name] 0]
  set block [expr {[string first / $end] < 0 ? "(output ports)" : [lindex [split $end ./] 0]}]
  dict incr blocks [list $block [dict get $group_of $name]]
}
puts ""
puts "Hold buffers by endpoint block and group"
foreach key [lsort [dict keys $blocks]] {
  puts [format "%-24s %-16s %6d" [lindex $key 0] $group_title([lindex $key 1]) [dict get $blocks $key]]
}

# Measure the mean arrival of the port registers against the budgets' mean
set data_inputs {}
set data_outputs {}
foreach port [all_inputs] {
  set skip 0
  foreach pattern $quiet_ports {
    if {[string match $pattern [get_full_name $port]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  set skip 0
  foreach pattern $quiet_ports {
    if {[string match $pattern [get_full_name $port]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
proc add_register {instance} {
  if {$instance ne "." && [cell_kind [get_cells $instance]] eq "register"} {
    dict set ::port_registers $instance 1
  }
}
foreach port $data_inputs {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $endpoint_pins $name]} {
      add_register [file dirname $name]
      continue
    }
    foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
      foreach end [reach $output 40] {
        add_register [file dirname $end]
      }
    }
  }
}
foreach port $data_outputs {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"] {
    set instance [get_full_name [$driver instance]]
    if {[llength [get_pins -quiet $instance/CLK]]} {
      add_register $instance
      continue
    }
    foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
      foreach launcher [launchers $input 40] {
        add_register $launcher
      }
    }
  }
}
# Take each register's clock as the port budgets do, midway between early and late
proc mid {arrival} {
  lassign $arrival early late
  return [expr {($early + $late) / 2}]
}

set port_times [dict create]
foreach instance [dict keys $port_registers] {
  set arrival [clock_arrival $instance]
  if {$arrival ne ""} {
    dict lappend port_times [lindex $arrival 2] [mid $arrival]
  }
}
if {![dict size $port_times]} {
  fail "no clocked register on a port path"
}
puts ""
set port_mean [dict create]
dict for {clock times} $port_times {
  dict set port_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s port registers: %d, clock arrival min %.1f mean %.1f max %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [dict get $port_mean $clock] [tcl::mathfunc::max {*}$times]]
}
foreach clock {clk_core clk_fabric} {
  if {[llength [get_clocks -quiet $clock]]} {
    puts [format "mean arrival of all %s registers (port budget reference): %.1f ps" $clock [mean_clock_arrival $clock]]
  }
}

# Time the worst path into every endpoint that a buffer feeds
set all_ends [dict create]
dict for {name ends} $ends_of {
  foreach end $ends {
    dict lappend all_ends $end $name
  }
}
set end_pins {}
foreach end [dict keys $all_ends] {
  if {[string first / $end] < 0} {
    lappend end_pins [get_ports $end]
  } else {
    lappend end_pins [get_pins $end]
  }
}
puts ""
puts "timing [llength $end_pins] endpoints"
set path_ends [find_timing_paths -path_delay min -to $end_pins -group_path_count [llength $end_pins] \
  -endpoint_path_count 1 -slack_max 1e30]

proc min_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [ps [$path arrival]]
}

# Split each path into clocks, requirement and the delay of its hold buffers
set rows [dict create]
set no_buffer 0
foreach path_end $path_ends {
  set path [$path_end path]
  set start_path [$path start_path]
  set start [get_full_name [$start_path pin]]
  set end [get_full_name [$path_end pin]]
  set buffer_delay 0.0
  set group ""
  set count 0
  foreach pin [$path pins] {
    set instance [file dirname [get_full_name $pin]]
    if {![dict exists $is_buffer $instance] || [get_property $pin direction] ne "output"} {
      continue
    }
    set input [lindex [get_pins -of_objects [get_cells $instance] -filter "direction == input"] 0]
    set delay_in [min_arrival $input]
    set delay_out [min_arrival $pin]
    if {$delay_in ne "" && $delay_out ne ""} {
      set buffer_delay [expr {$buffer_delay + $delay_out - $delay_in}]
    }
    incr count
    if {$group eq ""} {
      set group [dict get $group_of $instance]
    }
  }
  if {$group eq ""} {
    incr no_buffer
    continue
  }
  set slack [ps [$path_end slack]]
  set arrival [ps [$path_end data_arrival_time]]
  set required [ps [$path_end data_required_time]]
  set capture [ps [$path_end target_clk_delay]]
  set hold [ps [$path_end margin]]
  set launch [ps [$start_path arrival]]
  set launch_register ""
  if {[string first / $start] >= 0} {
    set launch_register [clock_arrival [file dirname $start]]
    if {$launch_register ne ""} {
      set launch [lindex $launch_register 0]
    }
  }
  set capture_register ""
  if {[string first / $end] >= 0} {
    set capture_register [clock_arrival [file dirname $end]]
  }
  dict lappend rows $group [list [expr {$slack - $buffer_delay}] $slack $buffer_delay $count \
    $launch $capture $launch_register $capture_register $hold [expr {$required - $capture - $hold}] [expr {$arrival - $launch}] \
    $start $end]
}
puts "$no_buffer endpoints whose worst hold path passes no hold buffer"

puts ""
puts "Worst hold paths without their buffers, fast corner $corner (ps)"
puts "launch: early clock at the launching register, or a port's arrival from its reference pin"
puts "capture: late clock at the capturing pin; adjust: uncertainty less reconvergence credit"
puts "data: data arrival less launch; slack-0: slack with the hold buffers' delay taken out"
foreach group $groups {
  if {![dict exists $rows $group]} {
    continue
  }
  set sorted [lsort -real -index 0 [dict get $rows $group]]
  puts ""
  puts "$group_title($group): [llength $sorted] endpoints"
  puts [format "  %8s %7s %7s %3s %7s %7s %6s %6s %7s  %s" "slack-0" slack buffers n launch capture hold adjust data "start -> end"]
  foreach row [lrange $sorted 0 [expr {$worst_count - 1}]] {
    lassign $row bare slack buffer_delay count launch capture launch_register capture_register hold adjust data start end
    puts [format "  %8.1f %7.1f %7.1f %3d %7.1f %7.1f %6.1f %6.1f %7.1f  %s -> %s" \
      $bare $slack $buffer_delay $count $launch $capture $hold $adjust $data $start $end]
  }

  # Compare the group's register clocks with the port registers' mean
  foreach {side index} {launch 6 capture 7} {
    set times [dict create]
    foreach row $sorted {
      set arrival [lindex $row $index]
      if {$arrival ne ""} {
        dict lappend times [lindex $arrival 2] [mid $arrival]
      }
    }
    dict for {clock values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set against ""
      if {[dict exists $port_mean $clock]} {
        set against [format ", mean %+.1f against the port registers" [expr {$mean - [dict get $port_mean $clock]}]]
      }
      puts [format "  %s registers on %s: %d, min %.1f mean %.1f max %.1f%s" $side $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $against]
    }
  }
  set short 0
  set within 0
  foreach row $sorted {
    if {[lindex $row 0] < 0} {
      incr short
    } elseif {[lindex $row 0] < $margin} {
      incr within
    }
  }
  set buffer_delays [lmap row $sorted {lindex $row 2}]
  puts [format "  buffer delay per endpoint: mean %.1f, max %.1f" \
    [expr {[tcl::mathop::+ {*}$buffer_delays] / [llength $buffer_delays]}] [tcl::mathfunc::max {*}$buffer_delays]]
  puts [format "  without their buffers: %d endpoints fail hold, %d more fall inside the %s ps margin" $short $within $margin]
}

puts ""
puts "PASS: [llength $buffers] hold buffers traced and grouped"
