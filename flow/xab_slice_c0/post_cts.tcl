# C0 slice timing repair after the tree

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

# Clock each bank gate BANK_CLOCK_LEVELS levels above its nearest leaf
# The bank read paths into the adders are the slice's longest, while the bank inputs have
# some 450 ps of setup slack, so the banks take their clock ahead of the registers.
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
    utl::error FLW 162 "No leaf of the register tree for [[$pin getInst] getName]."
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

  # Move the gate beside the bank pin and drive the pin through a buffer there. Placed by its
  # enable, a gate stood far enough away to add up to 176 ps to the bank clock, and its output
  # stage alone gives the pin a slew of some 350 ps at the slow corner.
  set bank ""
  foreach iterm [[[[$pin getInst] findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
      set bank $iterm
    }
  }
  lassign [pin_location $bank] bank_x bank_y
  [$pin getInst] setLocation $bank_x $bank_y
  [$pin getInst] setPlacementStatus PLACED
  insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins [get_pins [[$bank getInst] getName]/clk] \
    -location [list [expr {double($bank_x) / $dbu}] [expr {double($bank_y) / $dbu}]] \
    -buffer_name bank_clock -net_name bank_clock
  puts "Clock tree: [[$pin getInst] getName] from [$net getName], $level levels above [$best getName]"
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
