# Scan shift mode

set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks_shift.sdc

# Test inputs
# scan_en is held high through the shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is held high through every test mode.
set_case_analysis 1 [get_ports scan_mode]

source $constraint_dir/derates.sdc

set scan_port_delay 3000
source $constraint_dir/ports.sdc

source $constraint_dir/exceptions.sdc
