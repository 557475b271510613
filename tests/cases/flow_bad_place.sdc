# Functional clocks only: no port delays, and one exception on a pin that does not exist
source constraints/clocks_func.sdc
set_false_path -to [get_pins no_such_register/D]
