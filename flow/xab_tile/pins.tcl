# Tile pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Find the slice columns, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xab_slice" && [regexp {u_slice(\d)} [$inst getName] -> column]} {
    set box [$inst getBBox]
    dict set columns $column [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set channel [expr {[lindex [dict get $columns 1] 0] - [lindex [dict get $columns 0] 1]}]

proc bus_bits {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Put each ingress quarter above its slice and each 128-bit slice of the south buses under its column
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $columns $column] left right
  set north [format "top:%.3f-%.3f" $left $right]
  set south [format "bottom:%.3f-%.3f" [expr {max(0, $left - $channel / 2)}] \
    [expr {min($die_right, $right + $channel / 2)}]]
  set_io_pin_constraint -pin_names [bus_bits ing_data [expr {256 * $column}] 256] -region $north
  set_io_pin_constraint -pin_names [concat [bus_bits kvl_tdata [expr {128 * $column}] 128] \
    [bus_bits bc_data [expr {128 * $column}] 128] [bus_bits drn_tdata [expr {128 * $column}] 128]] -region $south
}

# Put the handshakes and beat fields in the middle channel, nearest to all four columns
set middle_left [expr {[lindex [dict get $columns 1] 1] - 6}]
set middle_right [expr {[lindex [dict get $columns 2] 0] + 6}]
set_io_pin_constraint -pin_names [concat ing_valid ing_ready ing_kind ing_last \
  [bus_bits ing_row_block 0 4] [bus_bits ing_group 0 4]] \
  -region [format "top:%.3f-%.3f" $middle_left $middle_right]
set_io_pin_constraint -pin_names {kvl_tvalid kvl_tready bc_valid bc_ready bc_kind bc_last drn_tvalid drn_tready drn_tlast} \
  -region [format "bottom:%.3f-%.3f" $middle_left $middle_right]

# Put AHB-Lite, clocks, resets and scan on the west edge beside the register file and control
set west [format "left:%.3f-%.3f" [expr {$die_top - 120}] $die_top]
set west_pins [concat clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_mode \
  [bus_bits scan_in 0 24] [bus_bits scan_out 0 24] \
  ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
  [bus_bits ahb_haddr 0 8] [bus_bits ahb_htrans 0 2] [bus_bits ahb_hsize 0 3] \
  [bus_bits ahb_hwdata 0 32] [bus_bits ahb_hrdata 0 32]]
set_io_pin_constraint -pin_names $west_pins -region $west
