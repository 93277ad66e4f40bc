# Scan chain order as the database holds it

# The reorder takes each chain's head from the first flop that the chain file names. A tree
# stage run again on an older placement would meet a file that the last reorder rewrote, whose
# first flop no longer takes the scan input. Write the file from the database's own wiring first.
set block [ord::get_db_block]
set chain_file $::env(REPORTS_DIR)/scan_chains.txt

# Read the chain names from the file
set chain_names {}
set lengths [dict create]
set source [open $chain_file]
gets $source
while {[gets $source line] >= 0} {
  set chain [lindex [split $line \t] 0]
  if {$chain ni $chain_names} {
    lappend chain_names $chain
  }
  dict incr lengths $chain
}
close $source

# Walk each chain back from its output buffer to the flop that takes the scan input
set lines [list "chain\tposition\tinstance\tinversions"]
foreach chain $chain_names {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    utl::error FLW 63 "Scan chain $chain has no output buffer scan_out_buffer_$chain."
  }
  set net [[$buffer findITerm A] getNet]
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      if {$cell in $flops} {
        break
      }
      set flops [linsert $flops 0 $cell]
      set net [[$cell findITerm SI] getNet]
    } else {
      # Step back through a buffer between two flops
      set inputs [lmap iterm [$cell getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [lindex $inputs 0]
    }
    if {$net eq "NULL"} {
      utl::error FLW 64 "Scan chain $chain breaks at [$cell getName]."
    }
  }
  if {[llength $flops] != [dict get $lengths $chain]} {
    utl::error FLW 65 "Scan chain $chain holds [llength $flops] flops in the database and [dict get $lengths $chain] in $chain_file."
  }
  set position 0
  foreach flop $flops {
    lappend lines "$chain\t$position\t[$flop getName]\t[expr {$position % 2}]"
    incr position
  }
}
set report [open $chain_file w]
puts $report [join $lines \n]
close $report
puts "Scan chains: [llength $chain_names] chains read back from the database"
