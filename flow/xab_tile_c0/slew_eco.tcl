# Slew ECO on the routed C0 tile

# A top net that leaves a slice channel for a pin at the edge strips must run round a slice
# through a band, since no horizontal layer crosses the slices. The routed repair could not
# bring such a scan_mode copy under its slew limit, each buffer it tried running round as
# well. Give every pin near or past its limit a buffer of its own, halfway between its driver
# and the pin, so that each of the two wires is some half as long, and route them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/6_0_slew_eco.rpt

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the load pins within the margin of their slew limit on the extracted wires. The sign-off's
# extraction read a pin past its limit that this session read under it, so the margin keeps 20 ps
# in hand.
proc slew_violators {report} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  report_check_types -max_slew -max_count 100 > $report
  set pins {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack] && $slack < 20.0} {
      lappend pins $pin
    }
  }
  close $source
  return [lsort -unique $pins]
}

set pins [slew_violators $report]
puts "ECO: [llength $pins] pins within 20 ps of their slew limit: $pins"
set index 0
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getBBox]
    }
  }
  foreach port [[$iterm getNet] getBTerms] {
    set driver [$port getBBox]
  }
  if {$driver eq ""} {
    continue
  }
  lassign [centre [$iterm getBBox]] load_x load_y
  lassign [centre $driver] driver_x driver_y
  set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
  set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name slew_eco_$index -net_name slew_eco_$index
  puts [format "ECO: %s driven through slew_eco_%d at %.1f %.1f um" $pin $index $x $y]
  incr index
}

# Legalize the new buffers among the fillers, then route the changed nets
if {$index > 0} {
  remove_fillers
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_slew_eco_route_drc.rpt -verbose 1
global_connect

set left [slew_violators $report]
puts "ECO: [llength $left] pins within 20 ps of their slew limit after the change: $left"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
