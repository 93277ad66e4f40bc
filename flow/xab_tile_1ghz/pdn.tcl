# Tile power grid, 1 GHz grade

source $::env(TILE_FLOW_DIR)/pdn.tcl

# At 1 GHz the tile draws some 18% more current from the same feed points, and the north band's
# corners would drop past the top's 2%. They lie 16 um beyond the last row of points, and the
# tile's M7 pattern leaves 9 um at the west edge without VSS and 7 um at the east edge without
# VDD. Put an M7 strap of each missing net along the side edges, a pair over the outer part of
# each outer slice, where it joins the slice's M6, and wider M6 between those of the north band.
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set m7_width 0.544
set m7_step [expr {$m7_width + 0.384}]

# List the left edges of the tile's own M7 straps, as its two pattern sets draw them
set straps {VSS {} VDD {}}
foreach shift {0 2.5} {
  set start [expr {$m7_offset + $shift}]
  while {$start + $m7_width <= $core_width} {
    dict lappend straps VSS $start
    if {$start + $m7_step + $m7_width <= $core_width} {
      dict lappend straps VDD [expr {$start + $m7_step}]
    }
    set start [expr {$start + $m7_pitch}]
  }
}

# Add the edge straps beside the other net's outermost strap, or 0.12 um inside the core
set edge_gap 2.0
set inset 0.12
set added {}
foreach {net other} {VSS VDD VDD VSS} {
  set west [tcl::mathfunc::min {*}[dict get $straps $net]]
  set other_west [tcl::mathfunc::min {*}[dict get $straps $other]]
  if {$west > $edge_gap} {
    if {$other_west <= $edge_gap} {
      set offset [expr {$other_west + $m7_step}]
    } else {
      set offset [expr {$inset + ($net eq "VDD" ? $m7_step : 0)}]
    }
    lappend added $net $offset
  }
  set east [tcl::mathfunc::max {*}[dict get $straps $net]]
  set other_east [tcl::mathfunc::max {*}[dict get $straps $other]]
  if {$east + $m7_width < $core_width - $edge_gap} {
    if {$other_east + $m7_width >= $core_width - $edge_gap} {
      set offset [expr {$other_east - $m7_step}]
    } else {
      set offset [expr {$core_width - $inset - $m7_width - ($net eq "VSS" ? $m7_step : 0)}]
    }
    lappend added $net $offset
  }
}
foreach {net offset} $added {
  add_pdn_stripe -grid tile -layer M7 -width $m7_width -pitch $core_width -offset $offset \
    -nets $net -number_of_straps 1
  puts [format "pdn: edge M7 strap of %s at %.3f um" $net $offset]
}
set slice_inset 3.2
foreach offset [list $slice_inset [expr {$core_width - $slice_inset - $m7_step - $m7_width}]] {
  add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing 0.384 -pitch $core_width \
    -offset $offset -number_of_straps 1
  puts [format "pdn: outer slice M7 pair at %.3f um" $offset]
}

# Add M6 pairs of twice the width halfway between those of the tile's grid, from the slice
# row's top to the core's
set slice_top [expr {$core_top - $::env(TILE_NORTH_BAND)}]
set north_offset [expr {$m6_offset + 2.7}]
while {$core_bottom + $north_offset < $slice_top + 0.5} {
  set north_offset [expr {$north_offset + 5.4}]
}
add_pdn_stripe -grid tile -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset [expr {$north_offset - 0.144}]
puts [format "pdn: north band M6 from %.3f um" [expr {$core_bottom + $north_offset}]]
