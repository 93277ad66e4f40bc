# Compact tile clock tree preparation

source $::env(TILE_FLOW_DIR)/pre_cts.tcl

# Ask for the ingress registers' clock ahead of the rest of the tree
# The input ports count their hold from the reference register's early clock, on another
# branch of a tree some 290 ps deep at the fast corner, so a port register clocked at the mean
# takes four or five hold cells an input. The quarter registers move with the pin registers and
# keep over 40 ps of hold at the slice pins. The builder makes the latency into skew and removes it.
set early_pins [get_pins -quiet $::env(PORT_CLOCK_CELLS)/CLK]
if {[llength $early_pins] == 0} {
  utl::error FLW 980 "pre_cts: no clock pins match $::env(PORT_CLOCK_CELLS)"
}
set_clock_latency -$::env(PORT_CLOCK_LEAD) $early_pins
puts "Clock tree: [llength $early_pins] clock pins of $::env(PORT_CLOCK_CELLS) asked [expr {$::env(PORT_CLOCK_LEAD) * 1000}] ps early"
