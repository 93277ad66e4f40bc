# Tile constraints for layout, 1 GHz grade

source [file join $::env(TILE_CONSTRAINTS) xab_tile_1ghz_func.sdc]

# Free the scan enable, so that repair also meets hold on the shift paths
# The enable itself stays untimed, since case analysis holds it in both modes at sign-off and its
# buffer tree is kept from repair. Timed at the functional period, it would take every repair step.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Keep hold on the scan ports, which function leaves untimed, so that repair pads them for
# shift. Their setup belongs to the tester's period and stays off here.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
