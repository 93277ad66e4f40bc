# C0 tile clock tree completion and timing repair

source $::env(TILE_1GHZ_FLOW_DIR)/ingress_clock.tcl
source $::env(TILE_1GHZ_FLOW_DIR)/gate_skew.tcl
detailed_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net up to its port; a net behind a clock gate does not qualify
proc ungated {net port_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Clock each SRAM's gate from two levels above the nearest leaf of the register tree, where the
# other tiles take the SRAM clock. Its large pin and the wire to it then load no net of the tree.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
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
  if {$sinks > 0 && $driver ne "" && [ungated $net [[$block findBTerm clk_core] getNet]]} {
    lappend leaves [list $driver [pin_location $driver]]
  }
}
foreach {pin original} $::sram_clock_pins {
  # Find the tap from the SRAM pin, as the other tiles do. From the gates' placed spots, all
  # eight took one weak net, whose slew then made the K/V load registers below it 59 ps late.
  set sram ""
  foreach iterm [[[[$pin getInst] findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
      set sram $iterm
    }
  }
  lassign [pin_location $sram] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "No leaf of the register tree for [[$pin getInst] getName]."
  }
  set parent ""
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 951 "The leaf driver [[$best getInst] getName] has no input net."
  }

  # Go one level higher still, because the SRAM's 50 ps hold on its write pins otherwise
  # takes some five hold cells for each bit that the load registers launch
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
  }
  $pin connect $parent

  # Move the gate beside the SRAM pin and drive the pin through a buffer there, since the
  # gate's output stage alone gives the pin a slew of some 350 ps at the slow corner
  [$pin getInst] setLocation $x $y
  [$pin getInst] setPlacementStatus PLACED
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [[$sram getInst] getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts "Clock tree: [[$pin getInst] getName] from [$parent getName], above [[$best getInst] getName]"
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_LAYOUT_SDC)
estimate_parasitics -placement

# Order the scan chains by clock leaf before any hold repair, each leaf's flops from the latest
# clock arrival to the earliest. Chains stitched by place cross between leaves at almost every
# hop, and a hop that captures later than it launches asks for a hold buffer.
set ::env(SCAN_LEAF_ORDER) arrival
source $::env(TILE_1GHZ_FLOW_DIR)/scan_order.tcl
source $::env(COMMON_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

repair_timing_helper -setup

# Hold is left to a session of the fast corner alone (hold_corner.tcl), after this stage
detailed_placement

# Give a spare group to any flop that repair and legalization took out of reach
source $::env(COMPACT_FLOW_DIR)/spare_reach.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
