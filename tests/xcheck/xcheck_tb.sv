// Four-state check: no control output of zander_ha is unknown once reset has ended
`timescale 1ns/1ps
module xcheck_tb;
  reg          clk = 0;
  reg          rst_n;
  reg          csr_clk = 0;
  reg          csr_rst_n;
  reg          scan_en = 0;
  reg          scan_mode = 0;
  reg  [16:0]  scan_in = 0;
  wire [16:0]  scan_out;
  reg          csr_req = 0;
  reg          csr_write = 0;
  reg  [11:0]  csr_addr = 0;
  reg  [31:0]  csr_wdata = 0;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire         csr_err;
  reg          fab_req_valid = 0;
  wire         fab_req_ready;
  reg  [127:0] fab_req_hdr = 0;
  reg          fab_wdat_valid = 0;
  wire         fab_wdat_ready;
  reg  [255:0] fab_wdat_data = 0;
  reg          fab_wdat_last = 0;
  wire         fab_rsp_valid;
  reg          fab_rsp_ready = 1;
  wire [31:0]  fab_rsp_hdr;
  wire [255:0] fab_rsp_data;
  wire         adp_ready;
  wire         adp_req_valid;
  wire [2:0]   adp_req_die;
  wire [63:0]  adp_req_hdr;
  wire         adp_wdat_valid;
  wire         adp_wdat_last;
  wire [255:0] adp_wdat_data;
  reg  [7:0]   adp_crd_req = 0;
  reg  [7:0]   adp_crd_pw = 0;
  reg  [7:0]   adp_crd_rsp = 0;
  reg          adp_rsp_valid = 0;
  reg  [15:0]  adp_rsp_hdr = 0;
  reg  [255:0] adp_rsp_data = 0;
  reg          adp_cpl_valid = 0;
  reg  [15:0]  adp_cpl_hdr = 0;

  zander_ha dut (.*);

  always #0.4705 clk = ~clk;
  always #2.0 csr_clk = ~csr_clk;

  wire [16:0] control = {fab_req_ready, fab_wdat_ready, fab_rsp_valid, adp_ready, adp_req_valid, adp_wdat_valid,
                         adp_wdat_last, csr_ack, csr_err, 8'h00};

  integer failures = 0;
  integer cycle;

  // Both resets stay unknown with +leave_reset_unknown, which the check must reject
  initial begin
    if ($test$plusargs("leave_reset_unknown")) begin
      rst_n = 1'bx;
      csr_rst_n = 1'bx;
    end else begin
      rst_n = 0;
      csr_rst_n = 0;
      #100;
      rst_n = 1;
      csr_rst_n = 1;
    end
  end

  initial begin
    #110;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx || ^scan_out === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown control output at %0t: ready %b %b %b valid %b %b %b last %b ack %b err %b scan_out %b",
                   $time, fab_req_ready, fab_wdat_ready, adp_ready, fab_rsp_valid, adp_req_valid, adp_wdat_valid,
                   adp_wdat_last, csr_ack, csr_err, scan_out);
      end
    end
    if (failures == 0)
      $display("XCHECK PASS: control outputs known for 400 cycles after reset");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end
endmodule
