# 1 GHz slice timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  set net [$input getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Tell whether a clock net lies behind a clock gate
proc gated {net} {
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [input_net $inst]
  }
  return 0
}

# Find the leaf buffers of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [gated $net]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  set driver [driver_of $net]
  if {$sinks > 0 && $driver ne "" && [input_net [$driver getInst]] ne ""} {
    lappend leaves [list [$driver getInst] [pin_location $driver]]
  }
}

# Clock each bank BANK_CLOCK_LEVELS levels above its nearest leaf, through a buffer beside its pin
# The bank read paths into the adders are the slice's longest, while the bank inputs have
# some 450 ps of setup slack, so the banks take their clock ahead of the registers. The
# buffer keeps the large pin and its wire off the tree's nets.
set levels $::env(BANK_CLOCK_LEVELS)
foreach {pin original} $::bank_clock_pins {
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 150 "No leaf of the register tree for [[$pin getInst] getName]."
  }

  # Climb from the leaf's input net, stopping at the clock port's net
  set net [input_net $best]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [input_net [$driver getInst]] eq ""} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  $pin connect $net
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name bank_clock -net_name bank_clock
  puts "Clock tree: $name from [$net getName], $level levels above [$best getName]"
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Order the scan chains by clock leaf, and each leaf's flops by arrival, before any hold repair
source [file dirname [info script]]/../common/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
source $::env(HOLD_REPAIR_TCL)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
