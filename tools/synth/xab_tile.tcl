# Tile synthesis

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 3

# Read the slow corner, RVT first, the K/V banks last
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Bar the congested cells and the Q-output flops; the reset synchronizer keeps its asynchronous flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources with the slices as black boxes
read_rtl -top xab_tile -blackbox xab_slice $sources
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] -read_dir $::env(TILE_CONSTRAINTS) $sdc_file

# Build for the real clock
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_verilog -noattr $out_dir/xab_tile.v
report_cell_usage -flat
report_design_area
report_checks -path_count 10 -group_path_count 10
report_wns
report_tns
