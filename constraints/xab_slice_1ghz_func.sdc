# Slice constraints, functional mode, 1 GHz grade

source /opt/signoff/sdc.tcl

# Core clock
set period 1000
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

# Scan held off
# Shift enable and test mode are low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_core_n in_valid in_kind in_row* in_group* in_data* dr_credit ctl_row_valid* ctl_drain_start}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 5 [get_ports {in_credit dr_valid dr_data* ctl_idle}]
set_load 5 [get_ports scan_out*]

# Boundary budgets
# Every slice port runs register to register into the tile. The in_ ports face the tile's
# quarter registers just above the slice, so that path is split evenly (500 ps each side).
# The ctl_ ports run to the control logic at the west end of the north band (up to 150 um
# away), and the dr_ ports run down through the K/V buffer to the egress strip (about
# 100 um), so the tile keeps 60% (600 ps) for those wires.
set outside [at_mean_arrival clk_core]
set near_share 500
set far_share 600

set near_inputs [get_ports {in_valid in_kind in_row* in_group* in_data*}]
set near_outputs [get_ports in_credit]
set far_inputs [get_ports {ctl_row_valid* ctl_drain_start dr_credit}]
set far_outputs [get_ports {ctl_idle dr_valid dr_data*}]

set_input_delay {*}$outside -max $near_share $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_output_delay {*}$outside -max $near_share $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

set_input_delay {*}$outside -max $far_share $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max $far_share $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# Reset budget
# The synchronized reset leaves one tile flop and needs only a buffered wire to reach the
# slice, while inside it drives every control register over the full 340 um height.
# The tile therefore keeps 30% (300 ps) and the slice 700 ps.
set reset_share 300
set_input_delay {*}$outside -max $reset_share [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Scan chain ports
# The chains carry nothing while scan_en is low, but their ports stay timed at the
# tester's 40% share (400 ps) so that no port of the slice is left without a budget.
set tester_share 400
set_input_delay {*}$outside -max $tester_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $tester_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
