# Slice abstract views, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read one corner only, so that each view keeps its own clock-to-output
set corner_process [dict get {slow SS fast FF typical TT} $corner]
source [file dirname [info script]]/../common/corner_libs.tcl
read_db $::env(LAYOUT_DB)

# Read the constraints without the port drivers, which would enter every arc of the model
set ::clock_tree_built $::env(VIEW_CLOCKED)
set source [open $::env(SLICE_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set sdc $view_dir/xab_slice_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy
read_sdc $sdc

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name xab_slice_$corner $view_dir/xab_slice_$corner.lib
puts "Wrote $view_dir/xab_slice_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/xab_slice.lef
  puts "Wrote $view_dir/xab_slice.lef"
}
