# Buffers at the slice pins

# Put a buffer at every slice output pin, so that the slice drives a short wire and the top's
# repair sizes the rest. The drain pins sit on the slice's south edge above the SRAMs, where
# repair alone placed its buffers far from the pin and left the slice driving 100 um of wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xab_slice"} continue
  set slice_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] <= [$slice_box yMin]} {
      set y [expr {[$slice_box yMin] / double($dbu) - 0.6}]
    } else {
      set y [expr {[$slice_box yMax] / double($dbu) + 0.6}]
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] \
      -location [list $x $y] -buffer_name slice_out -net_name slice_out]

    # Keep the buffer and its short input net through repair, which would otherwise remove the
    # buffer for setup, or load the slice pin with a larger one for slew
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr count
  }
}
puts "Slice outputs: $count buffers at the pins"

# Give the slice reset pins a branch of their own at the synchronizer
# The slice view asks for rst_core_n within some 190 ps of the clock edge, since the reset spreads
# across the slice, while the same net also reaches every synchronous reset of the top.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set reset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xab_slice"} {
    lappend reset_pins [$inst findITerm rst_core_n]
  }
}
set source [net_driver [[lindex $reset_pins 0] getNet]]
while {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
  set source [net_driver [[[$source getInst] findITerm A] getNet]]
}
if {$source eq ""} {
  utl::error FLW 960 "The slice reset has no driving register."
}
set db [ord::get_db]
set branch_net [odb::dbNet_create $block slice_reset]
set branch [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] slice_reset_buffer]
[$branch findITerm A] connect [$source getNet]
[$branch findITerm Y] connect $branch_net
foreach pin $reset_pins {
  $pin disconnect
  $pin connect $branch_net
}
lassign [[$source getInst] getLocation] x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED
global_connect
puts "Slice resets: a branch from [[$source getInst] getName]"
