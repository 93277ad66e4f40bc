# Timing repair after the tree

set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gated {net} {
  # Tell whether a clock net lies behind a clock gate
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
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
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    lappend leaves [list [$driver getInst] [pin_location $driver]]
  }
}

# Give each bank clock pin a buffer beside the nearest leaf buffer, fed from that leaf's input
# The bank then sees the registers' latency, and its pin load stays off the leaf net,
# whose slew at the registers would otherwise pass the clock pin limit.
set index 0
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
    utl::error FLW 50 "No leaf of the register tree for [[$pin getInst] getName]."
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [[$pin getInst] getName] beside [$best getName], [expr {$best_distance / 1000.0}] um from its pin"
  incr index
}
global_connect
detailed_placement

# Reorder the scan chains by clock leaf
source [file dirname [info script]]/../common/scan_reorder.tcl

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
