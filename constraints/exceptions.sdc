# Crossings and asynchronous inputs

set crossing_bound 941

# Register-port crossing, csr_clk into clk
# The two clocks are asynchronous. Every such path ends in the first stage of the request synchroniser or carries address and data held until that request is seen, so only its own delay is bounded, to one clk period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the held data is stable around the capture edge.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# Register-port crossing, clk into csr_clk
# Every such path ends in the first stage of the acknowledge synchroniser or carries read data held while that acknowledge is high, so only its own delay is bounded, to one clk period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks csr_clk]
# Hold has no meaning between asynchronous clocks, and the held read data is stable around the capture edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# Reset pins
# Both resets are asynchronous at the pin in both modes, because the interface lets them be asserted at any time. In func each pin reaches only the first stages of the reset synchronisers in both domains. In shift scan_mode also passes each pin straight to the synchronous reset of every flop in its own domain, and the bound then holds from the pin to every one of them. Either way only the wire and buffer delay is bounded, to one clk period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n csr_rst_n}]
# The synchronisers resolve either edge of an asynchronous reset, and the tester holds both resets high through the shift, so the pin has no hold requirement.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
