# Database to netlist

read_db $::env(LAYOUT_DB)

# Leave out the tap cells, which have no function
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] && $master ni $taps} {
    lappend taps $master
  }
}
write_verilog -remove_cells $taps $::env(LAYOUT_NETLIST)
puts "Wrote $::env(LAYOUT_NETLIST)"
