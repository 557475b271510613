# Port drive, load and budgets by edge

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival csr_clk]

# Resets
# Both resets are asynchronous at the pin. The delay only gives each pin a clock, without the tree's latency, and the crossing bound then limits the wire and buffers alone.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock csr_clk [get_ports csr_rst_n]

# West edge, fabric

set fabric_inputs [get_ports {fab_req_valid fab_req_hdr* fab_wdat_valid fab_wdat_data* fab_wdat_last fab_rsp_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_wdat_ready fab_rsp_valid fab_rsp_hdr* fab_rsp_data*}]

# fab_rsp_ready enables the response output register directly, so it has the rest of the cycle after 380 ps.
set_input_delay {*}$main_arrival -max 380 $fabric_inputs
set_input_delay {*}$main_arrival -min 0 $fabric_inputs
set_output_delay {*}$main_arrival -max 380 $fabric_outputs
set_output_delay {*}$main_arrival -min 0 $fabric_outputs

# East edge, adapter and credit returns

set adapter_inputs [get_ports {adp_crd_req* adp_crd_pw* adp_crd_rsp* adp_rsp_valid adp_rsp_hdr* adp_rsp_data* adp_cpl_valid adp_cpl_hdr*}]
set adapter_outputs [get_ports {adp_ready adp_req_valid adp_req_die* adp_req_hdr* adp_wdat_valid adp_wdat_last adp_wdat_data*}]

# The credit pulses go straight into the credit counters, so they have the rest of the cycle after 470 ps.
set_input_delay {*}$main_arrival -max 470 $adapter_inputs
set_input_delay {*}$main_arrival -min 0 $adapter_inputs
set_output_delay {*}$main_arrival -max 470 $adapter_outputs
set_output_delay {*}$main_arrival -min 0 $adapter_outputs

# North edge, register port

set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata* csr_err}]

set_input_delay {*}$port_arrival -max 1600 $register_inputs
set_input_delay {*}$port_arrival -min 0 $register_inputs
set_output_delay {*}$port_arrival -max 1600 $register_outputs
set_output_delay {*}$port_arrival -min 0 $register_outputs

# South edge, test
# Chains 0 to 15 shift on clk and chain 16 on csr_clk. The enables reach flops of both clocks.

set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set port_scan_input [get_ports {scan_in[16]}]
set port_scan_output [get_ports {scan_out[16]}]
set test_enables [get_ports {scan_en scan_mode}]

set_input_delay {*}$main_arrival -max $scan_port_delay $main_scan_inputs
set_input_delay {*}$main_arrival -min 0 $main_scan_inputs
set_output_delay {*}$main_arrival -max $scan_port_delay $main_scan_outputs
set_output_delay {*}$main_arrival -min 0 $main_scan_outputs

set_input_delay {*}$port_arrival -max $scan_port_delay $port_scan_input
set_input_delay {*}$port_arrival -min 0 $port_scan_input
set_output_delay {*}$port_arrival -max $scan_port_delay $port_scan_output
set_output_delay {*}$port_arrival -min 0 $port_scan_output

set_input_delay {*}$main_arrival -max $scan_port_delay $test_enables
set_input_delay {*}$main_arrival -min 0 $test_enables
set_input_delay {*}$port_arrival -max $scan_port_delay -add_delay $test_enables
set_input_delay {*}$port_arrival -min 0 -add_delay $test_enables
