# Kit libraries of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Read every threshold of the corner named by corner_process (SS, FF or TT), banks last
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
