# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains per clock, as clock:count pairs; ports scan_in[k] and scan_out[k] follow in that order
set domains $::env(SCAN_DOMAINS)
set bin_height [expr {round(2.16 * $dbu)}]
set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_source {iterm} {
  # Follow a clock pin back through buffers, inverters and clock gates to its port
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "The design has no port $name."
  }
  return [$bterm getNet]
}

proc output_net {block inst} {
  # Give an unread flop output a net of its own
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc snake_order {items bin_height} {
  # Sort {x y payload} items from north to south in rows that alternate direction
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {-($y / $bin_height)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Group the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend flops $clock $inst
}

# Chains take the scan ports from SCAN_FIRST_PORT on, since lower ports can belong to blocks
set port 0
if {[info exists ::env(SCAN_FIRST_PORT)]} {
  set port $::env(SCAN_FIRST_PORT)
}
set not_last ""
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tinversions"
foreach entry $domains {
  lassign [split $entry :] clock chains
  if {![dict exists $flops $clock]} {
    utl::error FLW 21 "No scan flops on clock $clock."
  }

  # Order the flops from north to south in snaking rows
  set placed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [snake_order $placed $bin_height]
  set total [llength $placed]

  # Split them into chains of equal length and stitch each one
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    # Keep synchronizer first stages off the chain end
    # At the end a first stage would drive the scan output port, which the crossing check refuses.
    if {$not_last ne ""} {
      for {set end $last} {$end >= $first} {incr end -1} {
        if {![string match $not_last [[lindex $placed $end 2] getName]]} {
          break
        }
      }
      if {$end < $first} {
        utl::error FLW 22 "Scan chain $port holds only flops that match $not_last."
      }
      set placed [linsert [lreplace $placed $end $end] $last [lindex $placed $end]]
    }
    set previous [port_net $block "scan_in\[$port\]"]
    set position 0
    foreach item [lrange $placed $first $last] {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      puts $report "$port\t$position\t[$inst getName]\t[expr {$position % 2}]"
      set previous [output_net $block $inst]
      incr position
    }

    # Drive the scan output through a kept buffer, in place of its tie cell
    set out_net [port_net $block "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex [lindex $placed $last] 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Scan chain $port: $position flops on $clock, inverts [expr {$position % 2 ? "odd" : "even"}] times overall"
    incr port
  }
}
close $report

# Build a buffer tree on the scan enable
# The enable is held by case analysis in both modes, so repair would leave its load alone,
# and the buffers are kept from the buffer removal ahead of timing-driven placement.
set enable_net [port_net $block scan_en]
set tree_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set tree_fanout 16
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $x $y $iterm]
}
set level 0
set tree {}
while {[llength $loads] > $tree_fanout} {
  set ordered [snake_order $loads $bin_height]
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $tree_fanout} {
    set group [lrange $ordered $start [expr {$start + $tree_fanout - 1}]]
    set name "${level}_[llength $next]"
    set net [odb::dbNet_create $block "scan_en_$name"]
    set buffer [odb::dbInst_create $block $tree_buffer "scan_en_buffer_$name"]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list $x $y [$buffer findITerm A]]
  }
  foreach item $next {
    [lindex $item 2] connect $enable_net
  }
  puts "Scan enable tree level $level: [llength $next] buffers"
  set loads $next
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

global_connect
