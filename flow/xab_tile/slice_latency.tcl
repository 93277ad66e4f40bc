# Slice clock pins in ideal mode

# The slice views time their ports from the clock pin, through the slice's own tree. The top's
# tree clocks the pins early by that insertion delay, so until it is built, take the delay off
# at the pins. The clock tree step removes this latency again.
set view [open $::env(SLICE_VIEWS)/xab_slice_slow.lib]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  if {[regexp "timing_type : ${kind}_clock_tree_path;\[^(\]*\\(\[^)\]*\\) *\{\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
    lappend insertion $value
  }
}
if {[llength $insertion] == 2} {
  set slice_latency [expr {-([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
  set pins {}
  foreach cell [get_cells -filter "ref_name == xab_slice" *] {
    lappend pins [get_pins [get_full_name $cell]/clk_core]
  }
  set_clock_latency $slice_latency $pins
  puts [format "Slice clock pins: %.0f ps in ideal mode" $slice_latency]
} else {
  puts "Slice clock pins: the view gives no insertion delay, so the pins stay at zero"
}
