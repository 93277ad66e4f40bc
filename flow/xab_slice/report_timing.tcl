# Slice timing before routing

set corner_process $::env(TIMING_CORNER)
source [file dirname [info script]]/../common/corner_libs.tcl
read_db $::env(LAYOUT_DB)

# Time the built tree once there is one
set ::clock_tree_built $::env(TIMING_CLOCKED)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the whole block
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the scheduler apart, against the slack that the respin reserves for it
set scheduler {}
foreach register [all_registers -cells] {
  if {[string match $::env(SCHEDULER_CELLS) [get_full_name $register]]} {
    lappend scheduler $register
  }
}
puts "Scheduler registers: [llength $scheduler]"
if {[llength $scheduler] > 0} {
  puts "Decision paths, into the scheduler's registers:"
  report_checks -path_delay max -to $scheduler -group_path_count 5 -format end
  report_checks -path_delay max -to $scheduler -digits 1
  puts "Paths out of the scheduler's registers:"
  report_checks -path_delay max -from $scheduler -group_path_count 5 -format end
  report_checks -path_delay max -from $scheduler -digits 1
}
