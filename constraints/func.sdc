# Functional mode

set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks_func.sdc

# Test inputs
# scan_en is tied low in functional use, so every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is tied low in functional use, so every test-only selection is off.
set_case_analysis 0 [get_ports scan_mode]

source $constraint_dir/derates.sdc

# The test ports only hold their values in functional use, and take the fabric edge budget.
set scan_port_delay 380
source $constraint_dir/ports.sdc

source $constraint_dir/exceptions.sdc
