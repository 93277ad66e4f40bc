# Hand-off views of one corner

source [file join [file dirname [info script]] libraries.tcl]

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

# Load one corner only, so that the model keeps that corner's clock-to-output
read_corner $corner
read_db $::env(HANDOFF_DB)/6_final.odb

# Extract the routed wires with the kit's rules, which hold one set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${design}_$corner.spef
write_spef $spef
read_spef $spef
puts "handoff: wrote $spef"

# Drop the port drivers from the functional constraints, since the model would count them into every arc
set source [open $::env(HANDOFF_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set model_sdc $work/${design}_${corner}_model.sdc
set copy [open $model_sdc w]
puts $copy [join $kept \n]
close $copy

# Time against the built tree
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty
puts "handoff: wrote $liberty"

# Write the abstract once, with every layer in use blocked over the whole outline
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "handoff: wrote $views/$design.lef"
}
