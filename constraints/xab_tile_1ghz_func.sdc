# Tile constraints, functional mode, 1 GHz grade

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The K/V buffer SRAMs have one typical view only, so they take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan_en and scan_mode low in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Ports of each interface
# Scan chains 0 to 15 run through the slices, 16 to 21 through the top's flops on clk_core, and
# 22 and 23 through its flops on clk_fabric.
set ingress_in [get_ports {ing_valid ing_data[*] ing_kind ing_row_block[*] ing_group[*] ing_last}]
set ingress_out [get_ports ing_ready]
set load_in [get_ports {kvl_tvalid kvl_tdata[*]}]
set load_out [get_ports kvl_tready]
set broadcast_in [get_ports bc_ready]
set broadcast_out [get_ports {bc_valid bc_data[*] bc_kind bc_last}]
set drain_in [get_ports drn_tready]
set drain_out [get_ports {drn_tvalid drn_tdata[*] drn_tlast}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_en scan_mode}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set scan_fabric_in [get_ports {scan_in[22] scan_in[23]}]
set scan_fabric_out [get_ports {scan_out[22] scan_out[23]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $ingress_out
set_load 5 [concat $load_out $broadcast_out $drain_out $ahb_out $scan_core_out $scan_fabric_out]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Ingress
set_input_delay {*}$core -max 600 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 600 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# K/V load
set_input_delay {*}$core -max 470 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 470 $load_out
set_output_delay {*}$core -min 0 $load_out

# K/V broadcast
set_input_delay {*}$core -max 530 $broadcast_in
set_input_delay {*}$core -min 0 $broadcast_in
set_output_delay {*}$core -max 530 $broadcast_out
set_output_delay {*}$core -min 0 $broadcast_out

# Gradient drain
set_input_delay {*}$core -max 470 $drain_in
set_input_delay {*}$core -min 0 $drain_in
set_output_delay {*}$core -max 470 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# AHB-Lite, with HRESETn as a timed input
set_input_delay {*}$fabric -max 900 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports at 40% of each chain's clock period
set_input_delay {*}$core -max 400 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 400 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max 800 $scan_fabric_in
set_input_delay {*}$fabric -min 0 $scan_fabric_in
set_output_delay {*}$fabric -max 800 $scan_fabric_out
set_output_delay {*}$fabric -min 0 $scan_fabric_out

# scan_en is held low in function, so scan_in reaches no flop's data and scan_out is not observed.
# Time both in shift only.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Core reset
# rst_core_n is asynchronous: it clears the core reset synchronizer and is sampled by a
# synchronizer on the fabric clock. Bound both paths to one core period in place of recovery and
# setup checks, and take off their removal and hold checks, since synchronizer stages time the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Clock crossings
# clk_core and clk_fabric are asynchronous. Every crossing goes through a synchronizer or the
# request/acknowledge bridge, so bound each path to one period of the capturing clock and
# leave it without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]


# HRESETn into the core synchronizer
# rst_fabric_n leaves the fabric 900 ps after its clock edge (the AHB-Lite budget), which at
# 1.000 ns leaves nothing of one core period for the wire and the fabric tree's latency. Bound
# it to the budget plus one core period, so that it has a core period inside the tile like the
# other crossings.
set_max_delay 1900 -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_clocks clk_core]
