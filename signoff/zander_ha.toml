# Zander-HA sign-off configuration: the implementation's part
include = ["signoff/zander_ha.limits.toml", "signoff/zander_ha.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Macros from the kit

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets in the modes that the specification leaves open
# The functional ports keep their edge budgets in shift, and the test ports take the fabric edge budget in func.

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["adp_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the pin. Each enters a zha_reset_sync in clk and another in csr_clk (u_rst_main, u_rst_csr_main, u_rst_csr, u_rst_main_csr), and scan_mode low keeps the bypass closed."

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "With scan_mode high each zha_reset_sync passes its pin straight to the synchronous reset of its domain, so the tester controls reset in test modes. The pin stays asynchronous, and the shift constraints bound its delay to every flop of its domain to one clk period. Shift itself runs with both resets held high."

# Register-port handshake
# Names are those of the synthesised netlist, where a flop takes the name of the
# port that it drives (u_ctrl.u_port.xfer_req for xfer_req_q).

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_port.xfer_req"]
to = ["u_ctrl.u_req_sync.stage0_q"]
reason = "Request level of the four-phase register handshake, csr_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.xfer_ack_q"]
to = ["u_ctrl.u_port.u_ack_sync.stage0_q"]
reason = "Acknowledge level of the four-phase register handshake, clk into csr_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_port.xfer_write", "u_ctrl.u_port.xfer_addr", "u_ctrl.u_port.xfer_wdata"]
gated_by = ["u_ctrl.u_req_sync.stage1_q"]
reason = "Direction, address and write data are held on csr_clk from the request until the access closes, and the main side loads them only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.xfer_rdata_q"]
gated_by = ["u_ctrl.u_port.u_ack_sync.stage1_q"]
reason = "Read data is held on clk while the acknowledge is high, and the port side loads it only when the synchronised acknowledge arrives"

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, 16 chains on clk and one on csr_clk, so the synthesised netlist has the RTL's tied scan outputs"

# Header fields that the interface leaves unused

[[allow]]
what = "unread_input"
names = ["fab_req_hdr[19]", "fab_req_hdr[20]", "fab_req_hdr[21]", "fab_req_hdr[22]",
  "fab_req_hdr[23]", "fab_req_hdr[24]", "fab_req_hdr[77]", "fab_req_hdr[78]", "fab_req_hdr[79]",
  "fab_req_hdr[80]", "fab_req_hdr[81]", "fab_req_hdr[82]", "fab_req_hdr[83]", "fab_req_hdr[84]",
  "fab_req_hdr[85]", "fab_req_hdr[86]", "fab_req_hdr[87]", "fab_req_hdr[88]", "fab_req_hdr[89]",
  "fab_req_hdr[90]", "fab_req_hdr[91]", "fab_req_hdr[92]", "fab_req_hdr[93]", "fab_req_hdr[94]",
  "fab_req_hdr[95]", "fab_req_hdr[96]", "fab_req_hdr[97]", "fab_req_hdr[98]", "fab_req_hdr[99]",
  "fab_req_hdr[100]", "fab_req_hdr[101]", "fab_req_hdr[102]", "fab_req_hdr[103]",
  "fab_req_hdr[104]", "fab_req_hdr[105]", "fab_req_hdr[106]", "fab_req_hdr[107]",
  "fab_req_hdr[108]", "fab_req_hdr[109]", "fab_req_hdr[110]", "fab_req_hdr[111]",
  "fab_req_hdr[112]", "fab_req_hdr[113]", "fab_req_hdr[114]", "fab_req_hdr[115]",
  "fab_req_hdr[116]", "fab_req_hdr[117]", "fab_req_hdr[118]", "fab_req_hdr[119]",
  "fab_req_hdr[120]", "fab_req_hdr[121]", "fab_req_hdr[122]", "fab_req_hdr[123]",
  "fab_req_hdr[124]", "fab_req_hdr[125]", "fab_req_hdr[126]", "fab_req_hdr[127]",
  "adp_cpl_hdr[10]", "adp_cpl_hdr[11]", "adp_cpl_hdr[12]", "adp_cpl_hdr[13]", "adp_rsp_hdr[0]",
  "adp_rsp_hdr[1]", "adp_rsp_hdr[2]", "adp_rsp_hdr[15]", "csr_addr[0]", "csr_addr[1]"]
reason = "Fields the interface ignores: request address bits 5:0 (a request starts on a line) and the reserved bits 127:77, completion id bits 13:10 (the write table has 32 entries), the die field and reserved bit of a read beat (the slot identifies the beat), and register address bits 1:0"

[[allow]]
what = "constant_output"
names = ["adp_req_hdr[57]", "adp_req_hdr[58]", "adp_req_hdr[59]", "adp_req_hdr[60]",
  "adp_req_hdr[61]", "adp_req_hdr[62]", "adp_req_hdr[63]"]
reason = "Reserved header bits that the interface defines as zero"
