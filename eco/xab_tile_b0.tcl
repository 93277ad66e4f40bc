# Top respin B0: sticky padding-drop status bit

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(ECO_NETS)
source [file dirname [info script]]/spare_eco.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Sit the change beside the register file, with the crossings at the west end
set place [anchor_of [concat $eco_net(status_write) $eco_net(read_load) $eco_net(offset_status) \
  $eco_net(status10_d)]]

# Read far A0 signals through spare buffers where ECO_FAR_SIGNAL_UM is set
# In the grade's top the nearest scan_mode_n copy stands 50 um away, and its wire took the
# net's slew over the limit.
if {[info exists ::env(ECO_FAR_SIGNAL_UM)]} {
  foreach signal {take_n send0 send1 send2 send3 scan_mode_n fabric_stage_n rst_fabric status_write read_load
      offset_status} {
    buffer_far_signal $signal $place $::env(ECO_FAR_SIGNAL_UM)
  }
}

# Detect a drop and hand it to the fabric through a toggle that waits for its acknowledge
# The fabric reset's core copy has no net of its own in A0: it is the synchronizer's stage or
# scan_mode, which holds the synchronized resets inactive.
build_gates {
  fabric_up      NAND2 {A fabric_stage_n B scan_mode_n Y pad_fabric_up}
  fabric_down    NAND2 {A pad_fabric_up B pad_fabric_up Y pad_fabric_down}
  sent01         AND2  {A send0 B send1 Y pad_sent01}
  sent23         AND2  {A send2 B send3 Y pad_sent23}
  drop           AOI21 {A1 pad_sent01 A2 pad_sent23 B take_n Y pad_drop}
  differ         XOR2  {A pad_back2_n B pad_toggle_n Y pad_differ}
  flip_n         OR2   {A pad_pending_n B pad_differ Y pad_flip_n}
  toggle_flip    XOR2  {A pad_toggle_n B pad_flip_n Y pad_toggle_flip}
  toggle_d       AND2  {A pad_fabric_up B pad_toggle_flip Y pad_toggle_next}
  pending_inv    INV   {A pad_pending_n Y pad_pending}
  pending_none   AOI21 {A1 pad_pending A2 pad_differ B pad_drop Y pad_pending_none}
  pending_d      NOR2  {A pad_fabric_down B pad_pending_none Y pad_pending_next}
  back1_d        NOR2  {A pad_fabric_down B pad_sync2_n Y pad_back1_next}
  back2_d        NOR2  {A pad_fabric_down B pad_back1_n Y pad_back2_next}
} $place

# Bring the toggle into the fabric, set the sticky bit on each edge and clear it by writing 1
# An OAI21 with its B input high serves as a NOR2, so that the change fits four groups. The
# data bit that A0 left unread reaches the clear through a spare buffer, as every input port
# meets a buffer first.
move_loads $eco_net(status10_d) pad_status10_next
build_gates {
  one            INV   {Y pad_one}
  sync1_d        NOR2  {A rst_fabric B pad_toggle_n Y pad_sync1_next}
  sync2_d        OAI21 {A1 rst_fabric A2 pad_sync1_n B pad_one Y pad_sync2_next}
  seen_d         OAI21 {A1 rst_fabric A2 pad_sync2_n B pad_one Y pad_seen_next}
  event          XOR2  {A pad_sync2_n B pad_seen_n Y pad_event}
  hwdata10_buf   BUF   {A hwdata10 Y pad_hwdata10}
  clear_n        NAND2 {A status_write B pad_hwdata10 Y pad_clear_n}
  sticky_inv     INV   {A pad_sticky_n Y pad_sticky}
  sticky_none    AOI21 {A1 pad_sticky A2 pad_clear_n B pad_event Y pad_sticky_none}
  sticky_d       OAI21 {A1 rst_fabric A2 pad_sticky_none B pad_one Y pad_sticky_next}
  status_read    AND2  {A read_load B offset_status Y pad_status_read}
  status10_n     AOI21 {A1 pad_status_read A2 pad_sticky_next B status10_d Y pad_status10_n}
  status10_d     INV   {A pad_status10_n Y pad_status10_next}
} $place

set core_flops [build_flops {
  pending  pad_pending_next pad_pending_n
  toggle   pad_toggle_next  pad_toggle_n
  back1    pad_back1_next   pad_back1_n
  back2    pad_back2_next   pad_back2_n
} $place]
set fabric_flops [build_flops {
  sync1    pad_sync1_next   pad_sync1_n
  sync2    pad_sync2_next   pad_sync2_n
  seen     pad_seen_next    pad_seen_n
  sticky   pad_sticky_next  pad_sticky_n
} $place]

# Clock each side from its own tree and stitch it into a chain of its domain
foreach flop $core_flops {
  join_clock $flop clk_core
  join_chain $flop clk_core
}
foreach flop $fabric_flops {
  join_clock $flop clk_fabric
  join_chain $flop clk_fabric
}
write_chains $::env(REPORTS_DIR)/scan_chains.txt
write_records $::env(OBJECTS_DIR)/b0_roles.json $::env(OBJECTS_DIR)/b0_touched_nets.txt

# Check the patched logic before routing it
write_verilog -remove_cells [find_physical_only_masters] $::env(OBJECTS_DIR)/b0_patched.v
if {[catch {exec $::env(ECO_PYTHON) [file dirname [info script]]/b0_nets.py check xab_tile \
      $::env(OBJECTS_DIR)/b0_patched.v --roles $::env(OBJECTS_DIR)/b0_roles.json \
      --nets $::env(ECO_NETS)} result]} {
  puts $result
  utl::error ECO 11 "The patched netlist fails the logic check of change 2."
}
puts $result

route_touched $::env(REPORTS_DIR)/b0_route_drc.rpt
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
