// Zander-HA testbench: shared state, die models and request generation
package zha_tb_pkg;
  import zha_ref_pkg::*;

  zha_ref_model model;

  // Credit classes
  localparam int CREDIT_REQ = 0;
  localparam int CREDIT_PW = 1;
  localparam int CREDIT_RSP = 2;

  // Link state seen by the agents
  bit main_reset = 0;
  bit link_up = 0;
  longint reset_fall_cycle = -100;
  longint reset_rise_cycle = -100;
  bit junk_inputs = 0;

  // Die model settings
  int initial_credits[NUM_DIES][3];
  bit withhold[NUM_DIES][3];
  int latency_min = 4;
  int latency_max = 30;
  int credit_delay_max = 4;
  int return_policy = 0;
  int target_bank = 0;
  bit hold_beats = 0;
  bit hold_completions = 0;
  bit beat1_first = 0;
  bit credit_returns_off[NUM_DIES][3];

  // Fabric state and settings
  bit block_ready = 0;
  zha_request request_queue[$];
  zha_request data_queue[$];
  int request_gap_pct = 20;
  int data_gap_pct = 10;
  int data_lead = 0;
  int ready_mode = 0;
  int ready_low_pct = 20;
  int excluded_area = -1;
  bit stop_traffic = 0;
  int rate_write_lines = 0;

  // Die state
  class zha_beat_event;
    zha_line line;
    bit beat;
    longint due;
    bit [255:0] data;
    bit [1:0] status;
  endclass

  class zha_completion_event;
    zha_line line;
    longint due;
    bit [1:0] status;
  endclass

  class zha_credit_event;
    longint due;
    int die;
    int kind;
  endclass

  bit [511:0] die_memory[bit [45:0]];
  zha_beat_event pending_beats[$];
  zha_beat_event forced_beats[$];
  zha_completion_event pending_writes[$];
  zha_completion_event posted_fifo[NUM_DIES][$];
  zha_credit_event credit_returns[$];
  int credits_to_send[NUM_DIES][3];
  // Cycles of credit pulses not yet used, a ring per die and class (Verilator mishandles queues inside
  // unpacked arrays)
  longint pulse_ring[NUM_DIES][3][64];
  int pulse_first[NUM_DIES][3];
  int pulse_count[NUM_DIES][3];
  zha_line write_second_beat;
  longint last_posted_due[NUM_DIES];

  // Counts over the run
  int beats_sent = 0;
  int completions_sent = 0;

  function automatic bit [511:0] die_read(bit [45:0] line_address);
    if (die_memory.exists(line_address))
      return die_memory[line_address];
    return initial_line_data(line_address);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // The fabric and die models draw from generators of their own. Processes of one clock edge run in an order
  // that the simulator chooses per build, and with one shared $urandom stream the RTL and a netlist of it would
  // see different traffic from the same seed.
  localparam int SOURCE_HEADER = 0;
  localparam int SOURCE_DATA = 1;
  localparam int SOURCE_READY = 2;
  localparam int SOURCE_ADAPTER = 3;

  bit [31:0] source_state[4];

  function automatic void seed_sources(int seed);
    for (int i = 0; i < 4; i++)
      source_state[i] = mix32(32'(seed) * 32'h9e3779b9 + 32'(i + 1)) | 32'h1;
  endfunction

  // Xorshift
  function automatic bit [31:0] draw(int source);
    bit [31:0] value;
    value = source_state[source];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    source_state[source] = value;
    return value;
  endfunction

  function automatic int draw_range(int source, int low, int high);
    if (high <= low)
      return low;
    return low + int'(draw(source) % 32'(high - low + 1));
  endfunction

  function automatic void return_credit(int die, int kind);
    zha_credit_event event_item;
    if (credit_returns_off[die][kind])
      return;
    event_item = new();
    event_item.due = cycle + draw_range(SOURCE_ADAPTER, 0, credit_delay_max);
    event_item.die = die;
    event_item.kind = kind;
    credit_returns.push_back(event_item);
  endfunction

  // The adapter drops everything in flight on a link reset
  function automatic void adapter_reset();
    pending_beats.delete();
    forced_beats.delete();
    pending_writes.delete();
    for (int d = 0; d < NUM_DIES; d++) begin
      posted_fifo[d].delete();
      last_posted_due[d] = 0;
      credit_req[d] = 0;
      credit_pw[d] = 0;
      credit_rsp[d] = 0;
      for (int k = 0; k < 3; k++) begin
        credits_to_send[d][k] = 0;
        pulse_count[d][k] = 0;
      end
    end
    credit_returns.delete();
    write_second_beat = null;
  endfunction

  // A pulse in cycle n is counted at the end of cycle n, so a line picked in cycle n+1 reaches adp_req in
  // cycle n+3 at the earliest
  function automatic void take_credit(zha_line line, int kind);
    longint pulse;
    string names[3] = '{"request", "posted-write", "response"};
    if (pulse_count[line.die][kind] == 0) begin
      report_error($sformatf("%s sent without a %s credit at die %0d", line.describe(), names[kind], line.die));
      return;
    end
    pulse = pulse_ring[line.die][kind][pulse_first[line.die][kind]];
    pulse_first[line.die][kind] = (pulse_first[line.die][kind] + 1) % 64;
    pulse_count[line.die][kind]--;
    if (pulse > cycle - 3)
      report_error($sformatf("%s on adp_req in cycle %0d on a %s credit pulsed in cycle %0d", line.describe(), cycle,
                             names[kind], pulse));
  endfunction

  function automatic void record_pulse(int die, int kind);
    if (pulse_count[die][kind] == 64) begin
      report_error($sformatf("bench: more than 64 unused credit pulses at die %0d", die));
      return;
    end
    pulse_ring[die][kind][(pulse_first[die][kind] + pulse_count[die][kind]) % 64] = cycle;
    pulse_count[die][kind]++;
  endfunction

  function automatic void send_initial_credits();
    for (int d = 0; d < NUM_DIES; d++)
      for (int k = 0; k < 3; k++)
        credits_to_send[d][k] += initial_credits[d][k];
  endfunction

  function automatic void set_credits(int req, int pw, int rsp);
    for (int d = 0; d < NUM_DIES; d++) begin
      initial_credits[d][CREDIT_REQ] = req;
      initial_credits[d][CREDIT_PW] = pw;
      initial_credits[d][CREDIT_RSP] = rsp;
    end
  endfunction

  function automatic void schedule_read(zha_line line);
    bit [511:0] data;
    longint due[2];
    data = die_read(line.line_address);
    due[0] = cycle + draw_range(SOURCE_ADAPTER, latency_min, latency_max);
    due[1] = cycle + draw_range(SOURCE_ADAPTER, latency_min, latency_max);
    if (beat1_first && due[0] <= due[1])
      due[0] = due[1] + 1;
    for (int b = 0; b < 2; b++) begin
      zha_beat_event beat;
      beat = new();
      beat.line = line;
      beat.beat = b[0];
      beat.due = due[b];
      beat.data = data[256*b +: 256];
      beat.status = line.die_error[b] ? injected_code(line.line_address) : 2'd0;
      pending_beats.push_back(beat);
    end
    return_credit(line.die, CREDIT_REQ);
  endfunction

  function automatic void schedule_write(zha_line line);
    zha_completion_event completion;
    completion = new();
    completion.line = line;
    completion.status = line.die_error[0] ? injected_code(line.line_address) : 2'd0;
    if (line.kind == OP_WRITE) begin
      completion.due = cycle + draw_range(SOURCE_ADAPTER, latency_min, latency_max);
      pending_writes.push_back(completion);
      return_credit(line.die, CREDIT_REQ);
    end else begin
      completion.due = cycle + draw_range(SOURCE_ADAPTER, latency_min, latency_max);
      if (completion.due < last_posted_due[line.die])
        completion.due = last_posted_due[line.die];
      last_posted_due[line.die] = completion.due;
      posted_fifo[line.die].push_back(completion);
    end
  endfunction

  // Move both beats of a line to the front of adp_rsp, in the given order
  function automatic void force_beat(zha_line line, bit beat);
    foreach (pending_beats[i])
      if (pending_beats[i].line == line && pending_beats[i].beat == beat) begin
        forced_beats.push_back(pending_beats[i]);
        pending_beats.delete(i);
        return;
      end
    report_error($sformatf("bench: no pending beat %0d of %s", beat, line.describe()));
  endfunction

  function automatic int pick_beat();
    int eligible[$];
    int best;
    foreach (pending_beats[i])
      if (pending_beats[i].due <= cycle)
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    case (return_policy)
      1: begin
        best = eligible[0];
        foreach (eligible[i])
          if (pending_beats[eligible[i]].due < pending_beats[best].due)
            best = eligible[i];
        return best;
      end
      2: begin
        foreach (eligible[i])
          if ({pending_beats[eligible[i]].line.id[0], pending_beats[eligible[i]].beat} == 2'(target_bank))
            return eligible[i];
        return eligible[draw_range(SOURCE_ADAPTER, 0, eligible.size() - 1)];
      end
      default: return eligible[draw_range(SOURCE_ADAPTER, 0, eligible.size() - 1)];
    endcase
  endfunction

  function automatic zha_completion_event pick_completion();
    int candidates[$];
    int choice;
    zha_completion_event completion;
    foreach (pending_writes[i])
      if (pending_writes[i].due <= cycle)
        candidates.push_back(i);
    for (int d = 0; d < NUM_DIES; d++)
      if (posted_fifo[d].size() != 0 && posted_fifo[d][0].due <= cycle)
        candidates.push_back(1000 + d);
    if (candidates.size() == 0)
      return null;
    choice = candidates[draw_range(SOURCE_ADAPTER, 0, candidates.size() - 1)];
    if (choice >= 1000)
      return posted_fifo[choice - 1000].pop_front();
    completion = pending_writes[choice];
    pending_writes.delete(choice);
    return completion;
  endfunction

  function automatic void send_request(zha_request request);
    request_queue.push_back(request);
    if (request.is_write())
      data_queue.push_back(request);
  endfunction

  function automatic void fabric_reset();
    request_queue.delete();
    data_queue.delete();
  endfunction

  function automatic int die_work_pending();
    int count;
    count = pending_beats.size() + forced_beats.size() + pending_writes.size();
    for (int d = 0; d < NUM_DIES; d++)
      count += posted_fifo[d].size();
    return count;
  endfunction

  // Address plan: sixteen regions of 4096 pages, each stream owning a window of 256 pages
  localparam bit [39:0] HIGH_REGION_BASE = 40'hF0_0000_0000;

  function automatic bit [31:0] standard_control(int region);
    case (region)
      0: return 32'h00FF_0003;
      1: return 32'h003F_0003;
      2: return 32'h000A_0103;
      3: return 32'h0030_0001;
      4: return 32'h0000_0001;
      5: return 32'h00FF_0002;
      6: return 32'h00C3_0203;
      7: return 32'h0081_0003;
      8: return 32'h0024_0001;
      9: return 32'h00E7_1403;
      10: return 32'h007E_1203;
      11: return 32'h00FF_0503;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [39:0] standard_base(int region);
    if (region == 9)
      return HIGH_REGION_BASE;
    if (region == 8)
      return 40'h8800;
    if (region >= 4)
      return 40'(region + 1) << 12;
    return 40'(region) << 12;
  endfunction

  function automatic bit [39:0] standard_limit(int region);
    if (region == 9)
      return 40'hFF_FFFF_FFFF;
    if (region == 8)
      return 40'h9FFF;
    return standard_base(region) + 40'hFFF;
  endfunction

  // Area a starts at page a * 4096, except area 13, the high region. Areas 4, 5, 6 and 10 are unmapped.
  function automatic bit [39:0] window_page(int area, int stream);
    if (area == 13)
      return HIGH_REGION_BASE | (40'(stream) << 32) | 40'($urandom_range(32'hFFFF_FFFE, 1));
    return (40'(area) << 12) + 40'(stream) * 40'h100 + 40'($urandom_range(254, 1));
  endfunction

  function automatic zha_request make_request(bit [1:0] opcode, int stream, bit [51:0] address, int lines);
    zha_request request;
    request = new();
    request.opcode = opcode;
    request.stream = 4'(stream);
    request.tag = 12'($urandom);
    request.address = address;
    request.lines = lines;
    request.reserved_bits = {$urandom, $urandom, $urandom, $urandom};
    if (opcode == OP_WRITE || opcode == OP_POSTED)
      for (int i = 0; i < lines; i++)
        request.data.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    return request;
  endfunction

  function automatic int random_lines();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40)
      return random_range(1, 4);
    if (pick < 70)
      return random_range(5, 20);
    if (pick < 85)
      return random_range(21, 63);
    return 64;
  endfunction

  function automatic bit [1:0] random_opcode(int read_pct, int posted_pct);
    int pick;
    pick = $urandom_range(99);
    if (pick < read_pct)
      return ($urandom_range(49) == 0) ? 2'd2 : OP_READ;
    if (pick < read_pct + posted_pct)
      return OP_POSTED;
    return OP_WRITE;
  endfunction

  // A random request on a stream; area 14 crosses an area boundary, from stream 15 only
  function automatic zha_request random_request(int stream, int read_pct, int posted_pct, int unmapped_pct);
    int area;
    int lines;
    bit [39:0] page;
    bit [51:0] address;
    bit [1:0] opcode;
    zha_request request;
    opcode = random_opcode(read_pct, posted_pct);
    lines = random_lines();
    if ($urandom_range(99) < unmapped_pct) begin
      case ($urandom_range(3))
        0: area = 4;
        1: area = 5;
        2: area = 6;
        default: area = 10;
      endcase
    end else begin
      case ($urandom_range(11))
        0, 1, 2: area = 0;
        3: area = 1;
        4: area = 2;
        5: area = 3;
        6: area = 7;
        7: area = 8 + $urandom_range(1);
        8: area = 11 + $urandom_range(1);
        9: area = 13;
        default: area = (stream == 15) ? 14 : 0;
      endcase
    end
    if (area == excluded_area)
      area = 0;
    if (area == 14)
      page = 40'($urandom_range(12, 1)) * 40'h1000 - 1;
    else
      page = window_page(area, stream);
    address = {page, 12'h0} | 52'($urandom_range(63) * 64) | 52'($urandom_range(63));
    request = make_request(opcode, stream, address, lines);
    if (opcode != OP_READ && opcode != 2'd2 && $urandom_range(19) == 0)
      request.ordered = 1;
    if (opcode == OP_READ && $urandom_range(9) == 0)
      request.ordered = 1;
    return request;
  endfunction

endpackage
