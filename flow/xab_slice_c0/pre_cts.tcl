# C0 slice clock tree preparation

# Estimate clock wires on M5, which has a third of the resistance the platform assumes
set_wire_rc -clock -layer M5

# Take the bank clock gates off the clock net
# The tree builder would treat each gate as a sink of the register tree at the leaf's latency.
# The gates join the tree once it is built, some levels above the leaf, as the banks do in the
# slices without gates.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 160 "Bank [$inst getName] is not clocked through a clock gate."
  }
  set pin [$gate findITerm CLK]
  lappend ::bank_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "Clock tree: [expr {[llength $::bank_clock_pins] / 2}] bank clock gates held apart"
if {[llength $::bank_clock_pins] != 16} {
  utl::error FLW 161 "Expected 8 bank clock gates."
}
