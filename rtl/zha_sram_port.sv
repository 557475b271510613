// Registered request and read-data capture around one single-port SRAM macro.
// A request in cycle n reaches the macro pins from flops in cycle n+1, and the
// read data is captured beside the macro into rd_data, valid from cycle n+3
// and held until the next read.
module zha_sram_port #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             req_en,
    input  logic             req_write,
    input  logic [7:0]       req_addr,
    input  logic [WIDTH-1:0] req_wdata,
    output logic [WIDTH-1:0] rd_data,
    output logic             macro_ce,
    output logic             macro_we,
    output logic [7:0]       macro_addr,
    output logic [WIDTH-1:0] macro_wdata,
    input  logic [WIDTH-1:0] macro_rdata
);

    logic ce_q;
    logic we_q;
    logic read_q;
    logic [7:0] addr_q;
    logic [WIDTH-1:0] wdata_q;
    logic wdata_clk;
    logic rdata_clk;

    // Macro inputs
    // The parts of a bank share their requests, so synthesis would merge
    // these registers across parts and leave the sign-off rtl check no
    // register to match for each macro's inputs. keep holds one set per
    // macro, beside it (run rtl-01).
    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
            read_q <= 1'b0;
        end else begin
            ce_q <= req_en;
            we_q <= req_en & req_write;
            read_q <= ce_q & ~we_q;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        addr_q <= req_addr;
    end

    zha_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (req_en & req_write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        wdata_q <= req_wdata;
    end

    assign macro_ce = ce_q;
    assign macro_we = we_q;
    assign macro_addr = addr_q;
    assign macro_wdata = wdata_q;

    // Read data capture, only in the cycle after a macro read
    zha_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rd_data <= macro_rdata;
    end

endmodule
