# Placed tile: timing, channels, utilization and pin sides

set platform $::env(FLOW_HOME)/platforms/asap7
set thresholds {L R}
if {[info exists ::env(TILE_REPORT_THRESHOLDS)]} {
  set thresholds $::env(TILE_REPORT_THRESHOLDS)
}
foreach vt $thresholds {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(SLICE_VIEWS)/xab_slice_slow.lib
read_db $::env(LAYOUT_DB)
set func_sdc xab_tile_func.sdc
if {[info exists ::env(TILE_FUNC_SDC)]} {
  set func_sdc $::env(TILE_FUNC_SDC)
}
read_sdc $::env(TILE_CONSTRAINTS)/$func_sdc
source [file dirname [info script]]/slice_latency.tcl
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup in function at the slow corner
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Measure the gaps between macros that share a row
set macros {}
set macro_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  }
}
set macros [lsort -integer -index 0 $macros]
foreach left $macros {
  lassign $left left_x0 left_x1 left_y0 left_y1 left_name
  set nearest ""
  foreach right $macros {
    lassign $right right_x0 right_x1 right_y0 right_y1 right_name
    if {$right_x0 < $left_x1 || $right_y0 >= $left_y1 || $right_y1 <= $left_y0} continue
    if {$nearest eq "" || $right_x0 < [lindex $nearest 0]} {
      set nearest [list $right_x0 $right_name]
    }
  }
  if {$nearest ne ""} {
    puts [format "channel: %-24s %-24s %6.3f um" $left_name [lindex $nearest 1] \
      [microns [expr {[lindex $nearest 0] - $left_x1}]]]
  }
}

# Count standard-cell area in each band and over the core less the macros
set slice_bottom 1e12
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xab_slice"} {
    set box [$inst getBBox]
    set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
    set slice_top [expr {max($slice_top, [$box yMax])}]
  }
}
set area {north 0.0 row 0.0 south 0.0}
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "fakeram_256x128"} {
    set sram_area [expr {$sram_area + $size}]
  }
  if {[$master isBlock] || [$master isFiller]} continue
  set y [lindex [$inst getLocation] 1]
  set band [expr {$y >= $slice_top ? "north" : ($y < $slice_bottom ? "south" : "row")}]
  dict set area $band [expr {[dict get $area $band] + $size}]
}
set cell_area [expr {[dict get $area north] + [dict get $area row] + [dict get $area south]}]
set core [$block getCoreArea]
set core_area [expr {double([$core getDX]) * [$core getDY]}]
set north_area [expr {double([$core getDX]) * ([$core yMax] - $slice_top)}]
set south_area [expr {double([$core getDX]) * ($slice_bottom - [$core yMin]) - $sram_area}]
proc square_microns {value} {
  global dbu
  return [expr {$value / $dbu / $dbu}]
}
puts [format "utilization: north band %.0f um2 of cells in %.0f um2, %.1f%%" [square_microns [dict get $area north]] \
  [square_microns $north_area] [expr {100.0 * [dict get $area north] / $north_area}]]
puts [format "utilization: south band %.0f um2 of cells in %.0f um2 beside the SRAMs, %.1f%%" \
  [square_microns [dict get $area south]] [square_microns $south_area] [expr {100.0 * [dict get $area south] / $south_area}]]
puts [format "utilization: slice row %.0f um2 of cells in the channels and edge strips" [square_microns [dict get $area row]]]
puts [format "utilization: %.0f um2 of cells in %.0f um2 of core less %.0f um2 of macros, %.1f%%" \
  [square_microns $cell_area] [square_microns $core_area] [square_microns $macro_area] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Count the pins of each port group on each edge
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  regexp {^([a-z]+_?)} [$bterm getName] -> group
  dict incr sides "$group $side"
}
foreach key [lsort [dict keys $sides]] {
  puts [format "pins: %-14s %-6s %5d" {*}$key [dict get $sides $key]]
}
