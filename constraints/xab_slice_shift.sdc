# Slice constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester rate
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tile holds the core reset inactive while scan_mode is high, so it is constant here.
set_case_analysis 1 [get_ports rst_core_n]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_valid in_kind in_row* in_group* in_data* dr_credit ctl_row_valid* ctl_drain_start}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 5 [get_ports {in_credit dr_valid dr_data* ctl_idle}]
set_load 5 [get_ports scan_out*]

# Boundary budgets
# The functional ports keep the shares of the functional mode (half of the period for in_,
# 60% outside for ctl_ and dr_), and the scan ports get the tester's 40%.
set outside [at_mean_arrival clk_core]
set near_share 5000
set far_share 6000
set tester_share 4000

set near_inputs [get_ports {in_valid in_kind in_row* in_group* in_data*}]
set near_outputs [get_ports in_credit]
set far_inputs [get_ports {ctl_row_valid* ctl_drain_start dr_credit}]
set far_outputs [get_ports {ctl_idle dr_valid dr_data*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$outside -max $near_share $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_output_delay {*}$outside -max $near_share $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

set_input_delay {*}$outside -max $far_share $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max $far_share $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

set_input_delay {*}$outside -max $tester_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $tester_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
