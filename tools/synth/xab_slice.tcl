# Slice synthesis

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# Read the slow corner, LVT first, banks last
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar the kit's congested cells, and the Q-output flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top xab_slice $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build for the real clock
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_verilog -noattr $out_dir/xab_slice.v
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -group_path_count 20
report_wns
report_tns
