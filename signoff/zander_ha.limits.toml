# Zander-HA sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.941

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports by edge

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["adp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Layers

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x34 = 3.0, fakeram7_256x32 = 3.0 }

# Sustained rate

[[goal]]
figure = "bench_request_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_response_cycles_per_line"
max = 2.0

# Outline, fixed at RTL freeze: 304.56 x 203.04 um, 3:2 with west and east the
# short edges, from the 52% starting utilisation of the frozen netlist

[[goal]]
figure = "die_area_um2"
max = 61838
