// Model of the ASAP7 clock gates, which Yosys read_liberty leaves out
// The enable is latched while CLK is low, so GCLK passes whole high phases only.
`define ZHA_ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
endmodule
