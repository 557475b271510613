// Zander-HA reference model: predicts every fabric response and checks every adapter line
package zha_ref_pkg;

  localparam int NUM_STREAMS = 16;
  localparam int NUM_DIES = 8;
  localparam int MAX_REGIONS = 32;
  localparam int HISTORY = 256;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_POSTED = 2'd3;

  // Run state shared by the bench
  longint cycle = 0;
  int error_count = 0;
  int error_limit = 20;

  // Die error injection, shared by the die models and the prediction
  int die_error_pct = 0;
  bit [31:0] error_salt = 0;

  // Credit counters as the block must hold them
  int credit_req[NUM_DIES];
  int credit_pw[NUM_DIES];
  int credit_rsp[NUM_DIES];

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] line_hash(bit [45:0] line_address, bit [31:0] salt);
    return mix32(line_address[31:0] ^ mix32({18'h0, line_address[45:32]} ^ salt));
  endfunction

  // Memory content of a line that was never written
  function automatic bit [511:0] initial_line_data(bit [45:0] line_address);
    bit [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = line_hash(line_address, 32'h9e3779b9 * (word + 1));
    return data;
  endfunction

  // Which beats of a line a die reports in error (bit 0 only for a write line)
  function automatic bit [1:0] injected_error(bit [45:0] line_address, bit [1:0] kind);
    bit [31:0] hash;
    if (die_error_pct == 0)
      return 2'b00;
    hash = line_hash(line_address, error_salt ^ {kind, 30'h0});
    if ((hash % 100) >= die_error_pct)
      return 2'b00;
    if (kind != OP_READ)
      return 2'b01;
    case (hash[9:8])
      2'd0: return 2'b11;
      2'd1: return 2'b01;
      default: return 2'b10;
    endcase
  endfunction

  // Nonzero status code that a die puts on an errored beat or completion
  function automatic bit [1:0] injected_code(bit [45:0] line_address);
    return 2'(1 + (line_hash(line_address, error_salt ^ 32'h55aa) % 3));
  endfunction

  // Address map
  function automatic bit [2:0] fold_page(bit [39:0] page, int granule);
    bit [41:0] shifted;
    bit [2:0] fold;
    shifted = 42'(page) >> granule;
    fold = 3'b000;
    for (int i = 0; i < 42; i += 3)
      fold = fold ^ shifted[i +: 3];
    return fold;
  endfunction

  function automatic bit [2:0] home_die(bit [7:0] mask, bit interleave, int granule, bit [39:0] page);
    int count;
    int pick;
    int seen;
    count = $countones(mask);
    pick = interleave ? (int'(fold_page(page, granule)) % count) : 0;
    seen = 0;
    for (int die = 0; die < NUM_DIES; die++)
      if (mask[die]) begin
        if (seen == pick)
          return 3'(die);
        seen++;
      end
    return 3'd0;
  endfunction

  class zha_request;
    int number;
    bit [1:0] opcode;
    bit ordered;
    bit [3:0] stream;
    bit [11:0] tag;
    bit [51:0] address;
    int lines;
    bit [511:0] data[$];
    bit bad_last;
    bit [127:0] reserved_bits;
    longint accept_cycle = -1;
    longint first_line_data_cycle = -1;
    longint first_issue_cycle = -1;
    bit idle_at_accept;
    bit error_counted;

    function bit [127:0] header();
      bit [127:0] value;
      value = reserved_bits;
      value[1:0] = opcode;
      value[2] = ordered;
      value[6:3] = stream;
      value[18:7] = tag;
      value[70:19] = address;
      value[76:71] = 6'(lines - 1);
      return value;
    endfunction

    function bit is_write();
      return opcode == OP_WRITE || opcode == OP_POSTED;
    endfunction

    function string describe();
      return $sformatf("request %0d (op %0d%s stream %0d tag %03h address %013h lines %0d)", number, opcode,
                       ordered ? " ordered" : "", stream, tag, address, lines);
    endfunction
  endclass

  // The region registers after one write, kept while the map changes under traffic
  class zha_map_setting;
    longint start_cycle;
    longint end_cycle;
    bit [39:0] base[MAX_REGIONS];
    bit [39:0] limit[MAX_REGIONS];
    bit [31:0] control[MAX_REGIONS];
  endclass

  // One page lookup of a request, shared by the lines of that page
  class zha_map_lookup;
    bit resolved;
    bit mapped;
    bit [2:0] die;
  endclass

  class zha_line;
    zha_request request;
    int offset;
    bit [45:0] line_address;
    bit mapped;
    bit [2:0] die;
    bit [1:0] kind;
    bit [511:0] data;
    bit [1:0] die_error;
    bit issued;
    longint issue_cycle = -1;
    int id;
    bit [1:0] beats_returned;
    int completing_beat;
    longint other_beat_cycle;
    longint return_cycle = -1;
    bit completed;
    longint complete_cycle = -1;
    bit floating;
    zha_map_lookup lookup;
    longint seen_cycle = -1;

    function bit [39:0] page();
      return line_address[45:6];
    endfunction

    function string describe();
      return $sformatf("line %0d of %s at %012h die %0d", offset, request.describe(), line_address, die);
    endfunction
  endclass

  // One expected fabric response group: a read line (two beats) or a write completion
  class zha_item;
    int serial;
    zha_request request;
    bit write;
    zha_line line;
    zha_line lines[$];
    zha_item previous;
    int lines_done;
    int beats_out;
    longint out_cycle[2];
    longint ready_cycle = -1;
    bit [1:0] status;
    int id = -1;
  endclass

  function automatic string describe_item(zha_item item);
    if (item.write || item.line == null)
      return item.request.describe();
    return item.line.describe();
  endfunction

  class zha_ref_model;
    int num_regions = 0;
    bit [31:0] base_low[MAX_REGIONS];
    bit [7:0] base_high[MAX_REGIONS];
    bit [31:0] limit_low[MAX_REGIONS];
    bit [7:0] limit_high[MAX_REGIONS];
    bit [31:0] region_control[MAX_REGIONS];

    bit [511:0] memory[bit [45:0]];

    // Map changes under traffic: read lines accepted meanwhile take their die from the adapter port
    bit map_changing;
    zha_map_setting map_history[$];
    zha_line floating_reads[$];
    zha_line settled_reads[$];

    zha_item expected[NUM_STREAMS][$];
    zha_item last_item[NUM_STREAMS];
    zha_line unissued_reads[NUM_DIES][$];
    zha_line unissued_writes[NUM_DIES][$];
    zha_line posted_order[$];
    zha_line read_slot[512];
    zha_item write_entry[32];
    zha_item half_line;
    int item_serial;
    int request_number;

    // Counts since the last counter clear
    int count_requests;
    int count_read_lines;
    int count_write_lines;
    int count_responses;
    int count_unmapped;
    int count_die_errors;
    int count_last_mismatch;
    int error_requests;

    // Counts over the run
    int total_responses;
    int rate_read_lines;
    int total_lines_issued;
    int bound_checked;
    int bound_skipped;
    int bound_late;
    int bound_worst;
    int first_line_checked;
    int first_line_worst;
    longint busy_until;
    bit trace_bounds;

    // Cycle history for the response bound
    int history_ready[HISTORY];
    int history_out[HISTORY];
    bit [16:0] history_became_ready[HISTORY];
    int history_bank[HISTORY][4];
    bit [3:0] history_drain[HISTORY];
    zha_item bound_pending[$];

    function new();
      clear_regions();
      for (int i = 0; i < HISTORY; i++)
        history_out[i] = -1;
    endfunction

    function void clear_regions();
      for (int r = 0; r < MAX_REGIONS; r++) begin
        base_low[r] = 0;
        base_high[r] = 0;
        limit_low[r] = 0;
        limit_high[r] = 0;
        region_control[r] = 0;
      end
    endfunction

    function void clear_counts();
      count_requests = 0;
      count_read_lines = 0;
      count_write_lines = 0;
      count_responses = 0;
      count_unmapped = 0;
    endfunction

    function void clear_error_counts();
      count_die_errors = 0;
      count_last_mismatch = 0;
      error_requests = 0;
    endfunction

    // Register writes, applied once acknowledged; started is the cycle in which the access began
    function void register_write(bit [11:0] address, bit [31:0] data, longint started = -1);
      int region;
      if (address < 12'h100)
        return;
      region = (address - 12'h100) / 32;
      if (region >= num_regions)
        return;
      case (address[4:0])
        5'h00: base_low[region] = data;
        5'h04: base_high[region] = data[7:0];
        5'h08: limit_low[region] = data;
        5'h0C: limit_high[region] = data[7:0];
        5'h10: region_control[region] = data & 32'h00FF_1F03;
        default: ;
      endcase
      if (map_changing)
        map_history.push_back(current_setting(started < 0 ? cycle : started));
    endfunction

    function zha_map_setting current_setting(longint started);
      zha_map_setting setting;
      setting = new();
      setting.start_cycle = started;
      setting.end_cycle = cycle;
      for (int r = 0; r < MAX_REGIONS; r++) begin
        setting.base[r] = {base_high[r], base_low[r]};
        setting.limit[r] = {limit_high[r], limit_low[r]};
        setting.control[r] = region_control[r];
      end
      return setting;
    endfunction

    // From here on, read lines are checked against every setting that their lookup may have used. The check
    // waits for the next call, since a write still in progress when a line shows up may be the one it used.
    function void track_map_changes(bit on);
      bit [8:0] outcomes;
      foreach (settled_reads[i]) begin
        zha_line line;
        line = settled_reads[i];
        outcomes = possible_outcomes(line.page(), line.request.accept_cycle, line.seen_cycle);
        if (!outcomes[line.mapped ? int'(line.die) : 8])
          report_error($sformatf("%s: %s in cycle %0d, but the settings in force give only %b (bit 8 unmapped)",
                                 line.describe(), line.mapped ? $sformatf("die %0d", line.die) : "unmapped",
                                 line.seen_cycle, outcomes));
      end
      settled_reads.delete();
      map_changing = on;
      map_history.delete();
      if (on)
        map_history.push_back(current_setting(cycle));
    endfunction

    function bit [31:0] region_register(bit [11:0] address);
      int region;
      region = (address - 12'h100) / 32;
      case (address[4:0])
        5'h00: return base_low[region];
        5'h04: return {24'h0, base_high[region]};
        5'h08: return limit_low[region];
        5'h0C: return {24'h0, limit_high[region]};
        5'h10: return region_control[region];
        default: return 0;
      endcase
    endfunction

    function bit region_home(bit [39:0] base, bit [39:0] limit, bit [31:0] control, bit [39:0] page,
                             output bit [2:0] die);
      int granule;
      die = 0;
      if (!control[0] || control[23:16] == 0 || page < base || page > limit)
        return 0;
      granule = int'(control[12:8]);
      if (granule > 18)
        granule = 18;
      die = home_die(control[23:16], control[1], granule, page);
      return 1;
    endfunction

    function void lookup(bit [39:0] page, output bit mapped, output bit [2:0] die);
      mapped = 0;
      die = 0;
      for (int r = 0; r < num_regions && !mapped; r++)
        mapped = region_home({base_high[r], base_low[r]}, {limit_high[r], limit_low[r]}, region_control[r], page,
                             die);
    endfunction

    function void lookup_in(zha_map_setting setting, bit [39:0] page, output bit mapped, output bit [2:0] die);
      mapped = 0;
      die = 0;
      for (int r = 0; r < num_regions && !mapped; r++)
        mapped = region_home(setting.base[r], setting.limit[r], setting.control[r], page, die);
    endfunction

    // Outcomes of a page lookup for a line accepted in cycle accepted and seen in cycle seen: bits 7:0 the
    // dies, bit 8 unmapped. The settings run from the last one complete by acceptance to the last one whose
    // access had started by the time the line was seen.
    function bit [8:0] possible_outcomes(bit [39:0] page, longint accepted, longint seen);
      bit [8:0] outcomes;
      bit mapped;
      bit [2:0] die;
      int first;
      first = 0;
      foreach (map_history[i])
        if (map_history[i].end_cycle <= accepted)
          first = i;
      outcomes = 0;
      for (int i = first; i < map_history.size(); i++)
        if (i == first || map_history[i].start_cycle <= seen) begin
          lookup_in(map_history[i], page, mapped, die);
          outcomes[mapped ? int'(die) : 8] = 1;
        end
      return outcomes;
    endfunction

    // A read line accepted while the map changed, once the adapter or its response shows its outcome. The
    // line is taken as shown, so that the run drains and reports every line that no setting explains.
    function void resolve_floating(zha_line line, bit mapped, bit [2:0] die);
      zha_item item;
      if (line.lookup.resolved && (line.lookup.mapped != mapped || (mapped && line.lookup.die != die)))
        report_error($sformatf("%s: %s, another line of its page lookup %s", line.describe(),
                               mapped ? $sformatf("die %0d", die) : "unmapped",
                               line.lookup.mapped ? $sformatf("die %0d", line.lookup.die) : "unmapped"));
      line.seen_cycle = cycle;
      settled_reads.push_back(line);
      line.lookup.resolved = 1;
      line.lookup.mapped = mapped;
      line.lookup.die = die;
      line.floating = 0;
      line.mapped = mapped;
      line.die = die;
      foreach (floating_reads[i])
        if (floating_reads[i] == line) begin
          floating_reads.delete(i);
          break;
        end
      item = find_item(line);
      if (mapped)
        line.die_error = injected_error(line.line_address, OP_READ);
      if (!mapped)
        count_unmapped++;
      else if (line.die_error != 0)
        count_die_errors++;
      if ((!mapped || line.die_error != 0) && !line.request.error_counted) begin
        error_requests++;
        line.request.error_counted = 1;
      end
      if (item == null)
        return;
      item.status = !mapped ? 2'd1 : (line.die_error != 0) ? 2'd2 : 2'd0;
      if (!mapped)
        item.ready_cycle = line.request.accept_cycle;
    endfunction

    // Of several waiting lines with one address, the oldest that the die fits is taken
    function zha_line take_floating(bit [45:0] line_address, bit [2:0] die);
      zha_line line;
      bit [8:0] outcomes;
      line = null;
      foreach (floating_reads[i])
        if (floating_reads[i].line_address == line_address) begin
          if (line == null)
            line = floating_reads[i];
          outcomes = possible_outcomes(floating_reads[i].page(), floating_reads[i].request.accept_cycle, cycle);
          if (outcomes[die]) begin
            line = floating_reads[i];
            break;
          end
        end
      if (line != null)
        resolve_floating(line, 1, die);
      return line;
    endfunction

    function bit [511:0] read_memory(bit [45:0] line_address);
      if (memory.exists(line_address))
        return memory[line_address];
      return initial_line_data(line_address);
    endfunction

    function bit idle();
      for (int s = 0; s < NUM_STREAMS; s++)
        if (expected[s].size() != 0)
          return 0;
      for (int d = 0; d < NUM_DIES; d++)
        if (unissued_reads[d].size() != 0 || unissued_writes[d].size() != 0)
          return 0;
      if (floating_reads.size() != 0)
        return 0;
      return cycle > busy_until;
    endfunction

    function int outstanding_items();
      int count;
      count = 0;
      for (int s = 0; s < NUM_STREAMS; s++)
        count += expected[s].size();
      for (int d = 0; d < NUM_DIES; d++)
        count += unissued_reads[d].size() + unissued_writes[d].size();
      return count + floating_reads.size();
    endfunction

    function int incomplete_posted();
      int count;
      count = 0;
      foreach (posted_order[i])
        if (!posted_order[i].completed)
          count++;
      return count;
    endfunction

    function zha_item new_item(zha_request request, bit write);
      zha_item item;
      item = new();
      item.serial = item_serial++;
      item.request = request;
      item.write = write;
      item.previous = last_item[request.stream];
      last_item[request.stream] = item;
      expected[request.stream].push_back(item);
      return item;
    endfunction

    // A header accepted on fab_req
    function void accept(zha_request request);
      bit [1:0] kind;
      zha_item write_item;
      bit any_unmapped;
      bit any_error;
      bit mapped;
      bit [2:0] die;
      zha_line line;
      zha_line first_line;
      zha_item item;
      zha_map_lookup page_lookup;
      bit [39:0] lookup_page;
      bit floating;
      request.accept_cycle = cycle;
      request.number = request_number++;
      request.idle_at_accept = idle();
      count_requests++;
      kind = (request.opcode == 2'd2) ? OP_READ : request.opcode;
      any_unmapped = 0;
      any_error = 0;
      floating = map_changing && kind == OP_READ;
      if (kind == OP_WRITE)
        write_item = new_item(request, 1);
      for (int i = 0; i < request.lines; i++) begin
        line = new();
        line.request = request;
        line.offset = i;
        line.line_address = request.address[51:6] + 46'(i);
        line.kind = kind;
        if (i == 0)
          first_line = line;

        // Outcome left open until the line shows up
        if (floating) begin
          if (i == 0 || line.page() != lookup_page)
            page_lookup = new();
          lookup_page = line.page();
          line.lookup = page_lookup;
          line.floating = 1;
          line.data = read_memory(line.line_address);
          floating_reads.push_back(line);
          item = new_item(request, 0);
          item.line = line;
          continue;
        end

        lookup(line.page(), mapped, die);
        line.mapped = mapped;
        line.die = die;
        if (kind == OP_READ) begin
          line.data = read_memory(line.line_address);
        end else begin
          line.data = request.data[i];
          if (mapped)
            memory[line.line_address] = line.data;
        end
        if (mapped) begin
          line.die_error = injected_error(line.line_address, kind);
          if (line.die_error != 0) begin
            count_die_errors++;
            any_error = 1;
          end
          if (kind == OP_READ)
            unissued_reads[die].push_back(line);
          else
            unissued_writes[die].push_back(line);
          if (kind == OP_POSTED)
            posted_order.push_back(line);
        end else begin
          count_unmapped++;
          any_unmapped = 1;
        end
        if (kind == OP_READ) begin
          item = new_item(request, 0);
          item.line = line;
          item.status = !mapped ? 2'd1 : (line.die_error != 0) ? 2'd2 : 2'd0;
          if (!mapped)
            item.ready_cycle = cycle;
        end else if (kind == OP_WRITE) begin
          write_item.lines.push_back(line);
        end
      end
      if (!first_line.mapped)
        request.idle_at_accept = 0;
      else if (kind == OP_POSTED ? credit_pw[first_line.die] < 1 :
               (credit_req[first_line.die] < 1 || credit_rsp[first_line.die] < 1))
        request.idle_at_accept = 0;
      if (kind == OP_WRITE) begin
        write_item.status = any_unmapped ? 2'd1 : any_error ? 2'd2 : 2'd0;
        if (!has_mapped(write_item))
          write_item.ready_cycle = cycle;
      end
      if (any_unmapped || any_error || request.bad_last) begin
        error_requests++;
        request.error_counted = 1;
      end
      if (request.bad_last)
        count_last_mismatch++;
      if (any_unmapped || floating || request.opcode == OP_POSTED)
        busy_until = cycle + 12 + 2 * request.lines;
      else if (busy_until < cycle + 12)
        busy_until = cycle + 12;
    endfunction

    function bit has_mapped(zha_item item);
      foreach (item.lines[i])
        if (item.lines[i].mapped)
          return 1;
      return 0;
    endfunction

    function zha_item find_item(zha_line line);
      bit [3:0] stream;
      stream = line.request.stream;
      foreach (expected[stream][i]) begin
        if (!expected[stream][i].write && expected[stream][i].line == line)
          return expected[stream][i];
        if (expected[stream][i].write && expected[stream][i].request == line.request)
          return expected[stream][i];
      end
      return null;
    endfunction

    // A line seen on adp_req; returns the matched line or null
    function zha_line issue(bit [2:0] die, bit [63:0] header);
      bit [1:0] kind;
      bit [8:0] id;
      bit [45:0] line_address;
      zha_line line;
      zha_item item;
      kind = header[1:0];
      id = header[10:2];
      line_address = header[56:11];
      if (header[63:57] != 0)
        report_error($sformatf("adp_req_hdr reserved bits %02h", header[63:57]));
      if (kind == 2'd2) begin
        report_error($sformatf("adp_req kind 2 to die %0d", die));
        return null;
      end
      if (kind == OP_READ) begin
        line = null;
        if (unissued_reads[die].size() == 0 || unissued_reads[die][0].line_address != line_address)
          line = take_floating(line_address, die);
        if (line == null && unissued_reads[die].size() == 0) begin
          report_error($sformatf("unexpected read line %012h to die %0d", line_address, die));
          return null;
        end
        if (line == null)
          line = unissued_reads[die].pop_front();
      end else begin
        if (unissued_writes[die].size() == 0) begin
          report_error($sformatf("unexpected write line %012h kind %0d to die %0d", line_address, kind, die));
          return null;
        end
        line = unissued_writes[die].pop_front();
      end
      if (line.line_address != line_address || line.kind != kind) begin
        report_error($sformatf("die %0d got line %012h kind %0d, expected %s kind %0d", die, line_address, kind,
                               line.describe(), line.kind));
        return null;
      end
      line.issued = 1;
      line.issue_cycle = cycle;
      if (line.request.first_issue_cycle < 0)
        line.request.first_issue_cycle = cycle;
      line.id = id;
      total_lines_issued++;
      if (kind == OP_READ)
        count_read_lines++;
      else
        count_write_lines++;

      // Identifiers in use
      if (kind == OP_READ) begin
        if (read_slot[id] != null)
          report_error($sformatf("slot %0d reused while %s is outstanding", id, read_slot[id].describe()));
        read_slot[id] = line;
      end else if (kind == OP_WRITE) begin
        item = find_item(line);
        if (id > 31)
          report_error($sformatf("write table entry %0d out of range", id));
        else if (item == null)
          report_error($sformatf("no response item for %s", line.describe()));
        else if (item.id < 0) begin
          if (write_entry[id[4:0]] != null)
            report_error($sformatf("write table entry %0d reused while %s is outstanding", id,
                                   write_entry[id[4:0]].request.describe()));
          write_entry[id[4:0]] = item;
          item.id = id;
        end else if (item.id != id)
          report_error($sformatf("write table entry %0d, earlier lines of %s used %0d", id, line.request.describe(),
                                 item.id));
      end else if (id != 0)
        report_error($sformatf("posted line id %0d, expected 0", id));

      // Ordered writes wait for every earlier posted line
      if (kind != OP_READ && line.request.ordered)
        foreach (posted_order[i]) begin
          if (posted_order[i].request.number >= line.request.number)
            break;
          if (!posted_order[i].completed)
            report_error($sformatf("ordered %s issued before posted %s completed", line.describe(),
                                   posted_order[i].describe()));
        end

      // First line bound when the request found the block idle
      if (line.offset == 0 && line.request.idle_at_accept && !line.request.ordered) begin
        longint start;
        start = line.request.accept_cycle;
        if (kind != OP_READ && line.request.first_line_data_cycle > start)
          start = line.request.first_line_data_cycle;
        if (line.request.number == request_number - 1) begin
          first_line_checked++;
          if (int'(cycle - start) > first_line_worst)
            first_line_worst = int'(cycle - start);
          if (cycle - start > 8)
            report_error($sformatf("first line of %s on adp_req after %0d cycles", line.request.describe(),
                                   cycle - start));
        end
      end
      return line;
    endfunction

    function void became_ready(zha_item item);
      item.ready_cycle = cycle;
      history_became_ready[cycle % HISTORY][item.request.stream] = 1;
    endfunction

    // A read beat sent on adp_rsp
    function void beat_returned(bit [8:0] slot, bit beat);
      zha_line line;
      zha_item item;
      line = read_slot[slot];
      if (line == null) begin
        report_error($sformatf("bench returned a beat for idle slot %0d", slot));
        return;
      end
      history_bank[cycle % HISTORY][{slot[0], beat}]++;
      line.beats_returned[beat] = 1;
      if (line.beats_returned != 2'b11)
        line.other_beat_cycle = cycle;
      else begin
        line.return_cycle = cycle;
        line.completing_beat = beat;
        read_slot[slot] = null;
        item = find_item(line);
        if (item != null) begin
          became_ready(item);
          bound_pending.push_back(item);
        end
      end
    endfunction

    // A completion sent on adp_cpl
    function void line_completed(zha_line line);
      zha_item item;
      line.completed = 1;
      line.complete_cycle = cycle;
      if (line.kind == OP_POSTED) begin
        while (posted_order.size() != 0 && posted_order[0].completed)
          void'(posted_order.pop_front());
        return;
      end
      item = find_item(line);
      if (item == null) begin
        report_error($sformatf("no write item for completed %s", line.describe()));
        return;
      end
      item.lines_done++;
      if (item.lines_done == mapped_count(item)) begin
        became_ready(item);
        if (item.id >= 0)
          write_entry[item.id] = null;
      end
    endfunction

    function int mapped_count(zha_item item);
      int count;
      count = 0;
      foreach (item.lines[i])
        if (item.lines[i].mapped)
          count++;
      return count;
    endfunction

    function zha_line oldest_posted();
      foreach (posted_order[i])
        if (!posted_order[i].completed)
          return posted_order[i];
      return null;
    endfunction

    // A response taken on fab_rsp
    function void response(bit [31:0] header, bit [255:0] data);
      bit [3:0] stream;
      zha_item item;
      bit [31:0] expect_header;
      bit [255:0] expect_data;
      bit check_data;
      int beat;
      stream = header[15:12];
      count_responses++;
      total_responses++;
      if (expected[stream].size() == 0) begin
        report_error($sformatf("unexpected response %08h on stream %0d", header, stream));
        return;
      end
      item = expected[stream][0];
      if (!item.write && item.line.floating && header[25:24] == 2'd1)
        resolve_floating(item.line, 0, 0);
      if (half_line != null && half_line != item)
        report_error($sformatf("response %08h between the beats of %s", header, half_line.line.describe()));
      if (item.ready_cycle < 0 || item.ready_cycle > cycle || (item.ready_cycle == cycle && item.request.accept_cycle != cycle))
        report_error($sformatf("response %08h for %s before the die returned it (%0d of %0d lines done)", header,
                               describe_item(item), item.lines_done, item.write ? mapped_count(item) : 1));
      expect_header = 0;
      expect_header[11:0] = item.request.tag;
      expect_header[15:12] = stream;
      expect_header[25:24] = item.status;
      expect_data = 0;
      check_data = 1;
      if (item.write) begin
        expect_header[23] = 1;
        expect_header[26] = 1;
        beat = 0;
      end else begin
        beat = item.beats_out;
        expect_header[21:16] = 6'(item.line.offset);
        expect_header[22] = beat[0];
        expect_header[23] = beat == 1 && item.line.offset == item.request.lines - 1;
        if (item.status == 2'd0)
          expect_data = item.line.data[256*beat +: 256];
        check_data = item.status != 2'd2;
      end
      if (header != expect_header)
        report_error($sformatf("response header %08h, expected %08h for %s", header, expect_header,
                               describe_item(item)));
      else if (check_data && data != expect_data)
        report_error($sformatf("response data beat %0d of %s: %064h, expected %064h", beat,
                               describe_item(item), data, expect_data));
      item.out_cycle[beat] = cycle;
      if (!item.write && beat == 1 && cycle - item.out_cycle[0] > 2) begin
        bit unexcused;
        unexcused = 1;
        for (longint c = item.out_cycle[0]; c <= cycle; c++)
          if (!history_ready[c % HISTORY])
            unexcused = 0;

        // A beat that arrives for the bank of beat 1 while its staging is full holds the drain back
        for (longint c = item.out_cycle[0] - 5; c <= cycle - 7; c++)
          if (history_bank[c % HISTORY][{item.line.id[0], 1'b1}] != 0)
            unexcused = 0;
        if (unexcused && !staging_full(item.out_cycle[0] - 44, item.out_cycle[0] - 4, cycle - 4))
          report_error($sformatf("beats of %s left in cycles %0d and %0d", item.line.describe(), item.out_cycle[0],
                                 cycle));
      end
      if (!item.write && item.status != 2'd1) begin
        history_drain[(cycle - 4) % HISTORY][{item.line.id[0], beat[0]}] = 1;
        if (trace_bounds)
          $display("%0d drain read slot %0d beat %0d bank %0d", cycle - 4, item.line.id, beat, {item.line.id[0],
                                                                                            beat[0]});
      end
      if (!item.write && beat == 1)
        rate_read_lines++;
      history_out[cycle % HISTORY] = item.serial;
      item.beats_out++;
      if (item.write || item.beats_out == 2) begin
        void'(expected[stream].pop_front());
        half_line = null;
      end else
        half_line = item;
    endfunction

    // Per-cycle bookkeeping, called at the start of every cycle
    function void start_cycle(longint now);
      int slot;
      slot = int'(now % HISTORY);
      history_ready[slot] = 0;
      history_out[slot] = -1;
      history_became_ready[slot] = 0;
      history_drain[slot] = 0;
      for (int b = 0; b < 4; b++)
        history_bank[slot][b] = 0;
    endfunction

    function void record_ready(bit ready);
      history_ready[cycle % HISTORY] = ready;
    endfunction

    // Bank write staging, replayed from the beats seen on adp_rsp and the drain reads implied by fab_rsp
    function bit staging_full(longint from, longint first, longint last);
      int occupancy;
      bit arrival;
      bit read;
      for (int b = 0; b < 4; b++) begin
        occupancy = 0;
        for (longint c = from; c <= last; c++) begin
          arrival = history_bank[(c - 2) % HISTORY][b] != 0;
          read = history_drain[c % HISTORY][b];
          if (arrival && read) begin
            if (occupancy == 2 && c >= first)
              return 1;
            if (occupancy < 2)
              occupancy++;
          end else if (!arrival && !read && occupancy > 0)
            occupancy--;
          if (occupancy == 2 && c >= first)
            return 1;
        end
      end
      return 0;
    endfunction

    // A write completion or an unmapped line of the stream whose drain cycle, four cycles before it left on
    // fab_rsp, lies within three cycles before the given start cycle
    function bit recent_short_drain(zha_item earlier, longint start);
      if (earlier == null)
        return 0;
      if (!(earlier.write || earlier.status == 2'd1) || earlier.beats_out == 0)
        return 0;
      return earlier.out_cycle[earlier.write ? 0 : earlier.beats_out - 1] - 4 >= start - 3;
    endfunction

    // Cycle in which a beat that arrived on adp_rsp in cycle arrival was written into its bank, from a replay
    // of the bank's staging; last + 1 when still staged. Two staged beats may be written in either order, so
    // a staged beat counts as written only when its staging has emptied. Staged tells whether the beat was
    // displaced by a drain read in its own write cycle.
    function longint bank_write_cycle(longint arrival, bit [1:0] bank, longint last, output bit staged);
      int occupancy;
      bit arrived;
      bit read;
      occupancy = 0;
      staged = 0;
      for (longint c = arrival > 42 ? arrival - 40 : 2; c <= last; c++) begin
        arrived = history_bank[(c - 2) % HISTORY][bank] != 0;
        read = history_drain[c % HISTORY][bank];
        if (arrived && read) begin
          if (occupancy < 2)
            occupancy++;
          if (c == arrival + 2)
            staged = 1;
        end else if (!arrived && !read && occupancy > 0) begin
          occupancy--;
          if (staged && occupancy == 0)
            return c;
        end
        if (c == arrival + 2 && !staged)
          return c;
      end
      return last + 1;
    endfunction

    // Write cycles of a read line's two beats, from the replay
    function longint completing_beat_written(zha_item item, output bit staged);
      return bank_write_cycle(item.line.return_cycle, {item.line.id[0], item.line.completing_beat[0]},
                              item.line.return_cycle + 2, staged);
    endfunction

    function longint other_beat_written(zha_item item, output bit staged);
      return bank_write_cycle(item.line.other_beat_cycle, {item.line.id[0], ~item.line.completing_beat[0]},
                              item.line.return_cycle + 2, staged);
    endfunction

    // Cycle in which the completing beat was written, replayed up to cycle last
    function longint completing_write_cycle(zha_item item, longint last);
      bit staged;
      return bank_write_cycle(item.line.return_cycle, {item.line.id[0], item.line.completing_beat[0]}, last,
                              staged);
    endfunction

    // The drain read the completing beat's bank in its write cycle, so the beat went to staging
    function bit completing_beat_staged(zha_item item);
      bit staged;
      void'(completing_beat_written(item, staged));
      return staged;
    endfunction

    // The other beat is in staging while the completing beat is in the east register (one cycle after it
    // arrived). A staging write counts for the compare only from the cycle after it, a direct write in its own
    // cycle.
    function bit other_beat_late(zha_item item);
      bit staged;
      longint written;
      written = other_beat_written(item, staged);
      return item.line.return_cycle - item.line.other_beat_cycle < 150 &&
             (written > item.line.return_cycle + 1 || (staged && written == item.line.return_cycle + 1));
    endfunction

    // Response bound: the completing beat of a stream's oldest line leaves within 7 cycles
    function void evaluate_bounds();
      zha_item item;
      longint start;
      longint first_start;
      int skip;
      int completing;
      int latency;
      bit tracker_wait;
      bit other_staged;
      bit own_staged;
      longint other_written;
      longint own_written;
      while (bound_pending.size() != 0 && bound_pending[0].ready_cycle + 10 <= cycle) begin
        item = bound_pending.pop_front();
        // Skip codes, printed by +trace_bounds: 1 back-pressure, 2 and 3 an older line of the stream not yet
        // started in the completing beat's cycle, 4 another head completed just before, 5 another line on
        // fab_rsp in the bound's cycles, 6 staging full, 7 the completing beat itself staged, 8 the other beat
        // still staged
        start = item.ready_cycle;
        completing = item.line.completing_beat;
        first_start = start + (completing == 1 ? 2 : 3);
        skip = 0;
        for (longint c = start - 8; c <= start + 8; c++)
          if (!history_ready[c % HISTORY])
            skip = 1;
        if (item.previous != null) begin
          if (item.previous.beats_out < (item.previous.write ? 1 : 2))
            skip = 2;
          // An older line that starts in the completing beat's own cycle hands over the head in time for the
          // compare, so its second beat does not excuse the bound
          else if (item.previous.out_cycle[0] > start + 4)
            skip = 3;
        end
        for (longint c = start - 2; c <= start; c++)
          if ((history_became_ready[c % HISTORY] & ~(17'(1) << item.request.stream)) != 0 || (c < start &&
              history_became_ready[c % HISTORY][item.request.stream]))
            skip = 4;
        for (longint c = first_start + 4; c <= first_start + 5; c++)
          if (history_out[c % HISTORY] >= 0 && history_out[c % HISTORY] != item.serial)
            skip = 5;
        if (staging_full(start - 40, start - 2, start + 7))
          skip = 6;
        own_written = completing_beat_written(item, own_staged);
        if (own_staged)
          skip = 7;
        other_written = other_beat_written(item, other_staged);
        if (other_beat_late(item))
          skip = 8;
        if (skip != 0) begin
          if (trace_bounds)
            $display("bound skipped (%0d) for %s ready in cycle %0d%s", skip, describe_item(item), start,
                     skip == 7 ? $sformatf(", slot %0d, written %0s", item.line.id,
                                           own_written > start + 2 ? "later" : $sformatf("in %0d", own_written)) :
                     skip == 8 ? $sformatf(", slot %0d other beat in %0d, %0s in %0d", item.line.id,
                                           item.line.other_beat_cycle, other_staged ? "staged, written" : "written",
                                           other_written) : "");
          bound_skipped++;
          continue;
        end

        // No bank is contended when the stream drained a write completion or an unmapped line within three
        // cycles before the line could start, but the line's tracker entry may come up to two cycles late. A
        // beat that leaves after 8 or 9 cycles there is counted as late, and not failed.
        tracker_wait = item.previous != null && (recent_short_drain(item.previous, first_start) ||
                                                 recent_short_drain(item.previous.previous, first_start));
        bound_checked++;
        if (item.beats_out <= completing) begin
          report_error($sformatf("completing beat %0d of %s returned in cycle %0d left not within 10 cycles",
                                 completing, item.line.describe(), start));
          continue;
        end
        latency = int'(item.out_cycle[completing] - start);
        if (latency > bound_worst)
          bound_worst = latency;
        if (latency <= 7)
          continue;
        if (tracker_wait && latency <= 9) begin
          bound_late++;
          if (trace_bounds)
            $display("bound late (%0d cycles, tracker wait) for %s ready in cycle %0d", latency, describe_item(item),
                     start);
        end else
          report_error($sformatf("completing beat %0d of %s returned in cycle %0d left in cycle %0d%s", completing,
                                 item.line.describe(), start, item.out_cycle[completing],
                                 tracker_wait ? " (tracker wait)" : ""));
      end
    endfunction

    // Link reset: everything in flight is dropped by both neighbours
    function void link_reset();
      for (int s = 0; s < NUM_STREAMS; s++) begin
        expected[s].delete();
        last_item[s] = null;
      end
      for (int d = 0; d < NUM_DIES; d++) begin
        unissued_reads[d].delete();
        unissued_writes[d].delete();
      end
      posted_order.delete();
      for (int i = 0; i < 512; i++)
        read_slot[i] = null;
      for (int i = 0; i < 32; i++)
        write_entry[i] = null;
      bound_pending.delete();
      half_line = null;
      floating_reads.delete();
      settled_reads.delete();
      track_map_changes(0);
      clear_regions();
      clear_counts();
      clear_error_counts();
    endfunction

    function void report_outstanding();
      for (int s = 0; s < NUM_STREAMS; s++)
        if (expected[s].size() != 0)
          $display("  stream %0d: %0d responses outstanding, oldest %s%s", s, expected[s].size(),
                   describe_item(expected[s][0]),
                   expected[s][0].ready_cycle >= 0 ? " (ready)" : "");
      for (int d = 0; d < NUM_DIES; d++)
        if (unissued_reads[d].size() != 0 || unissued_writes[d].size() != 0)
          $display("  die %0d: %0d read and %0d write lines not issued", d, unissued_reads[d].size(),
                   unissued_writes[d].size());
      if (incomplete_posted() != 0)
        $display("  %0d posted lines not completed", incomplete_posted());
      if (floating_reads.size() != 0)
        $display("  %0d read lines accepted while the map changed, neither sent nor answered", floating_reads.size());
    endfunction
  endclass

endpackage
