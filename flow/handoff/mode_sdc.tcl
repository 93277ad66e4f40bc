# Hand-off constraints of one mode

source [file join [file dirname [info script]] libraries.tcl]

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set corners {slow typical fast}

# Load every corner with its parasitics, so that the port budgets' reference register suits them all
read_all_corners $corners
read_db $::env(HANDOFF_DB)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Resolve the port budgets of the sign-off procedures against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set written $work/${design}_${mode}_written.sdc
write_sdc $written

# Let the port drivers name no library, because the slow corner's would be missing in a session
# of another corner
set source [open $written]
set text [read $source]
close $source
regsub -all -- {-library \S+ } $text {} text
set sdc $views/${design}_$mode.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
puts "handoff: wrote $sdc"

# Keep the worst slack of each corner for the check of the written file
set slacks [open $work/${design}_$mode.slack w]
foreach corner $corners {
  foreach side {max min} {
    set slack [sta::worst_slack -$side -corner $corner]
    puts $slacks [format "%s %s %.2f" $corner $side $slack]
    puts [format "handoff: %s %s worst %s slack %.2f ps" $mode $corner $side $slack]
  }
}
close $slacks
