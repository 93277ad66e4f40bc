# Timing setup of one level at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Read every threshold of the corner, then the SRAM views
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the level's final netlist with those of its hardened blocks
foreach netlist $::env(CHECK_NETLISTS) {
  if {![file readable $netlist]} {
    error "missing netlist $netlist"
  }
  puts "netlist $netlist"
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Read the level's parasitics, then each block's under every instance of it
proc read_parasitics {spef args} {
  if {![file readable $spef]} {
    error "missing parasitics $spef"
  }
  puts "parasitics $spef $args"
  read_spef {*}$args $spef
}

read_parasitics $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCK_SPEF)]} {
  foreach {master spef} $::env(CHECK_BLOCK_SPEF) {
    set instances [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $instances] == 0} {
      error "no instance of $master in $::env(CHECK_TOP)"
    }
    foreach instance $instances {
      read_parasitics $spef -path [get_full_name $instance]
    }
  }
}

# Constrain with the built tree
set ::clock_tree_built 1
puts "constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
