# Clock tree preparation

# Take the ideal-mode latency off the slice clock pins, since it would also shift the built tree
foreach cell [get_cells -filter "ref_name == xab_slice" *] {
  unset_clock_latency [get_pins [get_full_name $cell]/clk_core]
}

# Estimate clock wires on M5, which has a third of the resistance the platform assumes
set_wire_rc -clock -layer M5

# Take the K/V SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# egress registers that drive them; they join the register tree once it is built. The slices
# stay on the net, so that the builder balances them by the insertion delay in their views.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held apart"
