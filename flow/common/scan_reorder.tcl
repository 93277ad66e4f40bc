# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_file $::env(REPORTS_DIR)/scan_chains.txt

# Read the chains as stitched after the first global placement
set chains [dict create]
set source [open $chain_file]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $source
if {[dict size $chains] == 0} {
  utl::error FLW 61 "No scan chains in $chain_file."
}

set not_last ""
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

# Order each chain by clock leaf, so that neighbours in a chain share one leaf
# Flops of one leaf follow each other in their placed order, and the leaves follow the
# place of their first flop. A chain then crosses between leaves, where skew asks for
# hold buffers, once a leaf rather than at almost every flop.
set lines [list "chain\tposition\tinstance\tinversions"]
dict for {chain names} $chains {
  set flops [lmap name $names {$block findInst $name}]
  if {"NULL" in $flops} {
    utl::error FLW 60 "Scan chain $chain names a flop that is gone."
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set buffer [$block findInst "scan_out_buffer_$chain"]

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect

  set ordered [concat {*}[dict values $leaves]]

  # Optionally take the flops of each leaf from the latest clock arrival to the earliest, so
  # that every hop inside a leaf launches no earlier than it captures
  if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) eq "arrival"} {
    set ordered {}
    dict for {leaf members} $leaves {
      set timed {}
      foreach flop $members {
        set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
        lappend timed [list [get_property $pin arrival_min_rise] $flop]
      }
      lappend ordered {*}[lmap entry [lsort -real -decreasing -index 0 $timed] {lindex $entry 1}]
    }
  }

  # Keep synchronizer first stages off the chain end, as the stitching does
  if {$not_last ne ""} {
    set end [expr {[llength $ordered] - 1}]
    while {$end >= 0 && [string match $not_last [[lindex $ordered $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 62 "Scan chain $chain holds only flops that match $not_last."
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
  }

  set previous $head
  set position 0
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    lappend lines "$chain\t$position\t[$flop getName]\t[expr {$position % 2}]"
    set previous [[$flop findITerm QN] getNet]
    incr position
  }
  [$buffer findITerm A] connect $previous
  $buffer setDoNotTouch 1
  puts "Scan chain $chain: $position flops on [dict size $leaves] clock leaves"
}
set report [open $chain_file w]
puts $report [join $lines \n]
close $report
