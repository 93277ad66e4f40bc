# Slice respin B0: pass-over count of the oldest beat

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(ECO_NETS)
source [file dirname [info script]]/spare_eco.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Sit the change beside the decision of the younger window entries
set place [anchor_of [list $eco_net(eligible1) $eco_net(eligible2) $eco_net(eligible3)]]

# Hold the younger entries while X = 3, one gate on each eligible term
# X is 3 only where C1 is set, so the hold takes X0 and C1 alone.
foreach entry {1 2 3} {
  move_loads $eco_net(eligible$entry) eligible${entry}_held
}
build_gates {
  oldest_inv   INV   {A oldest_n Y oldest}
  count1_inv   INV   {A count1_n Y count1}
  carry_n      OR2   {A count0_n B pass_n Y carry_n}
  count0_hold  OAI21 {A1 count1 A2 carry_n B oldest_n Y count0_hold}
  count0_d     AOI21 {A1 count0_n A2 pass_n B count0_hold Y count0_next}
  younger_free NAND2 {A count0_next B count1 Y younger_free}
  hold1        AND2  {A eligible1 B younger_free Y eligible1_held}
  hold2        AND2  {A eligible2 B younger_free Y eligible2_held}
  hold3        AND2  {A eligible3 B younger_free Y eligible3_held}
  count1_d     AOI21 {A1 count1_n A2 carry_n B oldest Y count1_next}
} $place

# Note the oldest beat's issue, set in reset, and a pass-over
# Every issue includes the oldest beat's, so an XOR with it leaves the issues of the others.
# Where synthesis kept only the complement of any issue, a NOR with the oldest's issue gives the same.
build_gates {
  reset        INV   {A reset_n Y reset}
  oldest_d     OR2   {A reset B eligible0 Y oldest_next}
} $place
if {[info exists ::eco_net(eligible_any)]} {
  build_gates {
    pass_d     XOR2  {A eligible_any B eligible0 Y pass_next}
  } $place
} else {
  build_gates {
    pass_d     NOR2  {A eligible_none B eligible0 Y pass_next}
  } $place
}

set flop_table {
  pass   pass_next   pass_n
  oldest oldest_next oldest_n
  count0 count0_next count0_n
  count1 count1_next count1_n
}

# Take the flops in the order of ECO_FLOP_ORDER where it is set, nearest group first
# A layout whose nearest group holds only two flops gives them to the flops that start the
# longest chain (pass and count0 into the carry gate), so that chain keeps a short first wire.
if {[info exists ::env(ECO_FLOP_ORDER)]} {
  set ordered {}
  foreach role $::env(ECO_FLOP_ORDER) {
    set index [lsearch -exact $flop_table $role]
    if {$index < 0 || $index % 3 != 0} {
      utl::error ECO 12 "ECO_FLOP_ORDER names $role, which is not a flop of change 1."
    }
    lappend ordered {*}[lrange $flop_table $index [expr {$index + 2}]]
  }
  if {[llength $ordered] != [llength $flop_table] ||
      [llength [lsort -unique $::env(ECO_FLOP_ORDER)]] != [llength $::env(ECO_FLOP_ORDER)]} {
    utl::error ECO 13 "ECO_FLOP_ORDER must name each flop of change 1 once."
  }
  set flop_table $ordered
}
set flops [build_flops $flop_table $place]

# Clock the flops from the core tree and stitch them into the core chains
foreach flop $flops {
  join_clock $flop clk_core
  join_chain $flop clk_core
}
write_chains $::env(REPORTS_DIR)/scan_chains.txt
write_records $::env(OBJECTS_DIR)/b0_roles.json $::env(OBJECTS_DIR)/b0_touched_nets.txt

# Check the patched logic before routing it
write_verilog -remove_cells [find_physical_only_masters] $::env(OBJECTS_DIR)/b0_patched.v
if {[catch {exec $::env(ECO_PYTHON) [file dirname [info script]]/b0_nets.py check xab_slice \
      $::env(OBJECTS_DIR)/b0_patched.v --roles $::env(OBJECTS_DIR)/b0_roles.json} result]} {
  puts $result
  utl::error ECO 10 "The patched netlist fails the logic check of change 1."
}
puts $result

route_touched $::env(REPORTS_DIR)/b0_route_drc.rpt
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
