# Tile outline

set db [ord::get_db]
set dbu [$db getDbuPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Read the slice and SRAM sizes from their views
set slice [$db findMaster xab_slice]
set sram [$db findMaster fakeram_256x128]
if {$slice eq "NULL" || $sram eq "NULL"} {
  utl::error FLW 901 "outline: the views of xab_slice and fakeram_256x128 must be loaded"
}
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Round up to whole sites and rows
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Add up the bands from west to east and from south to north
set margin [snap_up $::env(TILE_CORE_MARGIN) $row_height]
set core_width [snap_up [expr {4 * $slice_width + 3 * $::env(TILE_SLICE_CHANNEL) \
  + 2 * $::env(TILE_EDGE_STRIP)}] $site_width]
set south_band [snap_up [expr {$::env(TILE_EGRESS_STRIP) + $sram_height \
  + $::env(TILE_SRAM_GAP)}] $row_height]
set north_band [snap_up $::env(TILE_NORTH_BAND) $row_height]
set core_height [expr {$south_band + $slice_height + $north_band}]

# The pairs of SRAMs must fit under the slices with room between pairs.
set pair_width [expr {2 * $sram_width + $::env(TILE_PAIR_CHANNEL)}]
if {$pair_width > $slice_width + $::env(TILE_SLICE_CHANNEL)} {
  utl::error FLW 902 "outline: a pair of SRAMs ($pair_width um) is wider than a slice and its channel"
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "outline: slice $slice_width x $slice_height um, SRAM $sram_width x $sram_height um"
puts "outline: south band $south_band um, north band $north_band um"
puts "outline: die $die_width x $die_height um"
