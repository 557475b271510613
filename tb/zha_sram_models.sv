// Models of the kit's SRAM macros for bench builds outside the sign-off
// Reads return the old word in a write cycle, as the kit's model does, and a
// write replaces the word, where the kit's model ORs it in.
module zha_fakeram_model #(
    parameter int BITS = 64
) (
    output logic [BITS-1:0] rd_out,
    input  logic [7:0]      addr_in,
    input  logic            we_in,
    input  logic [BITS-1:0] wd_in,
    input  logic            clk,
    input  logic            ce_in
);

    logic [BITS-1:0] memory [256];

    always_ff @(posedge clk)
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end

endmodule

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    zha_fakeram_model #(.BITS(64)) u_model (.*);
endmodule

module fakeram7_256x34 (
    output logic [33:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [33:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    zha_fakeram_model #(.BITS(34)) u_model (.*);
endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    zha_fakeram_model #(.BITS(32)) u_model (.*);
endmodule
