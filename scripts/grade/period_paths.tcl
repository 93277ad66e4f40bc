# Endpoints of a routed level at another period

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

set corner_process $::env(GRADE_CORNER)
set margin $::env(GRADE_MARGIN_PS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the corner's cells, the SRAMs and any block views
suppress_message STA 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [readable [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_process}_nldm_${release}.lib*]]
  }
}
foreach library [concat $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib $::env(GRADE_LIBS)] {
  read_liberty [readable $library]
}
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef [concat $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef $::env(GRADE_LEFS)] {
  read_lef [readable $lef]
}
read_def [readable $::env(GRADE_DEF)]
read_spef [readable $::env(GRADE_SPEF)]
set ::clock_tree_built 1
read_sdc [readable $::env(GRADE_SDC)]
set_propagated_clock [all_clocks]

# List every endpoint within the margin, with the start of its worst path
proc write_endpoints {file_name side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::margin]
  set out [open $file_name w]
  foreach path $paths {
    puts $out "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $out
  puts "$side: [llength $paths] endpoints within $::margin ps, in $file_name"
}

# Swap the cells of failing paths to SLVT, round by round, to see what threshold alone buys
set swapped_cells {}
proc swap_failing {rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $twin]} {
          replace_cell $instance [lindex $twin 0]
          lappend ::swapped_cells [get_full_name $instance]
          incr count
        }
      }
    }
    incr swapped $count
    puts "swap round $round: $count cells to SLVT, $swapped in all, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    if {$count == 0} {
      break
    }
  }
}

puts "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
write_endpoints $::env(GRADE_OUT).$corner_process.max max
if {$corner_process eq "FF"} {
  write_endpoints $::env(GRADE_OUT).$corner_process.min min
}
if {[info exists ::env(GRADE_SWAP)] && $::env(GRADE_SWAP) > 0} {
  swap_failing $::env(GRADE_SWAP)
  write_endpoints $::env(GRADE_OUT).$corner_process.swapped.max max
  set out [open $::env(GRADE_OUT).swapped.cells w]
  puts $out [join $swapped_cells "\n"]
  close $out
}

# Swap the cells that the slow corner's run swapped, to see the hold they cost
if {[info exists ::env(GRADE_SWAPPED)] && $::env(GRADE_SWAPPED) ne ""} {
  set count 0
  foreach name [split [string trim [read [open [readable $::env(GRADE_SWAPPED)]]]] "\n"] {
    set instance [get_cells $name]
    regexp {^(.*)_ASAP7_75t_(R|L)$} [get_property $instance ref_name] -> base
    replace_cell $instance [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr count
  }
  puts "swapped $count cells to SLVT, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  write_endpoints $::env(GRADE_OUT).$corner_process.swapped.min min
}
puts "PASS: endpoints written"
