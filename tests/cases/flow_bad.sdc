source constraints/clocks_func.sdc
set_false_path -to [get_pins no_such_register/D]
