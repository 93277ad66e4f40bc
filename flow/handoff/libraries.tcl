# Hand-off libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corner_processes {slow SS typical TT fast FF}

# Read one corner's cells, the level's SRAM views and its hardened blocks' models; args may name a
# corner of a multi-corner session. HANDOFF_BLOCK_LIBS holds file patterns with %s for the corner.
proc read_corner {corner args} {
  global platform kit_releases corner_processes
  set process [dict get $corner_processes $corner]
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $kit_releases {
      read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  foreach sram $::env(HANDOFF_SRAMS) {
    read_liberty {*}$args $platform/lib/NLDM/$sram.lib
  }
  foreach pattern [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : {}}] {
    set model [format $pattern $corner]
    if {![file readable $model]} {
      error "missing block model $model"
    }
    read_liberty {*}$args $model
  }
}

# Read each corner into a timing corner of its own
proc read_all_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner -corner $corner
  }
}

# Link a netlist, and count the fill and decap masters, which have no timing view
proc link_netlist {netlist design} {
  if {![file readable $netlist]} {
    error "missing netlist $netlist"
  }
  with_output_to_variable messages {
    read_verilog $netlist
    link_design $design
  }
  set boxes 0
  foreach line [split $messages \n] {
    if {[string match *STA-0198* $line]} {
      incr boxes
    } elseif {[regexp {WARNING|ERROR} $line]} {
      puts $line
    }
  }
  puts "handoff: linked $netlist, with $boxes physical-only masters left as empty boxes"
}
