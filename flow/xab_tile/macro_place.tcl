# Slice and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the slices and the K/V SRAMs by master, and number them by name
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "xab_slice" && [regexp {u_slice(\d)} $name -> column]} {
    dict set slices $column $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_([kv])(\d)[./]u_ram} $name -> kind column]} {
    dict set srams $column $kind $inst
  }
}
if {[dict size $slices] != 4 || [dict size $srams] != 4} {
  utl::error FLW 911 "macro_place: expected four slices and four K/V pairs, found [dict keys $slices] and [dict keys $srams]"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0 k] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]

# Place the slices in one row under the north band, west to east, all R0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set north_band [expr {ceil($::env(TILE_NORTH_BAND) / $row_height - 1e-6) * $row_height}]
set slice_bottom [expr {$core_top - $north_band - $slice_height}]
set sram_bottom [expr {$core_bottom + $::env(TILE_EGRESS_STRIP)}]
set half_channel [expr {$::env(TILE_PAIR_CHANNEL) / 2.0}]
for {set column 0} {$column < 4} {incr column} {
  set slice [dict get $slices $column]
  set slice_left [expr {$core_left + $::env(TILE_EDGE_STRIP) \
    + $column * ($slice_width + $::env(TILE_SLICE_CHANNEL))}]
  place_macro -macro_name [$slice getName] -location [list $slice_left $slice_bottom] -orientation R0

  # Face the pair's SRAM pins across the logic channel under the slice centre, K mirrored on the west
  set centre [expr {$slice_left + $slice_width / 2.0}]
  set k_left [expr {$centre - $half_channel - $sram_width}]
  set v_left [expr {$centre + $half_channel}]
  place_macro -macro_name [[dict get $srams $column k] getName] -location [list $k_left $sram_bottom] -orientation MY
  place_macro -macro_name [[dict get $srams $column v] getName] -location [list $v_left $sram_bottom] -orientation R0
}

# Keep the band logic out of the channels and edge strips of the slice row. The blockages let a
# tenth of the area fill, which leaves room for the repeaters of the wires between the bands.
set core_right [expr {[$core xMax] / double($dbu)}]
set edges [list $core_left]
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $slices $column] getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend edges $core_right
set slice_top [expr {$slice_bottom + $slice_height}]
set channel_density 10
if {[info exists ::env(TILE_CHANNEL_DENSITY)]} {
  set channel_density $::env(TILE_CHANNEL_DENSITY)
}
foreach {left right} $edges {
  create_blockage -region [list $left $slice_bottom $right $slice_top] -max_density $channel_density
}

# Fix the macros and report where they went
set macros [dict values $slices]
dict for {column pair} $srams {
  lappend macros {*}[dict values $pair]
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro_place: %-24s %-4s %8.3f %8.3f" [$macro getName] [$macro getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
