# Clock tree preparation

# Estimate clock wires on M5, which has a third of the resistance the platform assumes
set_wire_rc -clock -layer M5

# Take the bank clock pins off the clock net
# The tree builder would give the banks a macro tree of their own, clocked apart from the
# registers that drive them; they join the register tree once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "Clock tree: [expr {[llength $::bank_clock_pins] / 2}] bank clock pins held apart"
