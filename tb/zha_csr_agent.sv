// Zander-HA testbench: four-phase register port requester and monitor
module zha_csr_agent
  import zha_ref_pkg::*;
(
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err
);

  localparam int TIMEOUT = 200;

  longint csr_cycle = 0;
  longint csr_reset_fall = -100;
  longint csr_reset_rise = -100;
  longint main_reset_fall = -100;
  longint main_reset_rise = -100;
  bit busy = 0;
  bit ack_was = 0;
  bit trace = 0;
  longint last_end_cycle = -1;

  initial trace = $test$plusargs("csr_trace");

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
  end

  always @(negedge csr_clk) begin
    csr_cycle++;
    if (!csr_rst_n && csr_reset_fall < csr_reset_rise)
      csr_reset_fall = csr_cycle;
    if (csr_rst_n && csr_reset_rise <= csr_reset_fall)
      csr_reset_rise = csr_cycle;
    if (!rst_n && main_reset_fall < main_reset_rise)
      main_reset_fall = csr_cycle;
    if (rst_n && main_reset_rise <= main_reset_fall)
      main_reset_rise = csr_cycle;
  end

  // Four csr_clk edges pass the reset through its synchroniser and apply it
  realtime csr_reset_time;
  always @(negedge csr_rst_n)
    csr_reset_time = $realtime;

  // Handshake monitor, a nanosecond after each edge so that both levels are settled
  always @(posedge csr_clk) begin
    bit quiet;
    #1.0;
    quiet = csr_rst_n && csr_cycle > csr_reset_rise + 1 && csr_cycle > main_reset_rise + 8 &&
            csr_cycle > 4 && rst_n;
    if (!csr_rst_n && $realtime - csr_reset_time > 17.0 && csr_ack === 1'b1)
      report_error($sformatf("csr_ack high %0.1f ns into csr_rst_n", $realtime - csr_reset_time));
    if (quiet && csr_ack === 1'b1 && !ack_was && !csr_req)
      report_error("csr_ack rose without a request");
    if (quiet && csr_ack === 1'b0 && ack_was && csr_req)
      report_error("csr_ack fell while csr_req is high");
    ack_was = csr_ack === 1'b1;
  end

  // One access; aborted when csr_rst_n cuts it, since the requester is reset too
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit err, output bit aborted);
    int wait_cycles;
    rdata = 0;
    err = 0;
    aborted = 0;
    while (busy)
      @(negedge csr_clk);
    busy = 1;
    if (csr_cycle == last_end_cycle)
      @(negedge csr_clk);
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge csr_clk);
      if (!csr_rst_n) begin
        aborted = 1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        report_error($sformatf("no csr_ack for %s %03h", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end while (csr_ack !== 1'b1);
    if (!aborted) begin
      rdata = csr_rdata;
      err = csr_err;
    end
    csr_req = 0;
    csr_write = 0;
    csr_addr = 12'($urandom);
    csr_wdata = $urandom;
    wait_cycles = 0;
    while (!aborted && csr_ack !== 1'b0) begin
      @(negedge csr_clk);
      if (!csr_rst_n) begin
        aborted = 1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        report_error($sformatf("csr_ack stuck high after %03h", address));
        break;
      end
    end
    if (aborted)
      while (!csr_rst_n)
        @(negedge csr_clk);
    if (trace)
      $display("csr %0d: %s %03h %08h -> %08h err %b%s", csr_cycle, write ? "write" : "read ", address, wdata,
               rdata, err, aborted ? " aborted" : "");
    last_end_cycle = csr_cycle;
    busy = 0;
  endtask

endmodule
