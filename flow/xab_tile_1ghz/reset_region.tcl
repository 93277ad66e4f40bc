# Core reset synchronizer in the middle channel

# The synchronizer's output forces ing_ready low on the north edge and bc_valid, kvl_tready and
# drn_tvalid low on the south edge within the cycle, and those outputs keep under 400 ps of the
# 1.000 ns period. Next to its pin in the north-west corner the synchronizer is 450 um of wire
# from the south outputs, so hold it in the channel between the middle slices, at mid-height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xab_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set slices [lsort -integer -index 0 $slices]
set west [lindex [lindex $slices 1] 1]
set east [lindex [lindex $slices 2] 1]
set middle_y [expr {([$west yMin] + [$west yMax]) / 2}]
set half_height [expr {round($::env(RESET_REGION_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block core_reset_sync]
odb::dbBox_create $region [$west xMax] [expr {$middle_y - $half_height}] [$east xMin] [expr {$middle_y + $half_height}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region core_reset_sync]
set members 0
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_SYNC_CELLS) [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 983 "reset_region: no instance matches $::env(RESET_SYNC_CELLS)"
}
puts [format "Reset synchronizer: %d cells held in the middle channel, %.1f to %.1f um up" $members \
  [expr {($middle_y - $half_height) / double($dbu)}] [expr {($middle_y + $half_height) / double($dbu)}]]
