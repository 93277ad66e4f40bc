# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set share $::env(SPARE_SHARE)
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set near_pattern $::env(SPARE_NEAR)
set near_count $::env(SPARE_NEAR_COUNT)

# One group: two scan flops, two-input gates, an inverter, an AOI, an OAI, an XOR and a buffer
set group_cells {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  and AND2x2_ASAP7_75t_R
  or OR2x2_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

proc master_area {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 30 "No cell $name for the spare groups."
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set group_area 0.0
foreach {role name} $group_cells {
  set group_area [expr {$group_area + [master_area $db $name]}]
}

# Measure the standard-cell area and find the flops and the cells that want spares beside them
set cell_area 0.0
set flops {}
set near_x 0.0
set near_y 0.0
set near_found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    lappend flops $inst
  }
  if {[string match $near_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    set near_x [expr {$near_x + $x}]
    set near_y [expr {$near_y + $y}]
    incr near_found
  }
}

# Size the spares for the final cell area
# The tree, repair and hold buffers come after this step and grow the cell area by
# SPARE_GROWTH, and the groups themselves count in the area that the share is taken of.
set growth $::env(SPARE_GROWTH)
set groups [expr {int(ceil($share * $growth * $cell_area / (1.0 - $share) / $group_area))}]
if {$near_found == 0} {
  utl::error FLW 31 "No cell matches $near_pattern for the spares beside it."
}

# Cover the flops first
# Each flop that has no group within three quarters of the reach gets one of its own.
set cover [expr {$reach * 3 / 4}]
set places {}
foreach flop [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $flops] {
  lassign [$flop getLocation] fx fy
  set covered 0
  foreach place $places {
    lassign $place x y
    if {abs($fx - $x) + abs($fy - $y) <= $cover} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend places [list $fx $fy]
  }
}

# Spread the rest of the share over the flops, every so many in placement order
set others [expr {$groups - $near_count - [llength $places]}]
if {$others > 0} {
  set stride [expr {max(1, [llength $flops] / $others)}]
  for {set index 0} {$index < [llength $flops] && $others > 0} {incr index $stride} {
    lassign [[lindex $flops $index] getLocation] fx fy
    lappend places [list $fx [expr {$fy + round(1.08 * $dbu)}]]
    incr others -1
  }
}

# Put the first groups beside the cells named for them
set near_x [expr {round($near_x / $near_found)}]
set near_y [expr {round($near_y / $near_found)}]
set step [expr {round(2.0 * $dbu)}]
for {set index 0} {$index < $near_count} {incr index} {
  set places [linsert $places 0 [list $near_x [expr {$near_y + $index * $step}]]]
}

# Create each group with its inputs tied low and its flops on the clock
set index 0
foreach place $places {
  lassign $place x y
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  foreach {role name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${index}_$role"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie" && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }

    # Keep the gates through repair; the flops stay free for the tree builder
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}
global_connect

# Check that every flop has a group within reach
set worst 0
foreach flop $flops {
  lassign [$flop getLocation] fx fy
  set best ""
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  set worst [expr {max($worst, $best)}]
}
set spare_area [expr {$index * $group_area / ($dbu * $dbu)}]
puts [format "Spares: %d groups, %.1f um2 (%.2f%% of %.0f um2), farthest flop %.1f um from a group" \
  $index $spare_area [expr {100.0 * $index * $group_area / $cell_area}] \
  [expr {$cell_area / ($dbu * $dbu)}] [expr {double($worst) / $dbu}]]
if {$worst > $reach} {
  utl::error FLW 32 "A flop lies [expr {double($worst) / $dbu}] um from the nearest spare group."
}
