# Hand-off abstract and timing models read back

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_CHECK_LEF)
set corners {slow typical fast}

# Read the abstract on the kit's technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: $lef holds no macro $design"
  exit 1
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "handoff: %s is a %s of %.3f x %.3f um with %d pins" $design [$master getType] $width $height \
  [llength [$master getMTerms]]]

# Hold the outline to the die of the final DEF
set def [open $::env(HANDOFF_CHECK_DEF)]
while {[gets $def line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {}
close $def
if {![info exists die_x]} {
  puts "FAIL: no DIEAREA from the origin in $::env(HANDOFF_CHECK_DEF)"
  exit 1
}
if {$die_x != [$master getWidth] || $die_y != [$master getHeight]} {
  puts "FAIL: the abstract's outline differs from the DEF's die ($die_x x $die_y)"
  exit 1
}

# Collect the signal pins and the layers of the supply pins
set lef_pins {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    puts "handoff: supply pin [$term getName] ($type) on $layers"
    continue
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}

# Take the mean first entry of the clock-to-output tables, which must fall from slow to fast
proc clock_to_output {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text]
  set total 0.0
  set count 0
  foreach {match value} $values {
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$total / $count}]
}

# Read each corner's model and hold its pins to the abstract's
define_corners {*}$corners
set failed 0
set previous {}
foreach corner $corners {
  set liberty [format $::env(HANDOFF_CHECK_LIB) $corner]
  read_liberty -corner $corner $liberty
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    puts "FAIL: $liberty holds no cell $design in library ${design}_$corner"
    exit 1
  }
  set cell [lindex $cell 0]
  set lib_pins {}
  set clocks {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  set mismatches 0
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
    set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
    set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
    if {$in_lef ne $in_lib} {
      if {$mismatches < 10} {
        puts "handoff: pin $name is $in_lef in the abstract and $in_lib in $liberty"
      }
      incr mismatches
    }
  }

  # Count the arcs and the pins that none reaches
  set arcs [$cell timing_arc_sets]
  set timed {}
  foreach arc $arcs {
    dict set timed [[$arc from] name] 1
    dict set timed [[$arc to] name] 1
  }
  set untimed {}
  foreach name [lsort [dict keys $lib_pins]] {
    if {![dict exists $timed $name]} {
      lappend untimed $name
    }
  }
  set delay [clock_to_output $liberty]
  puts [format "handoff: %s has %d pins, %d arc sets, clocks %s, mean clock-to-output %s ps" $liberty \
    [dict size $lib_pins] [llength $arcs] $clocks [expr {$delay eq {} ? "none" : [format %.1f $delay]}]]
  if {[llength $untimed]} {
    puts "handoff: [llength $untimed] pins without an arc: [lrange $untimed 0 11][expr {[llength $untimed] > 12 ? " ..." : ""}]"
  }
  if {$mismatches} {
    puts "FAIL: $mismatches pins of $liberty differ from the abstract"
    set failed 1
  }
  if {[llength $arcs] == 0 || $delay eq {}} {
    puts "FAIL: $liberty has no clock-to-output arc"
    set failed 1
  } elseif {$previous ne {} && $delay >= $previous} {
    puts [format "FAIL: %s is no faster than the corner before it (%.1f ps against %.1f ps)" $liberty $delay $previous]
    set failed 1
  }
  set previous $delay
}
if {$failed} {
  exit 1
}
puts "PASS: $lef and the models of $corners agree"
