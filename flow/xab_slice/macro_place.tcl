# Bank column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the banks by master and index them by name
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_bank([0-7])[./]} [$inst getName] -> index]} {
    utl::error FLW 1 "Bank [$inst getName] has no u_bankN in its name."
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 2 "Found [dict size $banks] banks, expected 8."
}

# Stack from north A0 B0 A1 B1 A2 B2 A3 B3, so banks p and 4+p sit beside lane pair p
set order {0 4 1 5 2 6 3 7}
# Leave two M4 tracks between banks
# Each bank's M4 obstruction reaches its edge, and the lowest pin of the bank above sits
# 0.048 um over it, so fully abutted banks leave a spacing fault at every seam.
set track 0.048
set gap [expr {2 * $track}]
set master [[dict get $banks 0] getMaster]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set column_height [expr {8 * $bank_height + 7 * $gap}]

# Align the column to the M4 pitch so the bank pins sit on tracks
set x [expr {[$core xMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set y [expr {floor(($top - $column_height) / $track) * $track}]
if {$y < [$core yMin] / double($dbu)} {
  utl::error FLW 3 "The core is lower than the bank column ($column_height um)."
}

# Mirror every bank (MY) so its M4 pins face the logic strip on the east
for {set slot 7} {$slot >= 0} {incr slot -1} {
  set inst [dict get $banks [lindex $order $slot]]
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at ($x, $y) MY"
  set y [expr {$y + $bank_height + $gap}]
}
