# Handshake output ECO on the routed tile

# Flat timing takes its output budgets from an earlier reference than the tile alone, so a
# hold buffer in front of a handshake output that the output's hold does not need can fail flat
# setup (ing_ready, -20 ps, when the hold sessions chose their reference on unestimated wires).
# Take out such buffers, keep them where the output would fall within 10 ps of the hold margin,
# and route the joined nets again. On a layout with none to take, the routing is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set ports {ing_ready kvl_tready bc_valid drn_tvalid}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Read the routed wires for the hold figures
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc hold_slack {port} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_ports $port]] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Find each port's chain of hold buffers, nearest the port buffer first
set removed {}
foreach port $ports {
  set port_buffer [driver_inst [[$block findBTerm $port] getNet]]
  set net [[$port_buffer findITerm A] getNet]
  set chain {}
  set delay 0.0
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![string match hold* [$inst getName]]} {
      break
    }
    set name [$inst getName]
    set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    lappend chain $name
    set delay [expr {$delay + $rise}]
    set net [[$inst findITerm A] getNet]
  }
  set slack [hold_slack $port]
  set left [expr {$slack - $delay}]
  puts [format "ECO: %s hold slack %.1f ps at FF, %d hold buffers of %.1f ps, %.1f ps without them" \
    $port $slack [llength $chain] $delay $left]
  if {[llength $chain] && $left >= $margin + 10} {
    lappend removed {*}$chain
  }
}

# Remove the buffers, fill their sites, and route the joined nets again
if {[llength $removed]} {
  set nets {}
  foreach name $removed {
    lappend nets [[[[$block findInst $name] findITerm Y] getNet] getName]
  }
  remove_buffers {*}$removed
  puts "ECO: removed [llength $removed] hold buffers: $removed"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set net [[[$iterm getInst] findITerm A] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
global_connect

# Report the ports' hold after the change
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach port $ports {
  puts [format "ECO: %s hold slack %.1f ps at FF after the change" $port [hold_slack $port]]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
