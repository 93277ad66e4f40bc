# Spare cell edits of a metal-only respin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::touched_nets [dict create]
set ::used_spares {}
set ::roles [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 1 "The design has no net $name."
  }
  return $net
}

# Centre of the drivers of some nets, where a change is to sit
proc anchor_of {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set driver [driver_of [find_net $name]]
    if {$driver eq ""} {
      utl::error ECO 2 "Net $name has no driving cell."
    }
    lassign [centre [$driver getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# A spare is free while each input sits on a tie cell's net and nothing reads its output
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Spare groups by the number that the spare script gives them, with their centres
proc spare_groups {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      dict lappend cells $group $inst
    }
  }
  set groups {}
  dict for {group insts} $cells {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend groups [list $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  return $groups
}

# Groups within a reach of each flop, spare flops included, measured from the centre of the
# group's box as the spare check measures it
proc reach_table {reach} {
  set ::spent_groups {}
  set ::reach_verdicts [dict create]
  set boxes [dict create]
  set flops {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] left bottom right top
        dict set boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      lappend flops $inst
    }
  }
  set ::reach_cover [dict create]
  foreach flop $flops {
    set place [centre $flop]
    set near {}
    dict for {group box} $boxes {
      lassign $box left bottom right top
      if {[distance $place [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]] <= $reach} {
        lappend near $group
      }
    }
    set own ""
    regexp {^spare_([0-9]+)_} [$flop getName] -> own
    dict set ::reach_cover [$flop getName] [list $own $near]
  }
  puts "ECO: [llength $flops] flops and [dict size $boxes] spare groups in the reach table"
}

# Whether a change may spend one more group: every flop outside the intact groups, those of the
# spent groups included, keeps an intact group within the reach
proc group_may_go {group} {
  set spent [concat $::spent_groups [list $group]]
  set key [lsort -integer $spent]
  if {[dict exists $::reach_verdicts $key]} {
    return [dict get $::reach_verdicts $key]
  }
  set verdict 1
  dict for {flop cover} $::reach_cover {
    lassign $cover own near
    if {$own ne "" && $own ni $spent} {
      continue
    }
    set kept 0
    foreach candidate $near {
      if {$candidate ni $spent} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      set verdict 0
      break
    }
  }
  dict set ::reach_verdicts $key $verdict
  return $verdict
}

# Take a free spare of a cell type from the group nearest to a place that still has one, so that
# a change fills the groups beside its logic before it reaches farther ones. Where ECO_SPARE_REACH
# is set, a group that the change has not yet touched is taken only if every flop keeps a group
# with two free flops within that many um, since its flops may serve the change too.
proc take_spare {type place} {
  if {![info exists ::groups]} {
    set ::groups [spare_groups]
    if {[info exists ::env(ECO_SPARE_REACH)]} {
      reach_table [expr {round($::env(ECO_SPARE_REACH) * $::dbu)}]
    }
  }
  set best ""
  foreach group $::groups {
    lassign $group number x y insts
    set gap [distance [list $x $y] $place]
    if {$best ne "" && $gap >= $best_distance} {
      continue
    }
    foreach inst $insts {
      if {[$inst getName] ni $::used_spares && [string match ${type}x* [[$inst getMaster] getName]] &&
          [spare_free $inst]} {
        if {[info exists ::spent_groups] && $number ni $::spent_groups && ![group_may_go $number]} {
          break
        }
        set best $inst
        set best_group $number
        set best_distance $gap
        break
      }
    }
  }
  if {$best eq "" && [info exists ::spent_groups]} {
    utl::error ECO 14 "No free spare $type is left in a group that the change may spend."
  }
  if {$best eq ""} {
    utl::error ECO 3 "No free spare $type is left."
  }
  if {[info exists ::spent_groups] && $best_group ni $::spent_groups} {
    lappend ::spent_groups $best_group
    puts "ECO: group $best_group spent, every flop keeps an intact group within $::env(ECO_SPARE_REACH) um"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  return $best
}

# Unhook a pin from its tie or net and put it on another net
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 4 "[$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Of several nets that carry one signal, the one with a pin nearest to a place
proc nearest_net {names place} {
  if {[llength $names] == 1} {
    return [find_net [lindex $names 0]]
  }
  set best ""
  set best_distance 0
  foreach name $names {
    set net [find_net $name]
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach pin_place $places {
      set gap [distance $pin_place $place]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 7 "None of the nets [join $names {, }] has a pin."
  }
  return $best
}

# Drive a change from a spare buffer beside the nearest copy of an A0 signal, where that copy
# stands farther from the change than a limit: signal, place, limit in um. The long wire then
# loads the buffer, not the copy's driver, which A0 sized for its own loads.
proc buffer_far_signal {name place limit} {
  set net [nearest_net $::eco_net($name) $place]
  set best ""
  foreach iterm [$net getITerms] {
    set pin_place [centre [$iterm getInst]]
    set gap [distance $pin_place $place]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set near $pin_place
    }
  }
  set gap_um [expr {double($best) / $::dbu}]
  if {$gap_um <= $limit} {
    puts [format "ECO: %s on %s, %.1f um from the change, read directly" $name [$net getName] $gap_um]
    return
  }
  set buffer [take_spare BUF $near]
  dict set ::roles ${name}_buffer [$buffer getName]
  set far [odb::dbNet_create $::block "b0_${name}_far"]
  hook $buffer A $net
  hook $buffer Y $far
  $buffer setDoNotTouch 1
  set ::eco_net($name) [list [$far getName]]
  lassign [centre $buffer] x y
  puts [format "ECO: %s on %s, %.1f um from the change, through %s at (%.2f, %.2f) um" $name \
    [$net getName] $gap_um [$buffer getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# A signal of a change: a net found in A0 (the nearest copy), else a new net of the respin
proc signal_net {name place} {
  if {[info exists ::eco_net($name)]} {
    return [nearest_net $::eco_net($name) $place]
  }
  set net [$::block findNet "b0_$name"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "b0_$name"]
    touch $net
  }
  return $net
}

# Move every reader of a net to a new net, which a spare gate will drive
proc move_loads {name new_name} {
  set net [find_net $name]
  set target [odb::dbNet_create $::block "b0_$new_name"]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  touch $net
  touch $target
  puts "ECO: $moved readers of $name moved to b0_$new_name"
}

# Wire the gates of a change: role, cell type, then pin and signal pairs
proc build_gates {gates place} {
  foreach {role type pins} $gates {
    set inst [take_spare $type $place]
    dict set ::roles $role [$inst getName]
    foreach {pin signal} $pins {
      hook $inst $pin [signal_net $signal $place]
    }
    $inst setDoNotTouch 1
    lassign [centre $inst] x y
    puts [format "ECO: %-16s %-24s %-12s at (%.2f, %.2f) um" $role [$inst getName] $type \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
}

# Take the state flops of a change: role, D signal, QN signal
proc build_flops {flops place} {
  set taken {}
  foreach {role data output} $flops {
    set inst [take_spare SDFH $place]
    dict set ::roles $role [$inst getName]
    hook $inst D [signal_net $data $place]
    hook $inst QN [signal_net $output $place]
    lappend taken $inst
    lassign [centre $inst] x y
    puts [format "ECO: %-16s %-24s flop         at (%.2f, %.2f) um" $role [$inst getName] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  return $taken
}

# Clock port that a clock pin follows back to, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [list "" $gated]
    }
    set iterm $next
  }
  return [list "" $gated]
}

# Leaf nets of a clock's free-running tree: driven by a buffer, read by flop clock pins
proc clock_leaves {clock} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lassign [clock_source [[$driver getInst] findITerm A]] source gated
    if {$source eq $clock && !$gated} {
      lappend leaves [list $net [centre [$driver getInst]]]
    }
  }
  return $leaves
}

# Put a flop on its domain's nearest free-running leaf, unless it sits on one already
proc join_clock {flop clock} {
  set pin [$flop findITerm CLK]
  lassign [clock_source $pin] source gated
  set net [$pin getNet]
  if {$source eq $clock && !$gated && $net ne "NULL" && [driver_of $net] ne ""} {
    puts "ECO: [$flop getName] stays on clock leaf [$net getName] of $clock"
    return
  }
  if {![info exists ::leaves($clock)]} {
    set ::leaves($clock) [clock_leaves $clock]
    if {[llength $::leaves($clock)] == 0} {
      utl::error ECO 5 "No free-running leaf of $clock."
    }
  }
  set place [centre $flop]
  set best ""
  foreach leaf $::leaves($clock) {
    lassign $leaf leaf_net leaf_place
    set gap [distance $leaf_place $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf_net
      set best_distance $gap
    }
  }
  hook $flop CLK $best
  puts [format "ECO: [$flop getName] joins clock leaf [$best getName] of $clock, driver %.1f um away" \
    [expr {double($best_distance) / $::dbu}]]
}

# Scan chains as stitched: from each scan input, through buffers and inverters, from SI to QN to the next SI
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

proc trace_chains {} {
  set chains [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set members {}
    set next [next_scan_flop [$bterm getNet]]
    while {$next ne ""} {
      lappend members $next
      set next [next_scan_flop [[$next findITerm QN] getNet]]
    }
    if {[llength $members] > 0} {
      dict set chains $index $members
    }
  }
  return $chains
}

# Insert a flop where the chain members before and after it lie nearest, on its own leaf if it can,
# in a chain of its clock at most two flops longer than the shortest. The flop's QN drives the
# next member's SI besides its own logic, so a far neighbour would slow the changed paths, and
# the chains stay within three flops of each other. Never at the end, which may hold a
# synchronizer's first stage.
proc join_chain {flop clock} {
  if {![info exists ::chains]} {
    set ::chains [trace_chains]
    dict for {index members} $::chains {
      set ::chain_clock($index) [lindex [clock_source [[lindex $members 0] findITerm CLK]] 0]
    }
  }
  set shortest ""
  dict for {index members} $::chains {
    if {$::chain_clock($index) eq $clock && ($shortest eq "" || [llength $members] < $shortest)} {
      set shortest [llength $members]
    }
  }
  if {$shortest eq ""} {
    utl::error ECO 6 "No scan chain on $clock."
  }
  set place [centre $flop]
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  dict for {index members} $::chains {
    if {$::chain_clock($index) ne $clock || [llength $members] > $shortest + 2} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member [lindex $members $position]
      set next [lindex $members [expr {$position + 1}]]
      set key [list [expr {[[$member findITerm CLK] getNet] ne $leaf}] \
        [expr {[distance [centre $member] $place] + [distance [centre $next] $place]}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best [list $index $position]
        set best_key $key
      }
    }
  }
  lassign $best index position
  set members [dict get $::chains $index]
  set before [lindex $members $position]
  set after [lindex $members [expr {$position + 1}]]

  # Feed the flop from the member before, through its hold buffers, and the member after from the flop
  set scan_net [[$after findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  hook $after SI $output
  hook $flop SI $scan_net
  hook $flop SE [[$before findITerm SE] getNet]
  dict set ::chains $index [linsert $members [expr {$position + 1}] $flop]
  puts [format "ECO: [$flop getName] joins scan chain $index after [$before getName], %.1f um to both neighbours%s" \
    [expr {double([lindex $best_key 1]) / $::dbu}] [expr {[lindex $best_key 0] ? ", on another leaf" : ""}]]
}

# Record the chains in the order file of the flow
proc write_chains {path} {
  set report [open $path w]
  puts $report "chain\tposition\tinstance\tinversions"
  foreach index [lsort -integer [dict keys $::chains]] {
    set position 0
    foreach member [dict get $::chains $index] {
      puts $report "$index\t$position\t[$member getName]\t[expr {$position % 2}]"
      incr position
    }
  }
  close $report
  puts "ECO: wrote the chain order to $path"
}

# Write the role map for the logic check and the list of touched nets
proc write_records {roles_path nets_path} {
  set out [open $roles_path w]
  set pairs {}
  dict for {role name} $::roles {
    lappend pairs "  \"$role\": \"$name\""
  }
  puts $out "\{\n[join $pairs ",\n"]\n\}"
  close $out
  set out [open $nets_path w]
  puts $out [join [lsort [dict keys $::touched_nets]] \n]
  close $out
}

# Route the touched nets again: drop their wires, then global and detailed routing
proc route_touched {drc_report} {
  set destroyed 0
  dict for {name net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed of [dict size $::touched_nets] touched nets destroyed"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
