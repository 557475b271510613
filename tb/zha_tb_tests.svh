// Zander-HA testbench: test sequences, included in zha_tb

// Registers, error log, address map cases and a register write during traffic
task automatic test_registers();
  bit [39:0] page;
  bit [31:0] data;
  zha_request request;
  bit [11:0] holes[$] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                          12'h2F4, 12'h41C, 12'h5FC, 12'hFFC};
  int field_regions[$];

  set_credits(4, 4, 8);
  bring_up(12);
  reg_check(REG_ID, id_value());
  check_idle_status();
  reg_check(REG_ERR_STATUS, 0);

  // The map ends after the last region that the ID register reports
  holes.push_back(region_address(model.num_regions - 1, 7));
  for (int k = 0; k < 5; k++)
    holes.push_back(region_address(model.num_regions, k));
  holes.push_back(region_address(24, 0));

  // Addresses outside the map
  foreach (holes[i]) begin
    reg_expect_error(0, holes[i]);
    reg_expect_error(1, holes[i]);
  end
  reg_expect_error(0, 12'h01B);

  // Read-only registers ignore writes
  reg_write(REG_ID, 32'hFFFF_FFFF);
  reg_write(REG_STATUS, 0);
  reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
  reg_write(REG_ERR_PAGE_LO, 32'hFFFF_FFFF);
  reg_write(REG_ERR_PAGE_HI, 32'hFFFF_FFFF);
  reg_write(REG_PO_OLDEST, 32'hFFFF_FFFF);
  reg_check(REG_ID, id_value());
  reg_check(REG_STATUS, 32'h7);
  reg_check(REG_ERR_INFO, 0);
  reg_check(REG_ERR_PAGE_LO, 0);
  reg_check(REG_ERR_PAGE_HI, 0);
  reg_check(REG_PO_OLDEST, 0);

  // Region registers keep only their fields. Every region is overwritten, the standard map is written back
  // afterwards, and the regions above 11 end up disabled.
  for (int r = 0; r < model.num_regions; r++)
    field_regions.push_back(r);
  foreach (field_regions[i]) begin
    int r;
    bit [11:0] offset;
    r = field_regions[i];
    offset = 12'h100 + 12'(r * 32);
    reg_write(offset + 12'h00, 32'hFFFF_FFFF);
    reg_write(offset + 12'h04, 32'hFFFF_FFFF);
    reg_write(offset + 12'h08, 32'hFFFF_FFFF);
    reg_write(offset + 12'h0C, 32'hFFFF_FFFF);
    reg_write(offset + 12'h10, 32'hFFFF_FFFE);
    reg_check(offset + 12'h00, 32'hFFFF_FFFF);
    reg_check(offset + 12'h04, 32'h0000_00FF);
    reg_check(offset + 12'h08, 32'hFFFF_FFFF);
    reg_check(offset + 12'h0C, 32'h0000_00FF);
    reg_check(offset + 12'h10, 32'h00FF_1F02);
    for (int k = 0; k < 5; k++) begin
      data = $urandom;
      if (k == 4)
        data[0] = 0;
      reg_write(offset + 12'(4 * k), data);
      reg_check(offset + 12'(4 * k), model.region_register(offset + 12'(4 * k)));
    end
  end
  program_map(12);
  for (int r = 0; r < 12; r++)
    for (int k = 0; k < 5; k++)
      reg_check(12'h100 + 12'(r * 32 + 4 * k), model.region_register(12'h100 + 12'(r * 32 + 4 * k)));

  // Counters clear on any write
  request = request_at(OP_READ, 1, window_page(0, 1), 0, 3);
  send_request(request);
  wait_quiet();
  check_counters();
  clear_counters();
  check_counters();

  // Die masks: every fold value of the 0x3F and 0x0A regions, one line each, with mapped and unmapped
  // lines mixed on one stream
  for (int fold = 0; fold < 8; fold++) begin
    for (int attempt = 0; attempt < 4000; attempt++) begin
      page = window_page(1, 2);
      if (fold_page(page, 0) == 3'(fold))
        break;
    end
    send_request(request_at(fold % 3 == 0 ? OP_WRITE : OP_READ, 2, page, random_range(0, 63), 1));
    for (int attempt = 0; attempt < 4000; attempt++) begin
      page = window_page(2, 2);
      if (fold_page(page, 1) == 3'(fold))
        break;
    end
    send_request(request_at(OP_READ, 2, page, random_range(0, 63), 2));
    send_request(request_at(fold % 2 ? OP_POSTED : OP_READ, 2, window_page(3 + fold % 4, 2), 3, 2));
  end
  send_request(request_at(OP_READ, 2, window_page(8, 2), 0, 1));
  send_request(request_at(OP_READ, 2, window_page(8, 12), 0, 1));
  send_request(request_at(OP_READ, 2, window_page(9, 2), 0, 1));
  send_request(request_at(OP_READ, 2, window_page(11, 2), 0, 8));
  send_request(request_at(OP_POSTED, 2, window_page(12, 2), 0, 8));
  send_request(request_at(OP_READ, 2, window_page(13, 2), 0, 8));
  wait_quiet();

  // The highest region maps area 10 for a while; with twelve regions it is region 11, which the standard map
  // already uses
  if (model.num_regions > 12) begin
    int unmapped_before;
    unmapped_before = model.count_unmapped;
    program_region(model.num_regions - 1, 40'hA000, 40'hAFFF, 32'h0090_0003);
    send_request(request_at(OP_READ, 2, window_page(10, 2), 0, 4));
    send_request(request_at(OP_WRITE, 2, window_page(10, 2), 8, 2));
    wait_quiet();
    reg_write(region_address(model.num_regions - 1, 4), 0);
    if (model.count_unmapped != unmapped_before)
      report_error($sformatf("region %0d did not map its pages", model.num_regions - 1));
  end

  // Requests across page and area boundaries, mapped and unmapped, with traffic on the same stream
  for (int area = 1; area <= 12; area++) begin
    page = 40'(area) * 40'h1000 - 1;
    send_request(request_at(OP_READ, 15, window_page(0, 15), 0, random_range(1, 8)));
    send_request(request_at(OP_READ, 15, page, 62, 4));
    send_request(request_at(OP_WRITE, 15, page, 60, 8));
    send_request(request_at(OP_POSTED, 15, page, 63, 2));
    send_request(request_at(OP_READ, 15, page, random_range(1, 63), 64));
    send_request(request_at(OP_READ, 15, window_page(0, 15), 0, random_range(1, 8)));
  end
  page = window_page(0, 9);
  send_request(request_at(OP_READ, 9, page, 62, 4));
  send_request(request_at(OP_WRITE, 9, page, 40, 40));
  send_request(request_at(OP_READ, 9, page, 1, 64));
  wait_quiet();
  check_counters();
  check_idle_status();

  // Error log: first error logged, later ones set overflow
  clear_errors();
  page = 40'h4321;
  request = request_at(OP_READ, 3, page, 5, 1);
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h1);
  reg_check(REG_ERR_INFO, {14'h0, 2'd0, 4'd3, request.tag});
  reg_check(REG_ERR_PAGE_LO, page[31:0]);
  reg_check(REG_ERR_PAGE_HI, {24'h0, page[39:32]});
  send_request(request_at(OP_WRITE, 4, 40'h4400, 0, 1));
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h9);
  reg_check(REG_ERR_INFO, {14'h0, 2'd0, 4'd3, request.tag});
  reg_write(REG_ERR_STATUS, 32'h8);
  reg_check(REG_ERR_STATUS, 32'h1);
  clear_errors();

  page = 40'hE5_8765_4321;
  request = request_at(OP_POSTED, 6, page, 63, 1);
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h1);
  reg_check(REG_ERR_INFO, {14'h0, 2'd3, 4'd6, request.tag});
  reg_check(REG_ERR_PAGE_LO, page[31:0]);
  reg_check(REG_ERR_PAGE_HI, {24'h0, page[39:32]});
  clear_errors();

  die_error_pct = 100;
  request = request_at(OP_READ, 7, window_page(0, 7), 9, 1);
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h2, 32'h7);
  reg_check(REG_ERR_INFO, {14'h0, 2'd0, 4'd7, request.tag});
  reg_check(REG_ERR_PAGE_LO, 0);
  reg_check(REG_ERR_PAGE_HI, 0);
  clear_errors();

  page = page_for_die(0, 8, 5);
  request = request_at(OP_POSTED, 8, page, 0, 1);
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h2);
  reg_check(REG_ERR_INFO, {14'h0, 2'd3, 4'd0, 12'd5});
  reg_check(REG_ERR_PAGE_LO, 0);
  clear_errors();

  request = request_at(OP_WRITE, 10, window_page(0, 10), 0, 1);
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h2);
  reg_check(REG_ERR_INFO, {14'h0, 2'd1, 4'd10, request.tag});
  die_error_pct = 0;
  clear_errors();

  request = request_at(OP_WRITE, 11, window_page(0, 11), 0, 3);
  request.bad_last = 1;
  send_request(request);
  send_request(request_at(OP_READ, 11, window_page(0, 11), 0, 3));
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'h4, 32'h7);
  reg_check(REG_ERR_INFO, {14'h0, 2'd1, 4'd11, request.tag});
  request = request_at(OP_POSTED, 12, window_page(1, 12), 0, 1);
  request.bad_last = 1;
  send_request(request);
  wait_quiet();
  reg_check(REG_ERR_STATUS, 32'hC);
  clear_errors();

  // Register writes during traffic: area 12 changes from interleaved over eight dies to die 3 alone
  clear_counters();
  excluded_area = 12;
  fork
    random_traffic(120, 0, 11, 50, 25, 0);
    begin
      wait_cycles(200);
      reg_write(REG_CNT_REQ, 0);
      for (int r = 12; r < 16 && r < model.num_regions; r++)
        program_region(r, 40'h10_0000 + 40'(r) * 40'h1000, 40'h10_0FFF + 40'(r) * 40'h1000, 32'h00FF_0003);
      if (model.num_regions == 12)
        program_region(5, 40'h10_5000, 40'h10_5FFF, 32'h00FF_0003);
      reg_write(12'h100 + 12'(11 * 32) + 12'h10, 0);
      reg_write(12'h100 + 12'(11 * 32) + 12'h10, 32'h0008_0001);
      for (int i = 0; i < 8; i++)
        send_request(request_at(i % 2 ? OP_READ : OP_WRITE, 13 + i % 3, window_page(12, 13 + i % 3), i, 4));
    end
  join
  wait_quiet();
  excluded_area = -1;
  reg_read(REG_CNT_REQ, data);
  if (data > 32'(model.count_requests))
    report_error($sformatf("CNT_REQ %0d after a clear during traffic, %0d requests in all", data,
                           model.count_requests));
  clear_counters();
  random_traffic(60, 0, 15, 50, 25, 10);
  wait_quiet();
  check_counters();
  check_error_status();
  check_idle_status();
endtask

// Random traffic with settings drawn from the seed
task automatic test_random();
  int unmapped_pct;
  int read_pct;
  int posted_pct;
  set_credits(random_range(1, 6), random_range(1, 6), random_range(1, 10));
  latency_min = random_range(0, 8);
  latency_max = latency_min + random_range(2, 60);
  credit_delay_max = random_range(0, 8);
  return_policy = random_range(0, 2);
  target_bank = random_range(0, 3);
  ready_mode = random_range(0, 2);
  ready_low_pct = random_range(5, 50);
  data_lead = random_range(0, 2);
  request_gap_pct = random_range(0, 40);
  data_gap_pct = random_range(0, 30);
  die_error_pct = (seed % 2 == 0) ? 30 : random_range(0, 4);
  unmapped_pct = random_range(3, 15);
  read_pct = random_range(30, 70);
  posted_pct = random_range(10, 40);
  $display("settings: latency %0d..%0d policy %0d ready %0d/%0d lead %0d gaps %0d/%0d errors %0d unmapped %0d",
           latency_min, latency_max, return_policy, ready_mode, ready_low_pct, data_lead, request_gap_pct,
           data_gap_pct, die_error_pct, unmapped_pct);
  bring_up(12);
  clear_errors();
  for (int phase = 0; phase < 6; phase++) begin
    random_traffic(70, 0, 15, read_pct, posted_pct, unmapped_pct);
    if (phase % 2 == 1) begin
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        send_request(random_request(random_range(0, 15), read_pct, posted_pct, 0));
        wait_quiet();
      end
    end
    ready_mode = random_range(0, 2);
    return_policy = random_range(0, 2);
  end
  wait_quiet();
  check_counters();
  check_error_status();
  check_idle_status();
endtask

// PO_OLDEST as the model predicts it
function automatic bit [31:0] oldest_posted_word();
  zha_line line;
  line = model.oldest_posted();
  if (line == null)
    return 0;
  return {1'b1, 4'h0, line.die, 2'h0, 6'(line.offset), line.request.stream, line.request.tag};
endfunction

// Posted-write credits from the bench while completions are held back, since the die models return a posted
// credit only with its completion
bit feed_posted_credits = 0;
always @(posedge clk)
  if (feed_posted_credits)
    for (int d = 0; d < NUM_DIES; d++)
      if (credit_pw[d] + credits_to_send[d][CREDIT_PW] < 8)
        credits_to_send[d][CREDIT_PW] += 8;

function automatic zha_request oldest_posted_request();
  zha_line line;
  line = model.oldest_posted();
  return line == null ? null : line.request;
endfunction

function automatic int unissued_write_lines();
  int count;
  count = 0;
  for (int d = 0; d < NUM_DIES; d++)
    count += model.unissued_writes[d].size();
  return count;
endfunction

// The order queue filled to all 512 entries with every posted completion held back, so that a 513th line
// waits, and then drained while one-line posted writes to dies 2 and 5 arrive one at a time. Their data beats
// come ahead of the header, so each line is split in the first cycle that its header is at the walker head,
// while the queue reads ahead one entry a cycle for the retiring head. An entry that took the previous
// line's die would leave the queue stuck once every completion is in, and release the ordered write at the
// end late or never.
task automatic case_order_queue_full();
  zha_request last_posted;
  zha_request request;
  zha_request drained[$];
  int saved_lead;
  int saved_request_gap;
  int saved_data_gap;
  longint start;

  saved_lead = data_lead;
  saved_request_gap = request_gap_pct;
  saved_data_gap = data_gap_pct;
  hold_completions = 1;
  for (int d = 0; d < NUM_DIES; d++)
    credit_returns_off[d][CREDIT_PW] = 1;
  feed_posted_credits = 1;

  // Fill
  for (int i = 0; i < 32; i++)
    send_request(request_at(OP_POSTED, i % 16, page_for_die(0, i % 16, i % 8), 0, 16));
  last_posted = request_at(OP_POSTED, 1, page_for_die(0, 1, 6), 20, 1);
  send_request(last_posted);
  start = cycle;
  while ((last_posted.accept_cycle < 0 || unissued_write_lines() > 1) && cycle < start + 4000)
    @(posedge clk);
  wait_cycles(100);
  if (unissued_write_lines() != 1 || last_posted.first_issue_cycle >= 0)
    report_error($sformatf("order queue full: %0d posted lines not issued, expected only the 513th",
                           unissued_write_lines()));
  if (model.incomplete_posted() - unissued_write_lines() != 512)
    report_error($sformatf("order queue full: %0d posted lines issued and not completed, expected 512",
                           model.incomplete_posted() - unissued_write_lines()));
  reg_check(REG_STATUS, 32'h1, 32'h3);
  reg_check(REG_PO_OLDEST, oldest_posted_word());

  // Drain, with new lines split while the head retires
  hold_completions = 0;
  data_lead = 1;
  request_gap_pct = 0;
  data_gap_pct = 0;
  wait_cycles(20);
  for (int i = 0; i < 64; i++) begin
    request = request_at(OP_POSTED, 12 + i % 4, page_for_die(0, 12 + i % 4, i % 2 ? 5 : 2), i / 2, 1);
    drained.push_back(request);
    send_request(request);
    wait_cycles(5);
  end

  // Completions held again once one of these lines is the oldest, so the head stops on exactly that line
  start = cycle;
  while (oldest_posted_request() != null && oldest_posted_request() != drained[40] && cycle < start + 4000)
    @(posedge clk);
  hold_completions = 1;
  wait_cycles(600);
  reg_check(REG_STATUS, {30'd0, oldest_posted_request() == null, 1'b1}, 32'h3);
  reg_check(REG_PO_OLDEST, oldest_posted_word());
  hold_completions = 0;

  // Drained
  start = cycle;
  while ((model.incomplete_posted() != 0 || request_queue.size() != 0 || data_queue.size() != 0) &&
         cycle < start + 4000)
    @(posedge clk);

  // The head retires only against a completion of its own die, so after the last completion it may still
  // retire one entry a cycle through the whole queue
  wait_cycles(600);
  reg_check(REG_STATUS, 32'h3, 32'h3);
  reg_check(REG_PO_OLDEST, 0);

  // An ordered write behind them all
  feed_posted_credits = 0;
  for (int d = 0; d < NUM_DIES; d++)
    credit_returns_off[d][CREDIT_PW] = 0;
  data_lead = saved_lead;
  request_gap_pct = saved_request_gap;
  data_gap_pct = saved_data_gap;
  request = request_at(OP_WRITE, 9, page_for_die(0, 9, 3), 0, 2);
  request.ordered = 1;
  send_request(request);
  wait_quiet();
  check_idle_status();
endtask

// Ordered writes, withheld credits and credit corner cases
task automatic test_ordering();
  bit [39:0] page;
  zha_request posted;
  zha_request ordered;
  zha_request other;
  zha_request behind;
  zha_request passing;
  zha_request later_write;
  zha_request request;
  bit [31:0] data;
  longint start;
  int coincident;
  longint pulse_cycles[$];
  longint issue_cycles[$];

  // Dies 3 and 4 get no posted-write credits yet
  set_credits(4, 4, 8);
  initial_credits[3][CREDIT_PW] = 0;
  initial_credits[4][CREDIT_PW] = 0;
  latency_min = 2;
  latency_max = 20;
  bring_up(12);

  // A posted write to die 3 is stuck, so the ordered write to die 5 behind it waits. The read of its stream
  // waits in the read walker, and the read of stream 6 queued behind that read waits with it.
  posted = request_at(OP_POSTED, 4, page_for_die(0, 4, 3), 7, 2);
  send_request(posted);
  wait_cycles(40);
  ordered = request_at(OP_WRITE, 5, page_for_die(0, 5, 5), 0, 2);
  ordered.ordered = 1;
  send_request(ordered);
  behind = request_at(OP_READ, 5, page_for_die(0, 5, 6), 0, 1);
  send_request(behind);
  other = request_at(OP_READ, 6, page_for_die(0, 6, 5), 0, 4);
  send_request(other);
  wait_cycles(300);
  if (ordered.accept_cycle < 0 || behind.accept_cycle < 0 || other.accept_cycle < 0)
    report_error("requests behind the ordered write were not accepted");
  if (ordered.first_issue_cycle >= 0 || behind.first_issue_cycle >= 0)
    report_error("the ordered write or the read of its stream went before the posted write completed");
  if (other.first_issue_cycle >= 0)
    report_error("a read of stream 6 passed a waiting read of stream 5 in the read walker");
  if (model.expected[5].size() != 2)
    report_error($sformatf("stream 5 has %0d responses outstanding, expected 2", model.expected[5].size()));
  reg_check(REG_STATUS, 32'h1, 32'h3);
  reg_check(REG_PO_OLDEST, {1'b1, 4'h0, 3'd3, 2'h0, 6'd0, posted.stream, posted.tag});

  // Release: the posted lines complete, then the ordered write and the read behind it go
  credits_to_send[3][CREDIT_PW] = 2;
  wait_quiet();
  if (behind.accept_cycle >= 0 && model_issue_order(ordered, behind) == 0)
    report_error("the read behind an ordered write left first");
  check_idle_status();

  // The same with die 4 stuck, but a read of stream 6 goes ahead of the read of stream 5. It passes the
  // ordered write, while the read of stream 7 behind the waiting read and a posted write of stream 8 wait.
  posted = request_at(OP_POSTED, 4, page_for_die(0, 4, 4), 0, 1);
  send_request(posted);
  wait_cycles(40);
  ordered = request_at(OP_WRITE, 5, page_for_die(0, 5, 5), 0, 1);
  ordered.ordered = 1;
  send_request(ordered);
  passing = request_at(OP_READ, 6, page_for_die(0, 6, 5), 0, 4);
  send_request(passing);
  behind = request_at(OP_READ, 5, page_for_die(0, 5, 6), 0, 2);
  send_request(behind);
  other = request_at(OP_READ, 7, page_for_die(0, 7, 1), 0, 1);
  send_request(other);
  later_write = request_at(OP_POSTED, 8, page_for_die(0, 8, 2), 0, 1);
  send_request(later_write);
  wait_cycles(300);
  if (model.expected[6].size() != 0)
    report_error("a read of stream 6 with no read of stream 5 ahead of it waited for an ordered write on stream 5");
  if (ordered.first_issue_cycle >= 0 || behind.first_issue_cycle >= 0)
    report_error("the ordered write or the read of its stream went before the posted write completed");
  if (other.first_issue_cycle >= 0)
    report_error("a read of stream 7 passed a waiting read of stream 5 in the read walker");
  if (later_write.first_issue_cycle >= 0)
    report_error("a posted write of stream 8 passed an earlier ordered write");
  credits_to_send[4][CREDIT_PW] = 2;
  wait_quiet();
  if (model_issue_order(ordered, behind) == 0 || model_issue_order(ordered, later_write) == 0)
    report_error("a request behind the ordered write left before it");
  check_idle_status();

  // Ordered posted writes behind posted writes to several dies, with other streams moving
  withhold[2][CREDIT_PW] = 1;
  withhold[7][CREDIT_PW] = 1;
  for (int i = 0; i < 6; i++)
    send_request(request_at(OP_POSTED, 8, page_for_die(0, 8, i % 2 ? 2 : 7), 0, 3));
  request = request_at(OP_POSTED, 9, page_for_die(0, 9, 1), 0, 4);
  request.ordered = 1;
  send_request(request);
  request = request_at(OP_WRITE, 9, page_for_die(0, 9, 2), 0, 2);
  request.ordered = 1;
  send_request(request);
  fork
    random_traffic(20, 10, 15, 60, 20, 5);
    begin
      wait_cycles(200);
      withhold[2][CREDIT_PW] = 0;
      wait_cycles(50);
      withhold[7][CREDIT_PW] = 0;
    end
  join
  wait_quiet();

  // Random traffic with frequent ordered writes and scarce posted credits
  set_credits(2, 1, 3);
  for (int i = 0; i < 80; i++) begin
    wait_queue_below(4);
    request = random_request(random_range(0, 15), 30, 50, 5);
    if (request.is_write() && $urandom_range(3) == 0)
      request.ordered = 1;
    send_request(request);
  end
  wait_quiet();

  // Request credits used up and returned in the same cycle: die 2 gets one credit, then one pulse a
  // cycle while a 16-line read waits, and no other returns
  rst_n = 0;
  #(25.0);
  rst_n = 1;
  set_credits(4, 4, 8);
  initial_credits[2][CREDIT_REQ] = 1;
  initial_credits[2][CREDIT_PW] = 1;
  bring_up(12);
  credit_returns_off[2][CREDIT_REQ] = 1;
  credit_returns_off[2][CREDIT_PW] = 1;
  page = window_page(9, 3);
  request = request_at(OP_READ, 3, page, 0, 16);
  send_request(request);
  start = cycle;
  while (model.unissued_reads[2].size() != 15 && cycle < start + 200)
    @(posedge clk);
  wait_cycles(6);
  credits_to_send[2][CREDIT_REQ] = 15;
  pulse_cycles.delete();
  issue_cycles.delete();
  for (int i = 0; i < 40; i++) begin
    @(negedge clk);
    #0.1;
    if (adp_crd_req[2])
      pulse_cycles.push_back(cycle);
    if (adp_req_valid && adp_req_die == 3'd2)
      issue_cycles.push_back(cycle);
  end
  // The first pulse lets a line be picked in the next cycle and reach adp_req two cycles later. A line on
  // adp_req in cycle m was picked in cycle m-2, when its credit was taken.
  if (pulse_cycles.size() == 0 || issue_cycles.size() == 0)
    report_error("die 2: no credit pulse or no line seen");
  else if (issue_cycles[0] != pulse_cycles[0] + 3)
    report_error($sformatf("die 2: first credit pulse in cycle %0d, first line on adp_req in cycle %0d, expected %0d",
                           pulse_cycles[0], issue_cycles[0], pulse_cycles[0] + 3));
  coincident = 0;
  foreach (pulse_cycles[i])
    foreach (issue_cycles[j])
      if (issue_cycles[j] == pulse_cycles[i] + 2)
        coincident++;
  $display("die 2: %0d of %0d credit pulses in a cycle in which a credit was taken, %0d lines", coincident,
           pulse_cycles.size(), issue_cycles.size());
  if (coincident == 0)
    report_error("no credit pulse arrived in a cycle in which a credit was taken");
  request = request_at(OP_POSTED, 3, window_page(9, 3), 0, 12);
  send_request(request);
  wait_cycles(40);
  credits_to_send[2][CREDIT_PW] = 11;
  wait_quiet();
  credit_returns_off[2][CREDIT_REQ] = 0;
  credit_returns_off[2][CREDIT_PW] = 0;
  credits_to_send[2][CREDIT_REQ] = 4;
  credits_to_send[2][CREDIT_PW] = 4;

  // Response credits withheld at die 4 hold its reads; other dies go on
  withhold[4][CREDIT_RSP] = 1;
  for (int i = 0; i < 4; i++)
    send_request(request_at(OP_READ, 0, page_for_die(0, 0, 4), 0, 8));
  fork
    random_traffic(20, 1, 14, 50, 25, 5);
    begin
      wait_cycles(300);
      withhold[4][CREDIT_RSP] = 0;
    end
  join
  wait_quiet();
  check_counters();
  check_idle_status();
  case_order_queue_full();
  check_counters();
endtask

// Latency bounds, fresh heads, fairness and bank conflicts
task automatic items_of(zha_request request, output zha_item items[$]);
  items.delete();
  foreach (model.expected[request.stream][i])
    if (model.expected[request.stream][i].request == request)
      items.push_back(model.expected[request.stream][i]);
endtask

task automatic wait_issued(zha_item items[$]);
  int count;
  foreach (items[i]) begin
    count = 0;
    while (!items[i].line.issued) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        report_error($sformatf("bench: %s never issued", items[i].line.describe()));
        return;
      end
    end
  end
endtask

// The completing beat of a line leaves within its bound plus an allowance
task automatic check_pair(zha_item item, int allowance);
  zha_line line;
  line = item.line;
  if (line.return_cycle < 0 || item.beats_out != 2)
    report_error($sformatf("bench: %s never completed", line.describe()));
  else if (item.out_cycle[line.completing_beat] > line.return_cycle + 7 + allowance)
    report_error($sformatf("completing beat of %s returned in cycle %0d left in cycle %0d", line.describe(),
                           line.return_cycle, item.out_cycle[line.completing_beat]));
endtask

// A read line that completed a head with no conflict leaves in the cycles of the latency table
task automatic check_stated_cycles(zha_item item);
  zha_line line;
  longint first;
  line = item.line;
  first = line.return_cycle + (line.completing_beat == 1 ? 6 : 7);
  if (item.beats_out != 2 || item.out_cycle[0] != first || item.out_cycle[1] != first + 1)
    report_error($sformatf("%s completed by beat %0d in cycle %0d left in cycles %0d and %0d, expected %0d and %0d",
                           line.describe(), line.completing_beat, line.return_cycle, item.out_cycle[0],
                           item.out_cycle[1], first, first + 1));
endtask

// Just after a falling edge, once the agents have driven this cycle's inputs; a beat forced now goes out on
// adp_rsp in the next cycle
task automatic settle();
  @(negedge clk);
  #0.2;
endtask

task automatic send_and_issue(zha_request request, output zha_item items[$]);
  send_request(request);
  while (request.accept_cycle < 0)
    @(posedge clk);
  items_of(request, items);
  if (request.opcode == OP_READ && request.lines > 0)
    wait_issued(items);
endtask

task automatic force_gap(int cycles);
  repeat (cycles) forced_beats.push_back(null);
endtask

task automatic wait_forced_out();
  while (forced_beats.size() != 0)
    @(posedge clk);
endtask

// Directed cases for the findings of the ordering models, one task each. Every case starts and ends with the
// block idle, with beats held and sent only as the case forces them.
task automatic model_findings();
  latency_min = 1;
  latency_max = 3;
  credit_delay_max = 0;
  ready_mode = 0;
  request_gap_pct = 0;
  data_gap_pct = 0;
  data_lead = 0;
  finding_same_cycle_write();
  finding_staged_compare();
  finding_head_bits();
  finding_split_at_start();
  finding_staged_other_beat();
  finding_short_lines();
  finding_held_tracker_entry();
  hold_beats = 0;
  hold_completions = 0;
endtask

// Finding 2: beats of one line in consecutive cycles, either order, make a fresh head
task automatic finding_same_cycle_write();
  zha_item lines[$];
  for (int order = 0; order < 2; order++) begin
    hold_beats = 1;
    send_and_issue(request_at(OP_READ, 3, window_page(0, 3), order, 1), lines);
    wait_cycles(8);
    settle();
    force_beat(lines[0].line, order);
    force_beat(lines[0].line, !order);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(lines[0]);
  end
endtask

// Lines picked by slot parity for the directed cases below. Every line issued for a case is kept with the
// stream that it belongs to, so that the lines ahead of a chosen head can be drained first.
zha_item case_lines[$];
int case_streams[$];

// Single-line reads on a stream until one has the given slot parity. A line of stream 14 after every other
// try moves the free list on, since a stream alone, or strictly alternating with another, may keep getting
// slots of one parity.
task automatic read_of_parity(int stream, bit parity, output zha_item found);
  zha_item items[$];
  found = null;
  for (int attempt = 0; attempt < 16 && found == null; attempt++) begin
    send_and_issue(request_at(OP_READ, stream, window_page(0, stream), attempt, 1), items);
    case_lines.push_back(items[0]);
    case_streams.push_back(stream);
    if (items[0].line.id[0] == parity)
      found = items[0];
    else if (attempt % 2 == 0)
      send_and_issue(request_at(OP_READ, 14, window_page(0, 14), attempt, 1), items);
  end
  if (found == null)
    report_error($sformatf("bench: no line of slot parity %0d on stream %0d", parity, stream));
endtask

// Both beats of every kept line that is ahead of the given head in its stream
task automatic drain_ahead_of(zha_item head);
  foreach (case_lines[n])
    if (case_streams[n] == head.request.stream && case_lines[n].line.request.number < head.line.request.number) begin
      force_beat(case_lines[n].line, 0);
      force_beat(case_lines[n].line, 1);
    end
endtask

// Finding 2, staged part: a beat written from staging counts for the compare only from the next cycle. X and Y
// are the heads of streams 12 and 13, of one slot parity. X has beat 1 in and gets beat 0 in cycle k-3, so it
// starts in cycle k. Y's beat 0 arrives in k-2, meets that read and is staged, and leaves staging in k+1, when
// Y's beat 1 (arrived in k) is in the east register. Y is then not fresh and may miss its bound by a cycle.
task automatic finding_staged_compare();
  zha_item first;
  zha_item second;
  hold_beats = 1;
  case_lines.delete();
  case_streams.delete();
  read_of_parity(12, 0, first);
  read_of_parity(13, 0, second);
  if (first == null || second == null) begin
    hold_beats = 0;
    wait_quiet();
    return;
  end
  drain_ahead_of(first);
  drain_ahead_of(second);
  force_beat(first.line, 1);
  force_gap(12);
  wait_forced_out();

  settle();
  force_beat(first.line, 0);
  force_beat(second.line, 0);
  force_gap(1);
  force_beat(second.line, 1);
  wait_forced_out();
  hold_beats = 0;
  wait_quiet();
  check_stated_cycles(first);
  if (!model.other_beat_late(second))
    report_error($sformatf("%s: beat 0 not staged by the read of %s", second.line.describe(), first.line.describe()));
  check_pair(second, 1);
  $display("finding 2: slots %0d and %0d; X started in %0d, Y completed in %0d and left in %0d",
           first.line.id, second.line.id, first.out_cycle[0] - 4, second.line.return_cycle,
           second.out_cycle[second.line.completing_beat]);
endtask

// Finding 4: the last beat of the second line is written in the cycle in which the first line starts, so the
// second line is ready as the new head and starts right after the first
task automatic finding_head_bits();
  zha_item lines[$];
  hold_beats = 1;
  send_and_issue(request_at(OP_READ, 4, window_page(0, 4), 0, 2), lines);
  force_beat(lines[0].line, 1);
  force_beat(lines[1].line, 0);
  force_gap(8);
  wait_forced_out();
  settle();
  force_beat(lines[0].line, 0);
  force_beat(lines[1].line, 1);
  wait_forced_out();
  hold_beats = 0;
  wait_quiet();
  check_stated_cycles(lines[0]);
  if (lines[1].out_cycle[0] != lines[0].out_cycle[1] + 1)
    report_error($sformatf("second line of stream 4 left in cycle %0d, the first line's last beat in %0d",
                           lines[1].out_cycle[0], lines[0].out_cycle[1]));
endtask

// Finding 5: with two lines outstanding and the first ready, a third line is split in the cycle in which the
// first starts. The offset between the third request and the start is swept, and a stream that stops fails
// on the drain time-out.
task automatic finding_split_at_start();
  zha_item lines[$];
  zha_item second[$];
  zha_item third[$];
  zha_request request;
  for (int offset = 0; offset < 6; offset++) begin
    hold_beats = 1;
    send_and_issue(request_at(OP_READ, 5, window_page(0, 5), 0, 1), lines);
    send_and_issue(request_at(OP_READ, 5, window_page(0, 5), 1, 1), second);
    force_beat(lines[0].line, 0);
    force_gap(6);
    wait_forced_out();
    request = request_at(OP_READ, 5, window_page(0, 5), 2, 1);
    send_request(request);
    while (request.accept_cycle < 0)
      settle();
    force_gap(offset);
    force_beat(lines[0].line, 1);
    items_of(request, third);
    wait_issued(third);
    force_beat(second[0].line, 0);
    force_beat(second[0].line, 1);
    force_beat(third[0].line, 1);
    force_beat(third[0].line, 0);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
  end
endtask

// Finding 6: line A of a stream starts, and the next line B has beat 1 staged behind A's second beat. B is
// ready only after its staged beat is written, and another stream's head completes on B's beat-1 bank at that
// time. A, B and the other head share a slot parity, found among lines of four streams allocated in turn.
task automatic finding_staged_other_beat();
  zha_item lines[4][$];
  zha_item items[$];
  zha_item first;
  zha_item next;
  zha_item head;
  int stream_a;
  int stream_b;
  int index_a;
  int index_b;
  hold_beats = 1;
  for (int round = 0; round < 6; round++)
    for (int s = 0; s < 4; s++) begin
      send_and_issue(request_at(OP_READ, 8 + s, window_page(0, 8 + s), round, 1), items);
      lines[s].push_back(items[0]);
    end
  stream_a = -1;
  for (int a = 0; a < 4 && stream_a < 0; a++)
    for (int i = 0; i + 1 < 6 && stream_a < 0; i++)
      if (lines[a][i].line.id[0] == lines[a][i + 1].line.id[0])
        for (int b = 0; b < 4 && stream_a < 0; b++)
          for (int j = 0; j < 6 && stream_a < 0; j++)
            if (b != a && lines[b][j].line.id[0] == lines[a][i].line.id[0]) begin
              stream_a = a;
              index_a = i;
              stream_b = b;
              index_b = j;
            end
  if (stream_a < 0) begin
    report_error("bench: no two lines of one stream and a third head of one slot parity");
    hold_beats = 0;
    wait_quiet();
    return;
  end

  // Drain what is ahead of the three lines
  for (int i = 0; i < index_a; i++) begin
    force_beat(lines[stream_a][i].line, 0);
    force_beat(lines[stream_a][i].line, 1);
  end
  for (int j = 0; j < index_b; j++) begin
    force_beat(lines[stream_b][j].line, 0);
    force_beat(lines[stream_b][j].line, 1);
  end
  first = lines[stream_a][index_a];
  next = lines[stream_a][index_a + 1];
  head = lines[stream_b][index_b];
  force_beat(first.line, 0);
  force_beat(head.line, 0);
  force_gap(12);
  wait_forced_out();

  // A's beat 1 in cycle k-2 starts A in cycle k; B's beat 1 in k-1, B's beat 0 in k, the head's beat 1 in k+2
  settle();
  force_beat(first.line, 1);
  force_beat(next.line, 1);
  force_beat(next.line, 0);
  force_gap(1);
  force_beat(head.line, 1);
  wait_forced_out();
  hold_beats = 0;
  wait_quiet();
  check_stated_cycles(first);

  // A starts in cycle k. B's staged beat 1 is written in k+2 at the earliest, so B starts in k+3 at the
  // earliest. Its ordinary start in k+3 is decided before the head's beat reaches the east register, and its
  // second read in k+4 then takes the bank that this beat writes in k+4, so the head's beat goes to staging.
  // The bound does not apply to that head, and the replay must see its beat as staged.
  if (next.out_cycle[0] - 4 < first.out_cycle[0] - 4 + 3 || next.out_cycle[0] - 4 > first.out_cycle[0] - 4 + 4)
    report_error($sformatf("%s started in cycle %0d, line A in %0d", next.line.describe(), next.out_cycle[0] - 4,
                           first.out_cycle[0] - 4));
  else if (next.out_cycle[0] - 4 == first.out_cycle[0] - 4 + 3 && !model.completing_beat_staged(head))
    report_error($sformatf("%s started in cycle %0d, but the beat of %s in the east register was not staged",
                           next.line.describe(), next.out_cycle[0] - 4, head.line.describe()));
  $display("finding 6: slots %0d %0d %0d; A started in %0d, B completed in %0d, started in %0d and left in %0d, %s",
           first.line.id, next.line.id, head.line.id, first.out_cycle[0] - 4, next.line.return_cycle,
           next.out_cycle[0] - 4, next.out_cycle[next.line.completing_beat],
           $sformatf("other head completed in %0d%s and left in %0d", head.line.return_cycle,
                     model.completing_beat_staged(head) ? " (staged)" : "", head.out_cycle[head.line.completing_beat]));
endtask

// Finding 7: two completed non-posted writes drain in one cycle each, and the read line behind them, whose
// beats are in, waits at most two cycles for its tracker entry
task automatic finding_short_lines();
  zha_item first[$];
  zha_item writes[2][$];
  zha_item read[$];
  zha_item items[$];
  hold_beats = 1;
  send_and_issue(request_at(OP_READ, 6, window_page(0, 6), 0, 1), first);
  for (int w = 0; w < 2; w++) begin
    send_and_issue(request_at(OP_WRITE, 6, window_page(0, 6), 8 + w, 1), items);
    writes[w] = items;
  end
  send_and_issue(request_at(OP_READ, 6, window_page(0, 6), 12, 1), read);
  force_beat(first[0].line, 0);
  force_beat(read[0].line, 0);
  force_beat(read[0].line, 1);
  wait_forced_out();
  while (writes[0][0].ready_cycle < 0 || writes[1][0].ready_cycle < 0)
    @(posedge clk);
  wait_cycles(8);
  settle();
  force_beat(first[0].line, 1);
  wait_forced_out();
  hold_beats = 0;
  wait_quiet();
  check_stated_cycles(first[0]);
  if (read[0].out_cycle[0] > writes[1][0].out_cycle[0] + 3)
    report_error($sformatf("read line left in cycle %0d after write completions in cycles %0d and %0d",
                           read[0].out_cycle[0], writes[0][0].out_cycle[0], writes[1][0].out_cycle[0]));
  $display("finding 7: first line out in %0d, completions in %0d and %0d, read line in %0d", first[0].out_cycle[1],
           writes[0][0].out_cycle[0], writes[1][0].out_cycle[0], read[0].out_cycle[0]);
endtask

// Finding 8: forwarding of a held tracker entry. Behind a read line L0, the stream gets an unmapped non-posted
// write W, which is complete at allocation and drains in one cycle, an unmapped read line U and a two-line
// read R, split back to back. L0's completing beat is swept so that in one attempt W starts in the cycle in
// which R's second line is allocated. W's start reads the tracker entry of R's first line, so the write of
// R's second line waits in the holding register when both lines have one parity, and U's start in the next
// cycle reads that held entry. Only R's slots are seen on adp_req, so the parity is counted for R alone.
task automatic finding_held_tracker_entry();
  zha_item base[$];
  zha_item reads[$];
  zha_request write;
  zha_request unmapped;
  zha_request request;
  int matched;
  matched = 0;
  for (int offset = 0; offset < 16; offset++) begin
    hold_beats = 1;
    send_and_issue(request_at(OP_READ, 7, window_page(0, 7), offset, 1), base);
    force_beat(base[0].line, 0);
    force_gap(6);
    wait_forced_out();
    write = request_at(OP_WRITE, 7, window_page(4, 7), 0, 1);
    unmapped = request_at(OP_READ, 7, window_page(5, 7), 0, 1);
    request = request_at(OP_READ, 7, window_page(0, 7), 32, 2);
    send_request(write);
    send_request(unmapped);
    send_request(request);
    while (write.accept_cycle < 0)
      settle();
    force_gap(offset % 8);
    force_beat(base[0].line, 1);
    while (request.accept_cycle < 0)
      @(posedge clk);
    items_of(request, reads);
    wait_issued(reads);
    if (reads[0].line.id[0] == reads[1].line.id[0])
      matched++;
    force_beat(reads[0].line, 0);
    force_beat(reads[0].line, 1);
    force_beat(reads[1].line, 1);
    force_beat(reads[1].line, 0);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
  end
  $display("finding 8: %0d of 16 attempts with both lines of R in one slot parity", matched);
  if (matched < 4)
    report_error($sformatf("bench: only %0d attempts reached the held tracker entry case", matched));
endtask

// A read line R right behind a non-posted write W of its stream, with R's beat 1 alone in the east register
// around the cycle in which W starts. W uses one drain cycle, so the drain is free again at once, and R must
// not start before its beat 0 is in. The offset from W's completion to R's beat 1 is swept on two streams.
task automatic case_read_behind_write();
  zha_item reads[$];
  zha_request write;
  int stream;
  for (int attempt = 0; attempt < 16; attempt++) begin
    stream = attempt < 8 ? 7 : 2;
    hold_beats = 1;
    hold_completions = 1;
    write = request_at(OP_WRITE, stream, window_page(0, stream), attempt, 1);
    send_request(write);
    send_and_issue(request_at(OP_READ, stream, window_page(0, stream), 8 + attempt, 1), reads);
    while (write.first_issue_cycle < 0)
      @(posedge clk);
    wait_cycles(8);
    settle();
    hold_completions = 0;
    force_gap(attempt % 8);
    force_beat(reads[0].line, 1);
    force_gap(10);
    force_beat(reads[0].line, 0);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
  end
endtask

// A staged beat waits while newer beats write its bank. X, Y and one or two lines F of a third stream share a
// slot parity. X has beat 1 in and gets beat 0 in cycle a, so it starts in a+3. Y's beat 0 arrives in a+1 and
// is staged by that read, and F's beats 0 write the bank from a+4. In the first two rounds Y's beat 1 arrives
// in a+3, while Y's beat 0 is still staged, so Y must not be fresh and must not read the bank before its beat
// is written. Both rounds use one parity, so that the beat goes to each staging entry in turn. In the last
// round the head Z of stream 0, of the same parity, is completed by beat 1 in a+4 while the unrelated staged
// beat waits, and Z must still leave in its stated cycles.
task automatic case_staging_held();
  int streams[3][3] = '{'{5, 4, 6}, '{5, 4, 6}, '{12, 11, 13}};
  zha_item heads[3];
  zha_item fillers[2];
  zha_item last;
  bit parity;
  for (int round = 0; round < 3; round++) begin
    parity = round == 2;
    hold_beats = 1;
    case_lines.delete();
    case_streams.delete();
    read_of_parity(streams[round][0], parity, heads[0]);
    read_of_parity(streams[round][1], parity, heads[1]);
    read_of_parity(streams[round][2], parity, fillers[0]);
    heads[2] = null;
    fillers[1] = null;
    if (round == 2) begin
      read_of_parity(streams[round][2], parity, fillers[1]);
      read_of_parity(0, parity, heads[2]);
    end
    if (heads[0] == null || heads[1] == null || fillers[0] == null || (round == 2 && (fillers[1] == null ||
        heads[2] == null))) begin
      hold_beats = 0;
      wait_quiet();
      return;
    end

    // Drain what is ahead of X, Y and Z, and send X's beat 1 and Z's beat 0
    foreach (heads[k])
      if (heads[k] != null)
        drain_ahead_of(heads[k]);
    force_beat(heads[0].line, 1);
    if (heads[2] != null)
      force_beat(heads[2].line, 0);
    force_gap(12);
    wait_forced_out();

    settle();
    force_beat(heads[0].line, 0);
    force_beat(heads[1].line, 0);
    foreach (fillers[i])
      if (fillers[i] != null)
        force_beat(fillers[i].line, 0);
    if (heads[2] != null)
      force_beat(heads[2].line, 1);
    force_beat(heads[1].line, 1);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(heads[0]);
    if (heads[2] != null)
      check_stated_cycles(heads[2]);
    last = heads[1];
    $display("staging held: slots %0d %0d, Y completed in %0d and left in %0d", heads[0].line.id, last.line.id,
             last.line.return_cycle, last.out_cycle[last.line.completing_beat]);
  end
endtask

// A write's status is kept in the slot map when the write completes while read lines of its stream are ahead
// of it, and the drain reads it from there. Each round has four writes, whose slots are taken one after another
// from the free list and so come in both parities. The first rounds cross from a mapped page into an unmapped
// one (status 1), the others have die errors (status 2).
task automatic case_write_status_deep();
  zha_item reads[$];
  zha_request writes[4];
  zha_item items[$];
  for (int round = 0; round < 4; round++) begin
    hold_beats = 1;
    for (int line = 0; line < 2 + round % 2; line++)
      send_and_issue(request_at(OP_READ, 9, window_page(0, 9), line, 1), reads);
    if (round >= 2)
      die_error_pct = 100;
    for (int w = 0; w < 4; w++) begin
      if (round < 2)
        writes[w] = request_at(OP_WRITE, 9, 40'h3FFF, 63 - w, 4);
      else
        writes[w] = request_at(OP_WRITE, 9, window_page(0, 9), 4 * w, 2);
      send_request(writes[w]);
    end
    while (writes[3].accept_cycle < 0)
      @(posedge clk);
    die_error_pct = 0;
    for (int w = 0; w < 4; w++) begin
      items_of(writes[w], items);
      while (items[0].ready_cycle < 0)
        @(posedge clk);
    end
    wait_cycles(8);
    hold_beats = 0;
    wait_quiet();
  end
endtask

// A staged beat 1 waits while its bank is busy, and the heads around it keep their stated cycles. X, Y, W and
// Z are the heads of streams 5, 4, 6 and 0, and F a line of stream 12, all of one slot parity, with beat 0 of
// X, W and Z already in. X's beat 1 arrives in cycle a and X starts at once. Y's beat 1 arrives in a+1 and is
// staged by X's second read. W's beat 1 in a+2 writes the bank and starts W, Y's beat 0 arrives in a+3 while
// W's second read has the bank, and F's beat 1 in a+4 writes it again. Y is neither fresh nor ready before its
// beat 1 leaves staging. Z's beat 1 in a+5 finds the drain free and must start at once, although an unrelated
// beat waits in staging. Two rounds of each parity send Y's beat to each staging entry in turn.
task automatic case_staging_busy_bank();
  int streams[5] = '{5, 4, 6, 0, 12};
  zha_item chosen[5];
  bit complete;
  for (int round = 0; round < 4; round++) begin
    hold_beats = 1;
    case_lines.delete();
    case_streams.delete();
    complete = 1;
    foreach (streams[k]) begin
      read_of_parity(streams[k], round >= 2, chosen[k]);
      if (chosen[k] == null)
        complete = 0;
    end
    if (!complete) begin
      hold_beats = 0;
      wait_quiet();
      return;
    end

    // Drain what is ahead of the four heads, and send beat 0 of X, W and Z
    for (int k = 0; k < 4; k++)
      drain_ahead_of(chosen[k]);
    force_beat(chosen[0].line, 0);
    force_beat(chosen[2].line, 0);
    force_beat(chosen[3].line, 0);
    force_gap(12);
    wait_forced_out();

    settle();
    force_beat(chosen[0].line, 1);
    force_beat(chosen[1].line, 1);
    force_beat(chosen[2].line, 1);
    force_beat(chosen[1].line, 0);
    force_beat(chosen[4].line, 1);
    force_beat(chosen[3].line, 1);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(chosen[0]);
    check_stated_cycles(chosen[2]);
    check_stated_cycles(chosen[3]);
  end
endtask

// Every free slot in turn holds a non-posted write that completes while a held read line of its stream is
// ahead of it, so that each slot's status bits in the slot map are written by a completion and read by the
// drain. Each write has one mapped line and one on an unmapped page (status 1).
task automatic case_deep_write_every_slot();
  zha_item reads[$];
  int pending;
  hold_beats = 1;
  send_and_issue(request_at(OP_READ, 10, window_page(0, 10), 0, 1), reads);
  for (int w = 0; w < 470; w++) begin
    wait_queue_below(4);
    send_request(request_at(OP_WRITE, 10, 40'h3FFF, 63, 2));
  end
  do begin
    @(posedge clk);
    pending = request_queue.size() + data_queue.size();
    foreach (model.expected[10][i])
      if (model.expected[10][i].write && model.expected[10][i].ready_cycle < 0)
        pending++;
  end while (pending != 0);
  wait_cycles(8);
  hold_beats = 0;
  wait_quiet();
endtask

// Streams for the sweeps below in turn. Stream 14 is left out because read_of_parity uses it to move the free
// list on, and its lines stay held ahead of any head of stream 14.
function automatic int sweep_stream(int index);
  return index % 15 < 14 ? index % 15 : 15;
endfunction

// Waits until each chosen line is the oldest response of its stream, so that the lines ahead have left
task automatic wait_heads(zha_item items[$]);
  int count;
  foreach (items[k]) begin
    count = 0;
    while (model.expected[items[k].request.stream].size() != 0 &&
           model.expected[items[k].request.stream][0] != items[k]) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        report_error($sformatf("bench: %s never became the head of its stream", items[k].line.describe()));
        return;
      end
    end
  end
endtask

// A head completed by a beat that goes to staging is not ready until the beat is written. X, Y and F are the
// heads of three streams of one slot parity, with beat 0 of X and Y in. X's beat 1 arrives in cycle a and X
// starts at once. Y's beat 1 completes Y in a+1 and is staged by X's second read. F's beat 1 in a+2 writes the
// same bank and keeps Y's beat in staging for another cycle, so a Y that started as soon as the drain is free
// would read its beat 1 before it is written. Every stream but 14 takes the place of Y once in each parity.
task automatic case_staged_completion();
  zha_item chosen[3];
  zha_item heads[$];
  bit parity;
  bit complete;
  for (int round = 0; round < 30; round++) begin
    parity = round >= 15;
    hold_beats = 1;
    case_lines.delete();
    case_streams.delete();
    complete = 1;
    for (int k = 0; k < 3; k++) begin
      read_of_parity(sweep_stream(round + 16 - k), parity, chosen[k]);
      if (chosen[k] == null)
        complete = 0;
    end
    if (!complete) begin
      hold_beats = 0;
      wait_quiet();
      return;
    end

    // Drain what is ahead of X, Y and F, and send beat 0 of X and Y
    heads.delete();
    foreach (chosen[k]) begin
      drain_ahead_of(chosen[k]);
      heads.push_back(chosen[k]);
    end
    force_beat(chosen[0].line, 0);
    force_beat(chosen[1].line, 0);
    force_gap(4);
    wait_forced_out();
    wait_heads(heads);
    wait_cycles(8);

    settle();
    force_beat(chosen[0].line, 1);
    force_beat(chosen[1].line, 1);
    force_beat(chosen[2].line, 1);
    force_gap(6);
    force_beat(chosen[2].line, 0);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(chosen[0]);
    if (!model.completing_beat_staged(chosen[1]))
      report_error($sformatf("%s: completing beat not staged by the read of %s", chosen[1].line.describe(),
                             chosen[0].line.describe()));
  end
endtask

// A ready start reads only the bank of its own line. X and H are the heads of two streams of one slot parity and
// P the head of a stream of the other, with beat 0 of X and P in. X's beat 1 arrives in cycle a and X starts at
// once. P's beat 1 completes P in a+1 while the drain is busy, so P starts as a ready head two cycles later. H's
// beat 0 arrives in a+2, for the bank of the other parity, and is written while P reads. H's beat 1 in a+4 finds
// the drain free, so H starts at once and leaves in its stated cycles. Every stream but 14 takes the place of P
// once in each parity.
task automatic case_ready_start_bank();
  zha_item chosen[3];
  zha_item heads[$];
  bit parity;
  bit complete;
  for (int round = 0; round < 30; round++) begin
    parity = round >= 15;
    hold_beats = 1;
    case_lines.delete();
    case_streams.delete();
    complete = 1;
    for (int k = 0; k < 3; k++) begin
      read_of_parity(sweep_stream(round + 16 - k), parity ^ (k == 1), chosen[k]);
      if (chosen[k] == null)
        complete = 0;
    end
    if (!complete) begin
      hold_beats = 0;
      wait_quiet();
      return;
    end

    // Drain what is ahead of X, P and H, and send beat 0 of X and P
    heads.delete();
    foreach (chosen[k]) begin
      drain_ahead_of(chosen[k]);
      heads.push_back(chosen[k]);
    end
    force_beat(chosen[0].line, 0);
    force_beat(chosen[1].line, 0);
    force_gap(4);
    wait_forced_out();
    wait_heads(heads);
    wait_cycles(8);

    settle();
    force_beat(chosen[0].line, 1);
    force_beat(chosen[1].line, 1);
    force_beat(chosen[2].line, 0);
    force_gap(1);
    force_beat(chosen[2].line, 1);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(chosen[0]);
    check_stated_cycles(chosen[2]);
    if (chosen[1].out_cycle[0] != chosen[0].out_cycle[1] + 1)
      report_error($sformatf("%s left in cycle %0d, the line ahead of it in %0d", chosen[1].line.describe(),
                             chosen[1].out_cycle[0], chosen[0].out_cycle[1]));
  end
endtask

// Full staging on a beat-0 bank. Heads X, X' and X'' of streams 5, 6 and 7 have beat 1 in, and lines F1 to F3 of
// stream 12 do not, all of one slot parity, so that every beat below goes to the same bank. X's beat 0 in cycle
// a starts X in a+3, and F1's beat 0 in a+1 is staged by that read. X' completes in a+2 and starts in a+5, when
// F2's beat 0 (a+3) fills the staging. X'' completes in a+4 and wants the bank in a+7, when F3's beat 0 (a+5)
// meets full staging and takes the bank, so X'' must wait a cycle. Both parities are run.
task automatic case_staging_full();
  int streams[3] = '{5, 6, 7};
  zha_item heads[3];
  zha_item fillers[3];
  bit complete;
  for (int parity = 0; parity < 2; parity++) begin
    hold_beats = 1;
    case_lines.delete();
    case_streams.delete();
    complete = 1;
    for (int k = 0; k < 3; k++) begin
      read_of_parity(streams[k], parity[0], heads[k]);
      read_of_parity(12, parity[0], fillers[k]);
      if (heads[k] == null || fillers[k] == null)
        complete = 0;
    end
    if (!complete) begin
      hold_beats = 0;
      wait_quiet();
      return;
    end

    // Drain what is ahead of the heads, and send their beats 1
    foreach (heads[k])
      drain_ahead_of(heads[k]);
    foreach (heads[k])
      force_beat(heads[k].line, 1);
    force_gap(12);
    wait_forced_out();

    settle();
    for (int k = 0; k < 3; k++) begin
      force_beat(heads[k].line, 0);
      force_beat(fillers[k].line, 0);
    end
    force_gap(8);
    foreach (fillers[k])
      force_beat(fillers[k].line, 1);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    check_stated_cycles(heads[0]);
  end
endtask

// Continues the case of every reorder slot in use. Most beats of stream 3 come back long before their lines
// drain, so the heads take their arrived and error bits from the slot map. The lines in slots 320 to 351 keep
// one beat back (beat 0 in even slots, beat 1 in odd ones) while the others drain, and 32 one-line non-posted
// writes on streams 8 to 15 take the slots that free up and complete. A line whose beat is withheld must wait
// as the head of its stream until that beat arrives, which we send some cycles after it becomes the head, in
// stream order. A write completion marks only its own slot in the slot map, or one of these lines leaves early
// or loses its error status.
task automatic case_withheld_beats();
  zha_item targets[$];
  zha_beat_event withheld[$];
  zha_item item;
  int count;

  // Beat 1 of every line in an odd slot reports a die error, which the slot map keeps until the line's look-up
  foreach (model.expected[3][i]) begin
    item = model.expected[3][i];
    if (item.line.issued && item.line.id[0] && item.line.die_error == 2'b00) begin
      item.line.die_error = 2'b10;
      item.status = 2'd2;
      model.count_die_errors++;
    end
  end
  foreach (pending_beats[i])
    if (pending_beats[i].line.request.stream == 3 && pending_beats[i].beat && pending_beats[i].line.die_error[1])
      pending_beats[i].status = injected_code(pending_beats[i].line.line_address);

  foreach (model.expected[3][i])
    if (model.expected[3][i].line.issued && model.expected[3][i].line.id >= 320 &&
        model.expected[3][i].line.id <= 351)
      targets.push_back(model.expected[3][i]);
  foreach (targets[k])
    foreach (pending_beats[i])
      if (pending_beats[i].line == targets[k].line && pending_beats[i].beat == targets[k].line.id[0]) begin
        withheld.push_back(pending_beats[i]);
        pending_beats.delete(i);
        break;
      end
  if (targets.size() < 16 || withheld.size() != targets.size())
    report_error($sformatf("bench: %0d lines of stream 3 in slots 320 to 351, %0d beats withheld", targets.size(),
                           withheld.size()));
  hold_beats = 0;
  for (int w = 0; w < 32; w++)
    send_request(request_at(OP_WRITE, 8 + w % 8, window_page(0, 8 + w % 8), w / 8, 1));

  foreach (targets[k]) begin
    count = 0;
    while (model.expected[3].size() != 0 && model.expected[3][0] != targets[k] && targets[k].beats_out == 0 &&
           count < 5000) begin
      @(posedge clk);
      count++;
    end
    wait_cycles(8);
    forced_beats.push_back(withheld[k]);
  end
  wait_quiet();
endtask

// A non-posted write W and two one-line reads R1 and R2 on one stream. R1's beats and R2's beat 0 are in
// before W's completion, and R2's beat 1 follows the completion after an offset that is swept. W drains in
// one cycle and R1 starts in the next, so the tracker read for R2, issued at W's start, can arrive after R2's
// beat 1. R2 then leaves up to two cycles past the 7-cycle bound, which the model counts as late.
task automatic case_tracker_wait();
  zha_request write;
  zha_item first[$];
  zha_item second[$];
  int late_before;
  int latency;
  int worst;
  late_before = model.bound_late;
  worst = 0;
  for (int offset = 0; offset < 8; offset++) begin
    hold_beats = 1;
    hold_completions = 1;
    write = request_at(OP_WRITE, 11, window_page(0, 11), offset, 1);
    send_request(write);
    send_and_issue(request_at(OP_READ, 11, window_page(0, 11), 8 + offset, 1), first);
    send_and_issue(request_at(OP_READ, 11, window_page(0, 11), 16 + offset, 1), second);
    while (write.first_issue_cycle < 0)
      @(posedge clk);
    force_beat(first[0].line, 0);
    force_beat(first[0].line, 1);
    force_beat(second[0].line, 0);
    wait_forced_out();
    wait_cycles(8);

    settle();
    hold_completions = 0;
    force_gap(offset);
    force_beat(second[0].line, 1);
    wait_forced_out();
    hold_beats = 0;
    wait_quiet();
    // R2 is the oldest slot of its stream once R1 has started, four cycles before its first beat leaves
    latency = int'(second[0].out_cycle[1] - second[0].line.return_cycle);
    if (first[0].out_cycle[0] - 4 <= second[0].line.return_cycle && latency > worst)
      worst = latency;
    $display("tracker wait, offset %0d: R1 left in %0d and %0d, R2 completed in %0d and left in %0d (%0d cycles)",
             offset, first[0].out_cycle[0], first[0].out_cycle[1], second[0].line.return_cycle,
             second[0].out_cycle[1], latency);
  end
  $display("tracker wait: R2 as the oldest slot left after at most %0d cycles, %0d counted late", worst,
           model.bound_late - late_before);
  if (model.bound_late == late_before)
    report_error("bench: no attempt reached the tracker wait after a write completion");
endtask

task automatic test_latency();
  longint ready;
  zha_request request;
  zha_request first;
  zha_request second;
  zha_item lines[$];
  zha_item other[$];
  zha_item third[$];
  zha_item item;
  int checked_before;
  int issued_before;
  int outstanding;
  longint last_issue;
  bit [39:0] page;

  set_credits(8, 8, 63);
  latency_min = 1;
  latency_max = 3;
  credit_delay_max = 0;
  ready_mode = 0;
  request_gap_pct = 0;
  data_gap_pct = 0;
  bring_up(12);

  // First line on an idle block: reads, writes with data before and after the header
  for (int i = 0; i < 24; i++) begin
    data_lead = i % 3 == 0 ? 1 : 0;
    request = random_request(random_range(0, 15), 50, 25, 0);
    if (i % 3 == 2) begin
      data_lead = 0;
      send_request(request);
      wait_cycles(1);
    end else
      send_request(request);
    wait_quiet();
  end
  if (model.first_line_checked < 16)
    report_error($sformatf("first line bound checked on %0d requests only", model.first_line_checked));

  // Single lines, both beat orders: every completing beat within 7 cycles
  checked_before = model.bound_checked;
  for (int i = 0; i < 24; i++) begin
    beat1_first = i % 2;
    latency_min = i % 4;
    latency_max = latency_min + 2;
    send_request(request_at(OP_READ, i % 16, window_page(0, i % 16), i, 1));
    wait_quiet();
  end
  beat1_first = 0;
  if (model.bound_checked < checked_before + 20)
    report_error($sformatf("response bound checked on %0d of 24 lines", model.bound_checked - checked_before));

  // Two streams completing heads in consecutive cycles: the later leaves at most two cycles after its bound
  for (int variant = 0; variant < 4; variant++) begin
    hold_beats = 1;
    first = request_at(OP_READ, 1, window_page(0, 1), 0, 1);
    second = request_at(OP_READ, 2, window_page(0, 2), 0, 1);
    send_request(first);
    send_request(second);
    wait_cycles(2);
    while (first.accept_cycle < 0 || second.accept_cycle < 0)
      @(posedge clk);
    items_of(first, lines);
    items_of(second, other);
    wait_issued(lines);
    wait_issued(other);
    if (variant == 0)
      reg_check(REG_STATUS, 32'h3);
    wait_cycles(4);
    force_beat(lines[0].line, variant >= 2);
    force_beat(other[0].line, variant >= 2);
    force_beat(lines[0].line, variant < 2);
    force_beat(other[0].line, variant < 2);
    hold_beats = 0;
    wait_quiet();
    check_pair(lines[0], 0);
    check_pair(other[0], 2);

    // The earlier head leaves in its stated cycles: with beat 0 completing (finding 1 of the ordering models),
    // the later head's rule for its own cycle 2 must not hold it back
    check_stated_cycles(lines[0]);
  end

  model_findings();
  case_read_behind_write();
  case_staging_held();
  case_staging_busy_bank();
  case_staging_full();
  case_write_status_deep();
  case_deep_write_every_slot();
  case_staged_completion();
  case_ready_start_bank();
  case_tracker_wait();

  // Fairness: a ready head waits while two streams complete fresh heads every other cycle
  hold_beats = 1;
  first = request_at(OP_READ, 5, page_for_die(0, 5, 1), 0, 1);
  request = request_at(OP_READ, 6, page_for_die(0, 6, 2), 0, 20);
  second = request_at(OP_READ, 7, page_for_die(0, 7, 3), 0, 20);
  send_request(first);
  send_request(request);
  send_request(second);
  while (first.accept_cycle < 0 || request.accept_cycle < 0 || second.accept_cycle < 0)
    @(posedge clk);
  items_of(first, lines);
  items_of(request, other);
  items_of(second, third);
  wait_issued(lines);
  wait_issued(other);
  wait_issued(third);
  force_beat(lines[0].line, 0);
  foreach (other[i])
    force_beat(other[i].line, 0);
  foreach (third[i])
    force_beat(third[i].line, 0);
  wait_cycles(60);
  force_beat(other[0].line, 1);
  force_beat(lines[0].line, 1);
  force_beat(third[0].line, 1);
  for (int i = 1; i < 20; i++) begin
    forced_beats.push_back(null);
    force_beat(other[i].line, 1);
    forced_beats.push_back(null);
    force_beat(third[i].line, 1);
  end
  hold_beats = 0;
  wait_quiet();
  // A completing beat that the other streams' reads send to staging stays there while they keep its bank
  // busy, and the head is ready only once the beat is written, two cycles later than usual at the earliest
  item = lines[0];
  ready = item.ready_cycle;
  if (model.completing_beat_staged(item))
    ready = model.completing_write_cycle(item, item.out_cycle[0]) - 2;
  if (item.out_cycle[0] > ready + 24)
    report_error($sformatf("ready head of stream 5 ready in cycle %0d (beat written in %0d) left in cycle %0d",
                           item.ready_cycle, ready + 2, item.out_cycle[0]));
  $display("fairness: ready head waited %0d cycles after its beat came in, %0d after it was written",
           item.out_cycle[0] - item.ready_cycle, item.out_cycle[0] - ready - 2);

  // One stream draining while fresh allocations complete at once
  latency_min = 0;
  latency_max = 1;
  for (int i = 0; i < 60; i++) begin
    send_request(request_at(OP_READ, 0, window_page(0, 0), i % 64, 1));
    if (i % 4 == 0)
      send_request(request_at(OP_READ, 1 + i % 3, window_page(0, 1 + i % 3), 0, random_range(1, 6)));
  end
  wait_quiet();

  // A write with a die error just before must leave no status behind for the reads that follow
  die_error_pct = 100;
  request = request_at(OP_WRITE, 3, window_page(0, 3), 0, 1);
  send_request(request);
  while (request.accept_cycle < 0)
    @(posedge clk);
  die_error_pct = 0;
  wait_quiet();

  // Every reorder slot in use: with beats held, one stream gets the 480 slots of the free list and no more,
  // while 63 lines a die stay within the response credits
  hold_beats = 1;
  for (int die = 0; die < NUM_DIES; die++)
    send_request(request_at(OP_READ, 3, page_for_die(0, 3, die), 0, 63));
  issued_before = model.total_lines_issued;
  last_issue = cycle;
  while (cycle < last_issue + 300) begin
    @(posedge clk);
    if (model.total_lines_issued != issued_before) begin
      issued_before = model.total_lines_issued;
      last_issue = cycle;
    end
  end
  outstanding = 0;
  foreach (model.expected[3][i])
    if (model.expected[3][i].line.issued)
      outstanding++;
  if (outstanding != 480)
    report_error($sformatf("%0d read lines of one stream issued with every beat held, expected 480", outstanding));
  reg_check(REG_STATUS, 32'h3);
  case_withheld_beats();

  // Write table full: 40 non-posted writes with their completions held
  hold_completions = 1;
  for (int i = 0; i < 40; i++)
    send_request(request_at(OP_WRITE, i % 16, page_for_die(0, i % 16, i % 8), i % 4, 1 + i % 2));
  wait_cycles(600);
  outstanding = 0;
  for (int entry = 0; entry < 32; entry++)
    if (model.write_entry[entry] != null)
      outstanding++;
  if (outstanding != 32)
    report_error($sformatf("%0d write table entries in use with completions held, expected 32", outstanding));
  hold_completions = 0;
  wait_quiet();

  // Bank conflicts back to back: beats for one bank arrive while the drain reads it
  latency_min = 0;
  latency_max = 12;
  return_policy = 2;
  for (int round = 0; round < 4; round++) begin
    target_bank = round;
    hold_beats = 1;
    random_traffic(24, 0, 15, 100, 0, 0, 24);
    wait_cycles(100);
    hold_beats = 0;
    wait_quiet();
  end
  return_policy = 0;
  check_counters();
  check_idle_status();

  // Beats that left past the 7-cycle bound while the tracker entry was late, and the latest checked beat
  $display("FIGURE response_bound_late_beats %0d", model.bound_late);
  $display("FIGURE response_bound_worst_cycles %0d", model.bound_worst);
endtask

// Resets: each alone in mid-traffic and in every cycle of a register access, both together
task automatic start_access_and_reset(int which, int delay_cycles, bit write, output bit [31:0] rdata,
                                      output bit err, output bit aborted);
  fork
    csr.access(write, write ? region_address(4, 0) : REG_ID, 32'h1234_5678, rdata, err, aborted);
    begin
      repeat (delay_cycles) @(negedge csr_clk);
      case (which)
        0: pulse_csr_reset(20.0);
        1: pulse_main_reset(20.0);
        default: pulse_both_resets(20.0);
      endcase
    end
  join
endtask

// An access in the first csr_clk cycle after the reset is seen high
task automatic access_after_reset(bit main_alone);
  bit [31:0] rdata;
  bit err;
  bit aborted;
  @(posedge csr_clk);
  while (!(rst_n && csr_rst_n))
    @(posedge csr_clk);
  @(negedge csr_clk);
  csr.access(0, REG_ID, 0, rdata, err, aborted);
  if (aborted || (!err && rdata != id_value()) || (err && !main_alone))
    report_error($sformatf("first access after reset: data %08h err %b aborted %b", rdata, err, aborted));
endtask

// Every register field reads zero after rst_n
task automatic check_reset_values();
  reg_check(REG_STATUS, 32'h7);
  reg_check(REG_ERR_STATUS, 0);
  reg_check(REG_ERR_INFO, 0);
  reg_check(REG_ERR_PAGE_LO, 0);
  reg_check(REG_ERR_PAGE_HI, 0);
  reg_check(REG_CNT_REQ, 0);
  reg_check(REG_CNT_RD, 0);
  reg_check(REG_CNT_WR, 0);
  reg_check(REG_CNT_RSP, 0);
  reg_check(REG_CNT_UNMAP, 0);
  reg_check(REG_PO_OLDEST, 0);
  for (int r = 0; r < model.num_regions; r++)
    for (int k = 0; k < 5; k++)
      reg_check(region_address(r, k), 0);
endtask

task automatic test_reset();
  bit [31:0] rdata;
  bit err;
  bit aborted;
  int unmapped_pct;

  set_credits(3, 3, 6);
  latency_min = 1;
  latency_max = 40;
  ready_mode = 1;
  junk_inputs = 1;
  unmapped_pct = 5;
  bring_up(12);

  // Main reset alone in mid-traffic, from random points
  for (int round = 0; round < 3; round++) begin
    stop_traffic = 0;
    fork
      random_traffic(40, 0, 15, 50, 25, unmapped_pct, 8);
      begin
        wait_cycles(random_range(100, 600));
        stop_traffic = 1;
        pulse_main_reset(20.0);
      end
    join
    stop_traffic = 0;
    fabric_reset();
    access_after_reset(1);
    wait_block_ready();
    check_reset_values();
    program_map(12);
    random_traffic(30, 0, 15, 50, 25, unmapped_pct, 8);
    wait_quiet();
    check_counters();
  end

  // Register-port reset alone, in every cycle of an access, with traffic running
  fork
    random_traffic(150, 0, 15, 50, 25, unmapped_pct, 8);
    for (int offset = 0; offset < 10; offset++) begin
      start_access_and_reset(0, offset, offset % 2, rdata, err, aborted);
      if (!aborted && !(offset % 2) && (err || rdata != id_value()))
        report_error($sformatf("read cut by csr_rst_n at %0d: data %08h err %b", offset, rdata, err));
      access_after_reset(0);
      reg_read(region_address(4, 0), rdata);
      model.base_low[4] = rdata;
    end
  join
  wait_quiet();
  for (int r = 0; r < 12; r++)
    for (int k = 0; k < 5; k++)
      reg_check(12'h100 + 12'(r * 32 + 4 * k), model.region_register(12'h100 + 12'(r * 32 + 4 * k)));
  check_counters();

  // Main reset alone in every cycle of a read; the read ends, with csr_err or the right data
  for (int offset = 0; offset < 10; offset++) begin
    send_request(random_request(random_range(0, 15), 50, 25, 0));
    start_access_and_reset(1, offset, 0, rdata, err, aborted);
    if (aborted || (!err && rdata != id_value()))
      report_error($sformatf("read cut by rst_n at %0d: data %08h err %b aborted %b", offset, rdata, err,
                             aborted));
    fabric_reset();
    access_after_reset(1);
  end

  // Both resets in every cycle of an access
  for (int offset = 0; offset < 10; offset++) begin
    send_request(random_request(random_range(0, 15), 50, 25, 0));
    start_access_and_reset(2, offset, offset % 2, rdata, err, aborted);
    if (!aborted && !(offset % 2) && !err && rdata != id_value())
      report_error($sformatf("read cut by both resets at %0d: data %08h", offset, rdata));
    fabric_reset();
    access_after_reset(1);
  end

  // An access that starts well inside a long main reset ends with csr_err
  fork
    pulse_main_reset(200.0);
    begin
      #(60.0);
      csr.access(0, REG_ID, 0, rdata, err, aborted);
      if (!err || aborted)
        report_error($sformatf("read during main reset: data %08h err %b", rdata, err));
    end
  join
  wait_block_ready();
  program_map(12);

  // Both resets together, from random points in traffic, then an access in the first cycle after
  for (int round = 0; round < 3; round++) begin
    stop_traffic = 0;
    fork
      random_traffic(40, 0, 15, 50, 25, unmapped_pct, 8);
      begin
        wait_cycles(random_range(50, 400));
        stop_traffic = 1;
        pulse_both_resets(20.0);
      end
    join
    stop_traffic = 0;
    fabric_reset();
    access_after_reset(1);
    wait_block_ready();
    program_map(12);
    random_traffic(20, 0, 15, 50, 25, unmapped_pct, 8);
    wait_quiet();
    check_counters();
  end
  junk_inputs = 0;
  check_idle_status();
endtask

// A fresh block for a test that sets its own initial credits
task automatic restart_block(int regions);
  if (resets_released) begin
    pulse_main_reset(20.0);
    fabric_reset();
  end
  bring_up(regions);
endtask

// Region 0 moved by the documented procedure while its lookups wait. Die 7 has no credits, so stream 9's
// reads fill its queue and stop the read walker, and the reads of region 0 behind them wait in the walker's
// queue and the address map until the four writes are done. Page 0x100 to 0x1FF may then go to die 2 (old
// setting) or die 1 (region 1, once region 0 no longer matches), never to die 3. How many of stream 9's reads
// are queued decides which stage of the lookup the waiting reads hold.
task automatic region_move(int blocking);
  int reads[16];
  set_credits(63, 63, 63);
  for (int k = 0; k < 3; k++)
    initial_credits[7][k] = 0;
  restart_block(0);
  program_region(2, 40'h800, 40'h8FF, 32'h0080_0001);
  program_region(1, 40'h100, 40'h1FF, 32'h0002_0001);
  program_region(0, 40'h100, 40'h1FF, 32'h0004_0001);
  model.track_map_changes(1);

  for (int i = 0; i < blocking; i++)
    send_request(request_at(OP_READ, 9, 40'h800 + 40'(i), random_range(0, 63), 1));
  for (int s = 10; s < 16; s++)
    reads[s] = random_range(1, 6);
  for (int n = 0; n < 6; n++)
    for (int s = 10; s < 16; s++)
      if (n < reads[s])
        send_request(request_at(OP_READ, s, 40'h100 + 40'($urandom_range(255)), random_range(0, 63), 1));
  wait_cycles(random_range(40, 80));

  reg_write(region_address(0, 4), 32'h0004_0000);
  reg_write(region_address(0, 0), 32'h300);
  reg_write(region_address(0, 2), 32'h3FF);
  reg_write(region_address(0, 4), 32'h0008_0001);
  credits_to_send[7][CREDIT_REQ] += 63;
  credits_to_send[7][CREDIT_RSP] += 63;
  wait_quiet();
  model.track_map_changes(0);
  check_counters();
  check_error_status();
endtask

// An interleaved region 0 with a mask within 0xF0 disabled by one write, under a read every other cycle. Every
// third read crosses into the next page, so that upper pages meet the write as well. Each line goes to a die
// of the old mask or is unmapped.
task automatic region_disable();
  bit [39:0] base;
  bit [39:0] page;
  bit [7:0] mask;
  bit stop;
  int count;
  base = 40'h4_0000 + 40'($urandom_range(15)) * 40'h100;
  mask = 8'(random_range(1, 15)) << 4;
  program_region(0, base, base + 40'hFF, {8'h0, mask, 3'h0, 5'(random_range(0, 3)), 8'h03});
  model.track_map_changes(1);
  stop = 0;
  count = 0;
  fork
    while (!stop) begin
      page = base + 40'($urandom_range(254));
      if (count % 3 == 2)
        send_request(request_at(OP_READ, random_range(0, 15), page, 63, 2));
      else
        send_request(request_at(OP_READ, random_range(0, 15), page, random_range(0, 63), 1));
      count++;
      wait_cycles(2);
    end
    begin
      wait_cycles(random_range(20, 60));
      reg_write(region_address(0, 4), 0);
      wait_cycles(random_range(10, 30));
      stop = 1;
    end
  join
  wait_quiet();
  model.track_map_changes(0);
endtask

// Region writes under traffic, with every read line held to the settings that its lookup may have used
task automatic test_region_change();
  latency_min = 4;
  latency_max = 30;
  credit_delay_max = 2;
  ready_mode = 0;
  request_gap_pct = 0;
  for (int blocking = 2; blocking <= 8; blocking++)
    region_move(blocking);
  clear_counters();
  clear_errors();
  for (int round = 0; round < 8; round++)
    region_disable();
  check_counters();
  check_error_status();
  check_idle_status();
endtask

// ERR_STATUS cleared while a read of 40 to 64 unmapped lines is split, one error a line. Either order of the
// clear and the line that it meets leaves the burst logged (0x9, or 0x1 after a full clear at its last line),
// or the first error kept when no line follows the clear (0x8, or 0 after a full clear). The first error kept
// with bit 0 set means that a line after the clear was not logged.
task automatic test_error_clear();
  zha_request first;
  zha_request burst;
  bit [39:0] first_page;
  bit [39:0] burst_page;
  bit [31:0] clear_value;
  bit [31:0] status;
  bit [31:0] info;
  bit [31:0] page_low;
  bit burst_logged;
  bit first_logged;
  int logged;

  set_credits(4, 4, 8);
  latency_min = 4;
  latency_max = 30;
  ready_mode = 0;
  request_gap_pct = 0;
  restart_block(12);
  logged = 0;
  for (int trial = 0; trial < 8; trial++) begin
    clear_counters();
    clear_errors();
    first_page = window_page(4, trial);
    first = request_at(OP_READ, trial, first_page, random_range(0, 63), 1);
    send_request(first);
    wait_quiet();
    reg_check(REG_ERR_STATUS, 32'h1);

    // The clear starts a few cycles after the burst is accepted and lands among its lines
    burst_page = window_page(trial % 2 ? 5 : 10, 8 + trial);
    burst = request_at(OP_READ, 8 + trial, burst_page, 0, random_range(40, 64));
    clear_value = trial % 2 ? 32'hF : 32'h1;
    send_request(burst);
    while (burst.accept_cycle < 0)
      @(posedge clk);
    wait_cycles(random_range(0, 8));
    reg_write(REG_ERR_STATUS, clear_value);
    wait_quiet();

    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_ERR_INFO, info);
    reg_read(REG_ERR_PAGE_LO, page_low);
    burst_logged = info == {14'h0, 2'd0, burst.stream, burst.tag} && page_low == burst_page[31:0];
    first_logged = info == {14'h0, 2'd0, first.stream, first.tag} && page_low == first_page[31:0];
    if (burst_logged)
      logged++;
    if (!(burst_logged && (status == 32'h9 || (status == 32'h1 && clear_value == 32'hF))) &&
        !(first_logged && status == (clear_value == 32'h1 ? 32'h8 : 32'h0)))
      report_error($sformatf("ERR_STATUS %08h, ERR_INFO %08h, ERR_PAGE_LO %08h after a clear of %0h during %s",
                             status, info, page_low, clear_value, burst.describe()));
  end
  $display("error clear: the burst logged after %0d of 8 clears", logged);
  if (logged == 0)
    report_error("no clear of ERR_STATUS let a line of the burst be logged");
  clear_errors();
  check_counters();
  check_idle_status();
endtask

// An unmapped read line split in the cycle in which a posted line's error completion arrives. The completion is
// held and let go one cycle later against the read's acceptance in each trial, with the block otherwise idle, so
// the split and the completion keep fixed latencies. Where the logged error turns from the posted one to the
// unmapped line between two neighbouring offsets, the later offset has both errors in one cycle. Every trial
// must end at 0xB with the earlier error logged, and with the unmapped line logged when they share a cycle.
task automatic test_error_same_cycle();
  zha_request posted;
  zha_request read;
  zha_line posted_line;
  bit [39:0] read_page;
  bit [31:0] status;
  bit [31:0] info;
  bit [31:0] page_low;
  bit [31:0] page_high;
  bit unmapped_logged;
  bit posted_logged;
  bit previous_posted;
  longint offset;
  longint previous_offset;
  longint same_cycle_offset;
  int die;
  int stream;

  set_credits(4, 4, 8);
  latency_min = 4;
  latency_max = 4;
  credit_delay_max = 0;
  ready_mode = 0;
  request_gap_pct = 0;
  restart_block(12);
  clear_counters();
  previous_posted = 0;
  previous_offset = 0;
  same_cycle_offset = -100;

  for (int trial = 0; trial < 24 && same_cycle_offset == -100; trial++) begin
    die = trial % 8;
    stream = trial % 16;
    clear_errors();

    // Posted line with an error completion, held at its die
    hold_completions = 1;
    die_error_pct = 100;
    posted = request_at(OP_POSTED, stream, page_for_die(0, stream, die), random_range(0, 63), 1);
    send_request(posted);
    while (posted.accept_cycle < 0)
      @(posedge clk);
    die_error_pct = 0;
    posted_line = model.oldest_posted();
    while (!posted_line.issued)
      @(posedge clk);
    wait_cycles(latency_max + 4);

    // Unmapped read sent in step 8, completion let go in step trial
    read_page = window_page(4 + trial % 3, 15 - stream);
    read = request_at(OP_READ, 15 - stream, read_page, random_range(0, 63), 1);
    for (int step = 0; step < 40 && !(read.accept_cycle >= 0 && posted_line.completed); step++) begin
      settle();
      if (step == 8)
        send_request(read);
      hold_completions = step != trial;
    end
    hold_completions = 0;
    if (read.accept_cycle < 0 || !posted_line.completed) begin
      report_error($sformatf("error pair: %s or the completion of %s not sent in 40 cycles", read.describe(),
                             posted_line.describe()));
      break;
    end
    wait_quiet();

    // Log against the order of the two errors
    offset = posted_line.complete_cycle - read.accept_cycle;
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_ERR_INFO, info);
    reg_read(REG_ERR_PAGE_LO, page_low);
    reg_read(REG_ERR_PAGE_HI, page_high);
    unmapped_logged = info == {14'h0, 2'd0, read.stream, read.tag} && {page_high, page_low} == 64'(read_page);
    posted_logged = info == {14'h0, 2'd3, 4'd0, 12'(die)} && page_low == 0 && page_high == 0;
    if (status != 32'hB || !(unmapped_logged || posted_logged))
      report_error($sformatf("ERR_STATUS %08h, ERR_INFO %08h, ERR_PAGE %08h%08h after %s and %s, %0d cycles apart",
                             status, info, page_high, page_low, read.describe(), posted_line.describe(), offset));
    if (unmapped_logged && previous_posted && offset == previous_offset + 1)
      same_cycle_offset = offset;
    previous_posted = posted_logged;
    previous_offset = offset;
  end
  if (same_cycle_offset == -100)
    report_error("no offset put the unmapped line and the posted error in one cycle");
  else
    $display("error pair: the unmapped line and the posted error in one cycle at offset %0d", same_cycle_offset);
  clear_errors();
  check_counters();
  check_idle_status();
endtask

// Sustained workloads. Each draw of a workload starts from a fresh block with its own seed, so a draw reads
// the same wherever it runs.
localparam int WORKLOADS = 6;
localparam int WORKLOAD_WARM_UP = 2000;
localparam int WORKLOAD_WINDOW = 8000;

function automatic string workload_name(int workload);
  case (workload)
    0: return "reads to dies 0-3, writes to dies 4-7";
    1: return "reads and writes on random dies";
    2: return "writes to die 7, reads on random dies";
    3: return "reads on stream 0, writes on random dies";
    4: return "1 to 64 lines at random offsets";
    default: return "1 to 64 lines, mostly short, at random offsets";
  endcase
endfunction

// Sizes of the mixed workloads: 30% of one line, 20% each of 2 to 4, 5 to 16 and 17 to 63, 10% of 64
function automatic int workload_lines(int workload);
  int pick;
  if (workload == 4)
    return random_range(1, 64);
  pick = random_range(0, 99);
  if (pick < 30)
    return 1;
  if (pick < 50)
    return random_range(2, 4);
  if (pick < 70)
    return random_range(5, 16);
  if (pick < 90)
    return random_range(17, 63);
  return 64;
endfunction

// The index-th request of a workload: reads on streams 0 to 7 and posted writes on streams 8 to 15 in turn.
// With mixed sizes a write takes the size of the read before it, so that both directions are offered the
// same lines in any window.
int workload_read_lines = 64;

function automatic zha_request workload_request(int workload, int index);
  bit write;
  int stream;
  int offset;
  int lines;
  bit [39:0] page;
  write = index % 2 == 1;
  stream = write ? 8 + (index / 2) % 8 : (workload == 3 ? 0 : (index / 2) % 8);
  offset = 0;
  lines = 64;
  page = window_page(0, stream);
  case (workload)
    0: page = page_for_die(0, stream, write ? random_range(4, 7) : random_range(0, 3));
    2: if (write) page = page_for_die(0, stream, 7);
    4, 5: begin
      offset = random_range(0, 63);
      if (!write)
        workload_read_lines = workload_lines(workload);
      lines = workload_read_lines;
    end
    default: ;
  endcase
  return request_at(write ? OP_POSTED : OP_READ, stream, page, offset, lines);
endfunction

// Requests offered every cycle until the window closes, then drained. Write lines are counted on adp_wdat
// and read lines on fab_rsp.
task automatic measure_workload(int workload, int draw, output real write_rate, output real read_rate);
  longint window_start;
  int write_lines;
  int read_lines;
  int port_counts[6];

  // Fresh block, then the draw's seed from a clock edge. The agents draw in every cycle, and bring-up takes
  // more or fewer cycles with the phase of csr_clk.
  restart_block(12);
  @(posedge clk);
  void'($urandom(workload * 100003 + draw));
  seed_sources(workload * 100003 + draw);

  window_start = cycle + WORKLOAD_WARM_UP;
  stop_traffic = 0;
  fork
    for (int i = 0; !stop_traffic; i++) begin
      wait_queue_below(4);
      if (!stop_traffic)
        send_request(workload_request(workload, i));
    end
    begin
      wait_cycles(WORKLOAD_WARM_UP);
      write_lines = rate_write_lines;
      read_lines = model.rate_read_lines;
      snapshot_ports(port_counts);
      wait_cycles(WORKLOAD_WINDOW);
      write_lines = rate_write_lines - write_lines;
      read_lines = model.rate_read_lines - read_lines;
      report_ports(port_counts, WORKLOAD_WINDOW);
      stop_traffic = 1;
    end
  join
  stop_traffic = 0;
  wait_quiet(40000);
  check_counters();
  write_rate = real'(WORKLOAD_WINDOW) / real'(write_lines > 0 ? write_lines : 1);
  read_rate = real'(WORKLOAD_WINDOW) / real'(read_lines > 0 ? read_lines : 1);
  $display("workload %0d (%s), draw %0d: cycles %0d to %0d, %0d write lines, %0d read lines", workload,
           workload_name(workload), draw, window_start, window_start + WORKLOAD_WINDOW, write_lines, read_lines);
  $display("workload %0d draw %0d: %0.3f cycles per write line, %0.3f cycles per read line", workload, draw,
           write_rate, read_rate);
endtask

task automatic workload_settings();
  set_credits(63, 63, 63);
  latency_min = 24;
  latency_max = 24;
  credit_delay_max = 0;
  return_policy = 1;
  ready_mode = 0;
  request_gap_pct = 0;
  data_gap_pct = 0;
  data_lead = 1;
endtask

// Each workload's slowest draw on this RTL, of draws 1 to 400 and of 1 to 4,000 for the die-7 workload
// (make workload-draws, run bench-03), and for the die-7 workload, which is slowest, its slowest draw in each
// direction. The workload run measures these, so its figures are the worst seen. After an RTL change make
// workload-draws finds them again.
localparam int SLOW_DRAWS[WORKLOADS][2] = '{
  '{329, 329},
  '{366, 366},
  '{610, 2766},
  '{243, 243},
  '{307, 307},
  '{68, 68}
};

// Sustained workloads, then one stream of reads. The die models return every credit at once, answer after a
// fixed 24 cycles with beats in order, and fab_rsp_ready stays high.
task automatic test_workload();
  longint window_start;
  longint window_end;
  longint first_accept;
  int read_lines_start;
  int read_lines;
  real write_rate;
  real read_rate;
  real worst_write;
  real worst_read;
  real single_rate;
  int port_counts[6];

  workload_settings();
  bring_up(12);
  clear_counters();

  worst_write = 0;
  worst_read = 0;
  for (int workload = 0; workload < WORKLOADS; workload++)
    for (int k = 0; k < 2; k++) begin
      if (k == 1 && SLOW_DRAWS[workload][1] == SLOW_DRAWS[workload][0])
        break;
      measure_workload(workload, SLOW_DRAWS[workload][k], write_rate, read_rate);
      if (write_rate > worst_write)
        worst_write = write_rate;
      if (read_rate > worst_read)
        worst_read = read_rate;
    end
  $display("FIGURE request_cycles_per_line %0.3f", worst_write);
  $display("FIGURE response_cycles_per_line %0.3f", worst_read);

  // One stream of reads, with 8 to 24 cycles of die latency, from a fresh block with the run's seed
  restart_block(12);
  @(posedge clk);
  void'($urandom(seed));
  seed_sources(seed);
  latency_min = 8;
  latency_max = 24;
  credit_delay_max = 1;
  for (int i = 0; i < 40; i++)
    send_request(request_at(OP_READ, 0, window_page(0, 0), 0, 64));
  first_accept = cycle;
  window_start = first_accept + 300;
  while (cycle < window_start)
    @(posedge clk);
  read_lines_start = model.rate_read_lines;
  snapshot_ports(port_counts);
  while (request_queue.size() != 0)
    @(posedge clk);
  window_end = cycle;
  read_lines = model.rate_read_lines - read_lines_start;
  report_ports(port_counts, window_end - window_start);
  wait_quiet(40000);
  single_rate = real'(window_end - window_start) / real'(read_lines > 0 ? read_lines : 1);
  $display("single-stream window: cycles %0d to %0d, %0d read lines", window_start, window_end, read_lines);
  $display("FIGURE single_stream_cycles_per_line %0.3f", single_rate);
  $display("FIGURE cycles %0d", cycle);
  check_counters();
  check_idle_status();
endtask

// Draws of the sustained workloads for make workload-draws: +workload=W (every workload when absent),
// +first_draw=A and +draws=N
task automatic test_workload_draws();
  int first_workload;
  int last_workload;
  int first_draw;
  int draws;
  real write_rate;
  real read_rate;

  first_workload = 0;
  last_workload = WORKLOADS - 1;
  if ($value$plusargs("workload=%d", first_workload))
    last_workload = first_workload;
  first_draw = 1;
  draws = 1;
  void'($value$plusargs("first_draw=%d", first_draw));
  void'($value$plusargs("draws=%d", draws));
  if (first_workload < 0 || last_workload >= WORKLOADS)
    report_error($sformatf("no workload %0d", first_workload));

  workload_settings();
  bring_up(12);
  clear_counters();
  for (int workload = first_workload; workload <= last_workload; workload++)
    for (int draw = first_draw; draw < first_draw + draws; draw++) begin
      measure_workload(workload, draw, write_rate, read_rate);
      $display("DRAW %0d %0d %0.3f %0.3f", workload, draw, write_rate, read_rate);
    end

  // The order queue retires one entry a cycle after the completions have arrived
  wait_cycles(600);
  check_idle_status();
endtask

// Port use over a window, for the workload's record
task automatic snapshot_ports(output int counts[6]);
  counts = port_transfers;
endtask

task automatic report_ports(input int counts[6], input longint cycles);
  int now[6];
  snapshot_ports(now);
  $display("port use per cycle: fab_req %0.3f fab_wdat %0.3f adp_req %0.3f adp_rsp %0.3f adp_cpl %0.3f fab_rsp %0.3f",
           real'(now[0] - counts[0]) / cycles, real'(now[1] - counts[1]) / cycles,
           real'(now[2] - counts[2]) / cycles, real'(now[3] - counts[3]) / cycles,
           real'(now[4] - counts[4]) / cycles, real'(now[5] - counts[5]) / cycles);
endtask

task automatic run_test();
  case (test_name)
    // The map and error-log races share the registers run, since the bench has no run to spare
    "registers": begin
      test_registers();
      test_region_change();
      test_error_clear();
      test_error_same_cycle();
    end
    "random": test_random();
    "ordering": test_ordering();
    "latency": test_latency();
    "reset": test_reset();
    "region_change": test_region_change();
    "error_clear": test_error_clear();
    "error_same_cycle": test_error_same_cycle();
    "workload": test_workload();
    "workload_draws": test_workload_draws();
    default: report_error($sformatf("unknown test %s", test_name));
  endcase
endtask
