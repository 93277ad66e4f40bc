# Later clock at the port clock gates

# The broadcast column gates take their enables from bc_ready within the cycle. A gate's clock
# pin stands above its own leaves, about 90 ps ahead of the registers that count the port
# budgets, which leaves that input some 230 ps inside the tile. Put a buffer in front of each
# such gate: the gate and its column registers then clock that much later, which the registers
# can spare on their SRAM reads. More than one buffer takes the column registers, which drive
# bc_data, past the sign-off's bound of 5% of the period from the port registers' mean.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(GATE_LATE_BUFFER)]
set gates 0
foreach inst [$block getInsts] {
  if {![regexp $::env(GATE_LATE_CELLS) [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $::env(GATE_LATE_BUFFERS)} {incr stage} {
    set source_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master gate_late_${gates}_$stage]
    set net [odb::dbNet_create $block gate_late_clock_${gates}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr gates
}
if {$gates == 0} {
  utl::error FLW 984 "gate_skew: no clock gate matches $::env(GATE_LATE_CELLS)"
}
puts "Clock tree: $gates port clock gates clocked later through $::env(GATE_LATE_BUFFERS) buffers each"
