// 256x32 single-port SRAM with registered inputs and read data
module zha_sram_256x32 (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        req_en,
    input  logic        req_write,
    input  logic [7:0]  req_addr,
    input  logic [31:0] req_wdata,
    output logic [31:0] rd_data
);

    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic [31:0] macro_rdata;

    zha_sram_port #(
        .WIDTH (32)
    ) u_port (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_en      (req_en),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .rd_data     (rd_data),
        .macro_ce    (macro_ce),
        .macro_we    (macro_we),
        .macro_addr  (macro_addr),
        .macro_wdata (macro_wdata),
        .macro_rdata (macro_rdata)
    );

    fakeram7_256x32 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

endmodule
