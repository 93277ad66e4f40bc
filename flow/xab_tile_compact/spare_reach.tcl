# Spare groups for flops out of reach

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Find the groups by their tie cells, and the next free group number
set groups {}
set next_index 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
    lappend groups [$inst getLocation]
    set next_index [expr {max($next_index, $index + 1)}]
  }
}
if {[llength $groups] == 0} {
  utl::error FLW 70 "spare_reach: no spare groups in the design."
}

# The same cells as a group of the spares step
set group_cells {
  flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R inv INVx1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

# Cover each flop that lies farther than the reach from every group
set added 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  set covered 0
  foreach place $groups {
    lassign $place x y
    if {abs($fx - $x) + abs($fy - $y) <= $reach * 9 / 10} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  # Clock the group's flops from the leaf of the flop it covers, as the tree is built
  set clock_net [[$inst findITerm CLK] getNet]
  set tie_net [odb::dbNet_create $block "spare_${next_index}_low"]
  set x $fx
  set y [expr {$fy + round(0.27 * $dbu)}]
  foreach {role name} $group_cells {
    set cell [odb::dbInst_create $block [$db findMaster $name] "spare_${next_index}_$role"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie" && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![string match flop* $role]} {
      $cell setDoNotTouch 1
    }
  }
  lappend groups [list $fx $fy]
  puts "spare_reach: group $next_index beside [$inst getName]"
  incr next_index
  incr added
}
global_connect
puts "spare_reach: $added groups added"
