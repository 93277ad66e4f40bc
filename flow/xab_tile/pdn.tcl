# Tile power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Take the column pitch from the placed slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xab_slice"} {
    set box [$inst getBBox]
    lappend slice_left [expr {[$box xMin] / double($dbu)}]
    set slice_width [expr {[$box getDX] / double($dbu)}]
    set slice_bottom [expr {[$box yMin] / double($dbu)}]
  }
}
set slice_left [lsort -real $slice_left]
set column_pitch [expr {[lindex $slice_left 1] - [lindex $slice_left 0]}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Repeat the M5 and M7 straps a whole number of times per column, so that one M5 pair stands in
# the middle of every channel and edge strip. Rows there are fed from no other strap.
set channel_middle [expr {[lindex $slice_left 0] + $slice_width - $core_left \
  + ($column_pitch - $slice_width) / 2.0}]
set m5_pitch [expr {$column_pitch / round($column_pitch / 5.4)}]
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_offset [expr {fmod($channel_middle - $m5_pair / 2.0, $m5_pitch)}]
set m7_pitch [expr {$column_pitch / 4.0}]
set m7_pair [expr {2 * 0.544 + 0.384}]
set m7_offset [expr {fmod($channel_middle - $m7_pair / 2.0, $m7_pitch)}]

# Start the M6 pairs half a micron under the slice row, so that none straddles a slice edge
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($slice_bottom - $core_bottom - 0.54 - $m6_pair, 5.4)}]
puts [format "pdn: column pitch %.3f um, M5 pitch %.3f offset %.3f, M6 offset %.3f, M7 pitch %.3f offset %.3f" \
  $column_pitch $m5_pitch $m5_offset $m6_offset $m7_pitch $m7_offset]

# Build the band grid, with M7 over the whole tile and its pins on M7
define_pdn_grid -name tile -pins {M7}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.384 -pitch $m7_pitch -offset $m7_offset
# A second M7 pair 2.5 um east of each, for the north band's current, as 0.544 um is the kit's widest
# M7. The chip's feed points keep the old straps, at least 1 um nearer, so they still feed the channels.
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.384 -pitch $m7_pitch \
  -offset [expr {$m7_offset + 2.5}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# Space the M6 to M7 cuts at 78 nm, because the default arrays break the kit's V6 spacing rule.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Join the slices' M6 supply pins to the M7 straps
define_pdn_grid -name slices -macro -cells {xab_slice} -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128} -halo 0
add_pdn_connect -grid srams -layers {M4 M5}
