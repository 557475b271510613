// Zander-HA top-level testbench
module zha_tb;
  import zha_ref_pkg::*;
  import zha_tb_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_ERR_STATUS = 12'h008;
  localparam bit [11:0] REG_ERR_INFO = 12'h00C;
  localparam bit [11:0] REG_ERR_PAGE_LO = 12'h010;
  localparam bit [11:0] REG_ERR_PAGE_HI = 12'h014;
  localparam bit [11:0] REG_CNT_REQ = 12'h020;
  localparam bit [11:0] REG_CNT_RD = 12'h024;
  localparam bit [11:0] REG_CNT_WR = 12'h028;
  localparam bit [11:0] REG_CNT_RSP = 12'h02C;
  localparam bit [11:0] REG_CNT_UNMAP = 12'h030;
  localparam bit [11:0] REG_PO_OLDEST = 12'h034;

  logic         clk;
  logic         rst_n;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_err;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [127:0] fab_req_hdr;
  logic         fab_wdat_valid;
  logic         fab_wdat_ready;
  logic [255:0] fab_wdat_data;
  logic         fab_wdat_last;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [31:0]  fab_rsp_hdr;
  logic [255:0] fab_rsp_data;
  logic         adp_ready;
  logic         adp_req_valid;
  logic [2:0]   adp_req_die;
  logic [63:0]  adp_req_hdr;
  logic         adp_wdat_valid;
  logic         adp_wdat_last;
  logic [255:0] adp_wdat_data;
  logic [7:0]   adp_crd_req;
  logic [7:0]   adp_crd_pw;
  logic [7:0]   adp_crd_rsp;
  logic         adp_rsp_valid;
  logic [15:0]  adp_rsp_hdr;
  logic [255:0] adp_rsp_data;
  logic         adp_cpl_valid;
  logic [15:0]  adp_cpl_hdr;

  zander_ha dut (.*);

  zha_fabric_agent fabric (.*);
  zha_adapter_agent adapter (.*);
  zha_csr_agent csr (.*);

  string test_name;
  int seed = 0;
  real period_ns;
  bit trace_ports = 0;

  // Clocks
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    csr_clk = 0;
    #(0.37);
    forever #(2.0) csr_clk = ~csr_clk;
  end

  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.start_cycle(cycle);
  end

  always @(negedge clk)
    model.evaluate_bounds();

  // Main reset monitor
  always @(negedge clk) begin
    bit quiet;
    if (!rst_n) begin
      main_reset = 1;
      if (reset_fall_cycle <= reset_rise_cycle) begin
        reset_fall_cycle = cycle;
        block_ready = 0;
        fabric_reset();
        model.link_reset();
        model.memory = die_memory;
      end
    end else if (main_reset) begin
      main_reset = 0;
      reset_rise_cycle = cycle;
    end
    quiet = !rst_n ? cycle > reset_fall_cycle + 6 : !block_ready;
    if (quiet && reset_fall_cycle >= 0) begin
      if (fab_rsp_valid || adp_req_valid || adp_wdat_valid)
        report_error($sformatf("valid during reset: fab_rsp %b adp_req %b adp_wdat %b", fab_rsp_valid,
                               adp_req_valid, adp_wdat_valid));
      if (rst_n && adp_ready) begin
        if (!fab_req_ready || !fab_wdat_ready)
          report_error("adp_ready rose before the fabric ready signals");
        block_ready = 1;
      end else begin
        if (fab_req_ready || fab_wdat_ready || adp_ready)
          report_error($sformatf("ready during reset: fab_req %b fab_wdat %b adp %b", fab_req_ready,
                                 fab_wdat_ready, adp_ready));
        if (rst_n && cycle > reset_rise_cycle + 8)
          report_error($sformatf("block not ready %0d cycles after rst_n rose", cycle - reset_rise_cycle));
      end
    end
  end

  // Progress watchdog
  longint last_progress = 0;
  int last_progress_count = 0;
  always @(negedge clk) begin
    int progress;
    progress = model.total_responses + model.total_lines_issued + completions_sent + beats_sent;
    if (progress != last_progress_count || model.outstanding_items() == 0 || !block_ready) begin
      last_progress_count = progress;
      last_progress = cycle;
    end else if (cycle - last_progress > 5000 && !hold_beats && !hold_completions && !any_withheld()) begin
      report_error("no progress for 5000 cycles");
      model.report_outstanding();
      report_dies();
      finish_run();
    end
  end

  function automatic void report_dies();
    for (int d = 0; d < NUM_DIES; d++)
      $display("  die %0d: credits req %0d pw %0d rsp %0d, to send %0d %0d %0d, withheld %b%b%b, off %b%b%b", d,
               credit_req[d], credit_pw[d], credit_rsp[d], credits_to_send[d][0], credits_to_send[d][1],
               credits_to_send[d][2], withhold[d][0], withhold[d][1], withhold[d][2], credit_returns_off[d][0],
               credit_returns_off[d][1], credit_returns_off[d][2]);
    $display("  die work pending %0d, forced %0d, hold %b %b", die_work_pending(), forced_beats.size(), hold_beats,
             hold_completions);
  endfunction

  function automatic bit any_withheld();
    for (int d = 0; d < NUM_DIES; d++)
      for (int k = 0; k < 3; k++)
        if (withhold[d][k])
          return 1;
    return 0;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d responses, %0d lines issued, %0d read beats, %0d completions",
             test_name, seed, cycle, model.total_responses, model.total_lines_issued, beats_sent, completions_sent);
    $display("SUMMARY response bound checked %0d skipped %0d late %0d, worst %0d cycles", model.bound_checked,
             model.bound_skipped, model.bound_late, model.bound_worst);
    $display("SUMMARY first line bound checked %0d worst %0d", model.first_line_checked, model.first_line_worst);
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Register port
  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit err;
    bit aborted;
    csr.access(0, address, 0, data, err, aborted);
    if (err || aborted)
      report_error($sformatf("read of %03h: err %b aborted %b", address, err, aborted));
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    longint started;
    started = cycle;
    csr.access(1, address, data, rdata, err, aborted);
    if (err || aborted)
      report_error($sformatf("write of %03h: err %b aborted %b", address, err, aborted));
    model.register_write(address, data, started);
  endtask

  task automatic reg_expect_error(input bit write, input bit [11:0] address);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    csr.access(write, address, $urandom, rdata, err, aborted);
    if (!err || rdata != 0)
      report_error($sformatf("%s of unmapped %03h: err %b data %08h", write ? "write" : "read", address, err, rdata));
  endtask

  task automatic program_region(int region, bit [39:0] base, bit [39:0] limit, bit [31:0] control);
    bit [11:0] offset;
    offset = 12'h100 + 12'(region * 32);
    reg_write(offset + 12'h10, 0);
    reg_write(offset + 12'h00, base[31:0]);
    reg_write(offset + 12'h04, {24'h0, base[39:32]});
    reg_write(offset + 12'h08, limit[31:0]);
    reg_write(offset + 12'h0C, {24'h0, limit[39:32]});
    reg_write(offset + 12'h10, control);
  endtask

  task automatic program_map(int regions);
    for (int r = 0; r < regions; r++)
      if (standard_control(r) != 0)
        program_region(r, standard_base(r), standard_limit(r), standard_control(r));
  endtask

  // The register port sees the end of the main reset through its own synchroniser, up to three csr_clk edges
  // and one more to act, and ends every access before that with csr_err. Bring-up waits for those four edges,
  // so its first access never races the release.
  int csr_edges_after_main = 0;
  always @(posedge csr_clk)
    csr_edges_after_main = rst_n ? csr_edges_after_main + 1 : 0;

  task automatic wait_block_ready();
    int count;
    count = 0;
    while (!block_ready || !rst_n || csr_edges_after_main < 4) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        report_error("block never became ready");
        finish_run();
      end
    end
  endtask

  // Tests set up the die models first, so the initial credits follow their settings
  bit resets_released = 0;
  task automatic release_resets();
    resets_released = 1;
    #(30.0 + $urandom_range(999) / 100.0);
    rst_n = 1;
    #($urandom_range(999) / 100.0);
    csr_rst_n = 1;
  endtask

  task automatic bring_up(int regions);
    bit [31:0] id;
    if (!resets_released)
      release_resets();
    wait_block_ready();
    reg_read(REG_ID, id);
    if (id[15:0] != 16'h5A48 || id[31:24] != 8'd1)
      report_error($sformatf("ID reads %08h", id));
    model.num_regions = int'(id[23:16]);
    if (model.num_regions < 12 || model.num_regions > 24)
      report_error($sformatf("ID gives %0d regions, outside 12 to 24", model.num_regions));
    program_map(regions);
  endtask

  // ID as the design reports it; the region count is taken from the first read
  function automatic bit [31:0] id_value();
    return {8'h01, 8'(model.num_regions), 16'h5A48};
  endfunction

  function automatic bit [11:0] region_address(int region, int word);
    return 12'h100 + 12'(region * 32 + word * 4);
  endfunction

  // Traffic
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_below(int depth);
    while (request_queue.size() >= depth && !stop_traffic)
      @(posedge clk);
  endtask

  // Order in which two requests' first lines reached adp_req: 1 when first went first
  function automatic int model_issue_order(zha_request first, zha_request second);
    return first.first_issue_cycle >= 0 && first.first_issue_cycle < second.first_issue_cycle;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int count;
    count = 0;
    while (request_queue.size() != 0 || data_queue.size() != 0 || model.outstanding_items() != 0 ||
           model.incomplete_posted() != 0 || die_work_pending() != 0 || !block_ready) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        report_error("traffic did not drain");
        model.report_outstanding();
        finish_run();
      end
    end
    wait_cycles(16);
  endtask

  task automatic random_traffic(int requests, int first_stream, int last_stream, int read_pct, int posted_pct,
                                int unmapped_pct, int depth = 6);
    for (int i = 0; i < requests && !stop_traffic; i++) begin
      wait_queue_below(depth);
      if (stop_traffic)
        break;
      send_request(random_request(random_range(first_stream, last_stream), read_pct, posted_pct, unmapped_pct));
    end
  endtask

  // A page in a stream's window of an area whose home die is given
  function automatic bit [39:0] page_for_die(int area, int stream, int die);
    bit [39:0] page;
    bit mapped;
    bit [2:0] home;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      page = window_page(area, stream);
      model.lookup(page, mapped, home);
      if (mapped && home == 3'(die))
        return page;
    end
    report_error($sformatf("bench: no page for die %0d in area %0d", die, area));
    return 0;
  endfunction

  function automatic zha_request request_at(bit [1:0] opcode, int stream, bit [39:0] page, int line, int lines);
    return make_request(opcode, stream, {page, 12'h0} + 52'(line * 64), lines);
  endfunction

  task automatic check_counters();
    reg_check(REG_CNT_REQ, 32'(model.count_requests));
    reg_check(REG_CNT_RD, 32'(model.count_read_lines));
    reg_check(REG_CNT_WR, 32'(model.count_write_lines));
    reg_check(REG_CNT_RSP, 32'(model.count_responses));
    reg_check(REG_CNT_UNMAP, 32'(model.count_unmapped));
  endtask

  task automatic clear_counters();
    reg_write(REG_CNT_REQ, $urandom);
    reg_write(REG_CNT_RD, $urandom);
    reg_write(REG_CNT_WR, $urandom);
    reg_write(REG_CNT_RSP, $urandom);
    reg_write(REG_CNT_UNMAP, $urandom);
    model.clear_counts();
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_STATUS, 32'hF);
    reg_check(REG_ERR_STATUS, 0);
    model.clear_error_counts();
  endtask

  // Error status after traffic: bits follow what the model counted
  task automatic check_error_status();
    bit [31:0] status;
    reg_read(REG_ERR_STATUS, status);
    if (status[0] != (model.count_unmapped != 0) || status[1] != (model.count_die_errors != 0) ||
        status[2] != (model.count_last_mismatch != 0))
      report_error($sformatf("ERR_STATUS %08h with %0d unmapped lines, %0d die errors, %0d last mismatches",
                             status, model.count_unmapped, model.count_die_errors, model.count_last_mismatch));
    if (model.error_requests > 1 && !status[3])
      report_error($sformatf("ERR_STATUS %08h: overflow clear after %0d requests with errors", status,
                             model.error_requests));
    if (status[31:4] != 0)
      report_error($sformatf("ERR_STATUS %08h: unlisted bits set", status));
  endtask

  task automatic check_idle_status();
    reg_check(REG_STATUS, 32'h7);
    reg_check(REG_PO_OLDEST, 0);
  endtask

  // Main reset pulse from a random start; no clock edge is aligned with it
  task automatic pulse_main_reset(real length_ns);
    #($urandom_range(999) / 1000.0);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_csr_reset(real length_ns);
    #($urandom_range(999) / 1000.0);
    csr_rst_n = 0;
    #(length_ns);
    csr_rst_n = 1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    #($urandom_range(999) / 1000.0);
    rst_n = 0;
    csr_rst_n = 0;
    #(length_ns);
    rst_n = 1;
    csr_rst_n = 1;
  endtask

  `include "zha_tb_tests.svh"

  initial begin
    rst_n = 0;
    csr_rst_n = 0;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    seed_sources(seed);
    error_salt = $urandom;
    model = new();
    model.trace_bounds = $test$plusargs("trace_bounds");
    set_credits(4, 4, 8);
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

  // Transfers per port, for the workload's record
  int port_transfers[6];
  always @(negedge clk) begin
    port_transfers[0] += int'(fab_req_valid && fab_req_ready);
    port_transfers[1] += int'(fab_wdat_valid && fab_wdat_ready);
    port_transfers[2] += int'(adp_req_valid);
    port_transfers[3] += int'(adp_rsp_valid);
    port_transfers[4] += int'(adp_cpl_valid);
    port_transfers[5] += int'(fab_rsp_valid && fab_rsp_ready);
  end

  // Port trace with +trace_ports, sampled after the agents have driven the cycle's inputs
  initial trace_ports = $test$plusargs("trace_ports");
  always @(negedge clk)
    if (trace_ports && rst_n) begin
      #0.1;
      if (fab_req_valid && fab_req_ready)
        $display("%0d fab_req stream %0d op %0d tag %03h lines %0d", cycle, fab_req_hdr[6:3], fab_req_hdr[1:0],
                 fab_req_hdr[18:7], fab_req_hdr[76:71] + 1);
      if (adp_req_valid)
        $display("%0d adp_req die %0d kind %0d id %0d", cycle, adp_req_die, adp_req_hdr[1:0], adp_req_hdr[10:2]);
      if (adp_rsp_valid)
        $display("%0d adp_rsp slot %0d beat %0d bank %0d", cycle, adp_rsp_hdr[11:3], adp_rsp_hdr[12],
                 {adp_rsp_hdr[3], adp_rsp_hdr[12]});
      if (adp_cpl_valid)
        $display("%0d adp_cpl die %0d kind %0d id %0d", cycle, adp_cpl_hdr[2:0], adp_cpl_hdr[4:3], adp_cpl_hdr[13:5]);
      if (fab_rsp_valid && fab_rsp_ready)
        $display("%0d fab_rsp stream %0d tag %03h line %0d beat %0d status %0d%s", cycle, fab_rsp_hdr[15:12],
                 fab_rsp_hdr[11:0], fab_rsp_hdr[21:16], fab_rsp_hdr[22], fab_rsp_hdr[25:24],
                 fab_rsp_hdr[26] ? " write" : "");
    end

  // Stall watchdog: no transfer on any port for a long time
  longint last_activity = 0;
  always @(negedge clk) begin
    if ((fab_req_valid && fab_req_ready) || (fab_rsp_valid && fab_rsp_ready) || adp_req_valid || adp_rsp_valid ||
        adp_cpl_valid || csr_req || csr_ack || !rst_n || !block_ready)
      last_activity = cycle;
    else if (cycle > last_activity + 20000) begin
      report_error("stall: no transfer for 20000 cycles");
      model.report_outstanding();
      report_dies();
      finish_run();
    end
  end

  // Simulated-time limit, longer for the workload run's fresh starts
  initial begin
    int limit_us;
    #1;
    limit_us = test_name == "workload" ? 200 : 100;
    void'($value$plusargs("time_limit_us=%d", limit_us));
    #(limit_us * 1000.0 - 1.0);
    report_error("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
