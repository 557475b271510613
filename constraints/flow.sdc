# Flow constraints: functional clocks with scan_en and scan_mode left free, so that repair also sees the shift paths

set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks_func.sdc
source $constraint_dir/derates.sdc

# The test ports take their functional budget here, which the shift budget relaxes.
set scan_port_delay 380
source $constraint_dir/ports.sdc

source $constraint_dir/exceptions.sdc
