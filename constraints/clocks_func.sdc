# Functional clocks

create_clock -name clk -period 941 [get_ports clk]
create_clock -name csr_clk -period 4000 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources the constraints again once the tree is built, with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
