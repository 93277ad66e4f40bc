# Clock tree preparation, 1 GHz grade

source $::env(TILE_FLOW_DIR)/pre_cts.tcl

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
