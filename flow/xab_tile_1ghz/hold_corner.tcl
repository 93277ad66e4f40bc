# Hold repair with the port references read on estimated wires

# The port budgets take the register nearest the mean clock arrival as their reference when the
# constraints are read. Read before any wire delay, the choice fell on a spare flop that arrives
# 70 ps after the mean at FF, so the outputs were padded and the inputs left short. Both corners
# are loaded, so that hold repair keeps the slow corner's setup, and the constraints are read
# again once the wires are estimated.
set platform $::env(FLOW_HOME)/platforms/asap7
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners slow fast
foreach {corner process view} {slow SS slow fast FF fast} {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $::env(SLICE_VIEWS)/xab_slice_$view.lib
}
read_db $::env(HOLD_IN_DB)

# Time the built tree, then choose the references again on estimated wires
set ::clock_tree_built 1
read_sdc $::env(TILE_LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(TILE_LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair on the placement estimate after the tree, or with the router's own repair on extracted
# wires after routing
if {$::env(HOLD_STAGE) eq "tree"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_worst_slack -min
  source $::env(HOLD_TREE_TCL)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
} else {
  source $::env(HOLD_ROUTED_TCL)
}
report_worst_slack -min
write_db $::env(HOLD_OUT_DB)
puts "Hold: $::env(HOLD_STAGE) repaired into $::env(HOLD_OUT_DB)"
