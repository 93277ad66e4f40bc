# Timing repair after placement, 1 GHz grade

# Swap every clock gate for its SLVT twin before repair. The broadcast and drain gates take their
# enables from bc_ready and drn_tready, and the gate's clock pin stands above its leaf, so at
# 1.000 ns these ports keep some 240 ps inside the tile, of which the RVT gate's setup takes 66
# ps. Repair leaves the gates alone, since the platform bars ICG cells.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t_)[RL]$} $master -> stem]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to SLVT"

source $::env(TILE_FLOW_DIR)/post_place.tcl
