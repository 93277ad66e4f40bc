# Early clock of the ingress registers

# The input ports count their hold from the reference register's early clock, on another branch
# of a tree some 300 ps deep at the fast corner, so a port register clocked at the mean needs
# some 40 ps of hold cells. Build the ingress registers a tree of their own below one root
# buffer, then feed the root from the net of the main tree at which the ingress registers arrive
# PORT_CLOCK_EARLY ps (slow corner) before the other registers' mean. The sign-off holds port
# registers within 50 ps (5% of the period) of their mean.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_arrival {iterm} {
  set pin [get_pins [string map {\[ \\\[ \] \\\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Mean of the other registers, macros and clock gates aside
proc other_mean {} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
    if {[string match $::env(PORT_CLOCK_CELLS) [get_full_name [get_cells -of_objects $pin]]]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
      lappend times $time
    }
  }
  return [list [mean $times] [llength $times]]
}

# Put the root at the middle of the ingress registers and give it all their clock pins
set sum_x 0
set sum_y 0
foreach iterm $::ingress_clock_pins {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $::ingress_clock_pins]
set root [odb::dbInst_create $block [$db findMaster $::env(PORT_CLOCK_ROOT_CELL)] ingress_clock_root]
set ingress_net [odb::dbNet_create $block ingress_clock]
$ingress_net setSigType CLOCK
[$root findITerm Y] connect $ingress_net
foreach iterm $::ingress_clock_pins {
  $iterm connect $ingress_net
}
set root_x [expr {$sum_x / $count}]
set root_y [expr {$sum_y / $count}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# Build the ingress tree from the clock port to learn its own latency
[$root findITerm A] connect $core_net
clock_tree_synthesis -clk_nets [get_nets ingress_clock] -buf_list $::env(CTS_BUF_LIST)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_input [get_pins ingress_clock_root/A]
set ingress_times {}
foreach iterm $::ingress_clock_pins {
  lappend ingress_times [late_arrival $iterm]
}
set own_latency [expr {[mean $ingress_times] - [get_property $root_input arrival_max_rise]}]

# Aim the ingress registers at the early amount before the mean of all registers, which they
# are part of

# Pick the net of the main tree that arrives nearest the aim, the nearer net on a tie, and pick
# again once the tree hangs there, since its latency depends on the net that feeds it.
# Measure the others with the root fed from a net of the tree, since the long wire to the root
# slows the whole tree while it hangs on the clock port.
for {set pass 0} {$pass < 3} {incr pass} {
  if {$pass > 0} {
    lassign [other_mean] others other_count
    set share [expr {double($other_count) / ($other_count + $count)}]
    set ingress_target [expr {$others - $::env(PORT_CLOCK_EARLY) / $share}]
  } else {
    set ingress_target [expr {[get_property $root_input arrival_max_rise] + $own_latency}]
  }
  set target [expr {$ingress_target - $own_latency}]
  set best ""
  set best_cost 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $ingress_net} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf*_clk_core [[$driver getInst] getName]]} continue
    set time [late_arrival $driver]
    if {$time eq "" || $time eq "INF"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    set cost [expr {abs($time - $target) + 0.05 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_time $time
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "ingress_clock: no net of the clk_core tree to feed the ingress tree from"
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $best
  estimate_parasitics -placement
  set ingress_times {}
  foreach iterm $::ingress_clock_pins {
    lappend ingress_times [late_arrival $iterm]
  }
  set own_latency [expr {[mean $ingress_times] - $best_time}]
}
puts [format "Clock tree: %d ingress pins under %s, own latency %.1f ps, fed from %s at %.1f ps for %.1f ps" \
  $count [$root getName] $own_latency [$best getName] $best_time $target]
puts [format "Clock tree: ingress registers at %.1f ps, the others at %.1f ps, aim %.1f ps (slow corner)" \
  [mean $ingress_times] [lindex [other_mean] 0] $ingress_target]
