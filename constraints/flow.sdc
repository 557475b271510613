# Flow constraints: functional clocks with scan_en left free, so that repair also sees the shift paths

set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks_func.sdc
source $constraint_dir/derates.sdc

# scan_mode is constant in both sign-off modes, so its path through the reset
# bypass into every synchronous reset exists in neither. Held at 0 here so that
# repair does not chase it.
set_case_analysis 0 [get_ports scan_mode]

# The test ports take their functional budget here, which the shift budget relaxes.
set scan_port_delay 380
source $constraint_dir/ports.sdc

source $constraint_dir/exceptions.sdc
