# C0 tile clock tree preparation

# Take the ideal-mode latency off the slice clock pins, since it would also shift the built tree
foreach cell [get_cells -filter "ref_name == xab_slice" *] {
  unset_clock_latency [get_pins [get_full_name $cell]/clk_core]
}

# Estimate clock wires on M5, which has a third of the resistance the platform assumes
set_wire_rc -clock -layer M5

# Take the K/V SRAM clock gates off the clock net
# The tree builder would take each gate as a sink of the register tree at the leaf's latency.
# The gates join the tree once it is built, where the other tiles' SRAM clock buffers do.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 990 "SRAM [$inst getName] is not clocked through a clock gate."
  }
  set pin [$gate findITerm CLK]
  lappend ::sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock gates held apart"
if {[llength $::sram_clock_pins] != 16} {
  utl::error FLW 991 "Expected 8 SRAM clock gates."
}

# Take the ingress registers' clock pins off the clock net as well
# The tree builder leaves out a latency asked at the pins, so the ingress registers get a tree of
# their own once the main tree stands, hung where it arrives early by the amount wanted.
set block [ord::get_db_block]
set ::ingress_clock_pins {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match $::env(PORT_CLOCK_CELLS) [[$iterm getInst] getName]]} {
    lappend ::ingress_clock_pins $iterm
  }
}
if {[llength $::ingress_clock_pins] == 0} {
  utl::error FLW 981 "pre_cts: no clock pins of $::env(PORT_CLOCK_CELLS) on clk_core"
}
foreach iterm $::ingress_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::ingress_clock_pins] clock pins of $::env(PORT_CLOCK_CELLS) held apart"
