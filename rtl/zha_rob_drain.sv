// Drain: picks the next line to leave and reads it from the banks
//
// Every stream shows its head slot. A line starts in a cycle in which no line
// is half read: first a head completed in the previous cycle by beat 0, then a
// head completed now by beat 1, then ready heads in round-robin, and a ready
// head passed over by four fresh heads in a row goes ahead of them. Beat 0 is
// read from its bank in the start cycle and beat 1 in the next, and read data
// and header reach the halfway register four cycles after the read request.
module zha_rob_drain (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    // Allocation by the splitter
    input  logic          alloc_fire,
    input  logic [3:0]    alloc_stream,
    input  logic [8:0]    alloc_slot,
    input  logic [29:0]   alloc_entry,

    // Tracker
    input  logic [1:0]    hold_valid,
    input  logic [17:0]   hold_slot,
    input  logic [59:0]   hold_entry,
    input  logic          entry_valid,
    input  logic [3:0]    entry_stream,
    input  logic [8:0]    entry_slot,
    input  logic [29:0]   entry_data,
    output logic          track_read_valid,
    output logic [8:0]    track_read_slot,
    output logic [3:0]    track_read_stream,

    // East register
    input  logic          rsp_valid,
    input  logic [14:3]   rsp_hdr,

    // Banks
    input  logic [3:0]    staging_full,
    input  logic [7:0]    stage_valid,
    input  logic [63:0]   stage_slots,
    input  logic [7:0]    stage_leave,
    input  logic [3:0]    stage_push,
    output logic [3:0]    read_valid,
    output logic [31:0]   read_addr,
    output logic [7:0]    lookup_addr,
    input  logic [3:0]    lookup_arrived,
    input  logic [3:0]    lookup_error,
    input  logic [1023:0] bank_data,

    // Write table results
    input  logic          done_valid,
    input  logic [8:0]    done_slot,
    input  logic [1:0]    done_status,

    // Slot return, and the link slot reserved by the last allocation
    output logic          free_valid,
    output logic [8:0]    free_slot,
    output logic          reserve_valid,
    output logic [8:0]    reserve_slot,

    // Response queue in the fabric link
    output logic          drn_valid,
    output logic [31:0]   drn_hdr,
    output logic [255:0]  drn_data,
    input  logic          rsp_taken,

    // Status and error log
    output logic          rob_empty,
    output logic          err_die_valid,
    output logic [17:0]   err_die_info
);

    function automatic logic [3:0] encode(input logic [15:0] select);
        encode = 4'd0;
        for (int s = 0; s < 16; s++) begin
            if (select[s]) begin
                encode = encode | 4'(s);
            end
        end
    endfunction

    // Lowest request, found in groups of four to keep the pick shallow
    function automatic logic [15:0] lowest(input logic [15:0] request);
        logic [3:0] group_any;
        logic [3:0] group_first;
        for (int g = 0; g < 4; g++) begin
            group_any[g] = request[4 * g +: 4] != 4'd0;
        end
        for (int g = 0; g < 4; g++) begin
            group_first[g] = group_any[g] & ((group_any & ((4'd1 << g) - 4'd1)) == 4'd0);
        end
        for (int s = 0; s < 16; s++) begin
            lowest[s] = group_first[s / 4] & request[s]
                        & ((request[4 * (s / 4) +: 4] & ((4'd1 << (s % 4)) - 4'd1)) == 4'd0);
        end
    endfunction

    // Lowest request after the last pick, else lowest request
    function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [15:0] after);
        if ((request & after) != 16'd0) begin
            round_robin = lowest(request & after);
        end else begin
            round_robin = lowest(request);
        end
    endfunction

    // East beat
    logic [8:0] east_slot;
    logic       east_beat;
    logic       east_error;
    logic [1:0] east_bank;
    logic [3:0] blocked;

    assign east_slot  = rsp_hdr[11:3];
    assign east_beat  = rsp_hdr[12];
    assign east_error = rsp_hdr[14:13] != 2'b00;
    assign east_bank  = {east_slot[0], east_beat};

    // A beat that meets full staging takes its bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            blocked[b] = rsp_valid & (east_bank == 2'(b)) & staging_full[b];
        end
    end

    // Response queue credits
    logic [2:0] credit_q;
    logic       credit_ok;

    assign credit_ok = (credit_q != 3'd0) | rsp_taken;

    // Slot map look-up for the new head 1: address in the cycle after the
    // start, result registered beside the banks one cycle later
    logic       lookup_valid_q;
    logic [3:0] lookup_stream_q;
    logic [8:0] lookup_slot_q;
    logic       result_valid_q;
    logic [3:0] result_stream_q;
    logic [8:0] result_slot_q;
    logic [1:0] result_arrived;
    logic [1:0] result_error;

    assign lookup_addr    = lookup_slot_q[8:1];
    assign result_arrived = result_slot_q[0] ? lookup_arrived[3:2] : lookup_arrived[1:0];
    assign result_error   = result_slot_q[0] ? lookup_error[3:2] : lookup_error[1:0];

    // Staging as the streams see it, formed further down
    logic [3:0] stage_take;
    logic [7:0] stage_gone;

    // Streams
    logic [15:0] head_valid;
    logic [15:0] head_ready;
    logic [15:0] head_fresh;
    logic [15:0] head_bank_read;
    logic [15:0] link_read;
    logic [8:0]  head_slot  [16];
    logic [29:0] head_entry [16];
    logic [1:0]  head_error [16];
    logic [15:0] start_select;

    for (genvar s = 0; s < 16; s++) begin : g_stream
        zha_rob_stream #(
            .STREAM (s)
        ) u_stream (
            .clk            (clk),
            .rst            (rst),
            .start          (start_select[s]),
            .alloc_valid    (alloc_fire & (alloc_stream == 4'(s))),
            .alloc_slot     (alloc_slot),
            .alloc_entry    (alloc_entry),
            .entry_valid    (entry_valid & (entry_stream == 4'(s))),
            .entry_slot     (entry_slot),
            .entry_data     (entry_data),
            .hold_valid     (hold_valid),
            .hold_slot      (hold_slot),
            .hold_entry     (hold_entry),
            .lookup_valid   (result_valid_q & (result_stream_q == 4'(s))),
            .lookup_slot    (result_slot_q),
            .lookup_arrived (result_arrived),
            .lookup_error   (result_error),
            .east_valid     (rsp_valid),
            .east_slot      (east_slot),
            .east_beat      (east_beat),
            .east_error     (east_error),
            .stage_valid    (stage_valid),
            .stage_addr     (stage_slots),
            .stage_leave    (stage_gone),
            .stage_push     (stage_take),
            .done_valid     (done_valid),
            .done_slot      (done_slot),
            .done_status    (done_status),
            .head_valid     (head_valid[s]),
            .head_ready     (head_ready[s]),
            .head_fresh     (head_fresh[s]),
            .head_bank_read (head_bank_read[s]),
            .head_slot      (head_slot[s]),
            .head_entry     (head_entry[s]),
            .head_error     (head_error[s]),
            .link_read      (link_read[s])
        );
    end

    // Half-read line
    logic        line_valid_q;
    logic [3:0]  line_stream_q;
    logic [8:0]  line_slot_q;
    logic [11:0] line_tag_q;
    logic [5:0]  line_line_q;
    logic        line_last_q;
    logic        line_write_q;
    logic        line_unmapped_q;
    logic [1:0]  line_status_q;
    logic [1:0]  second_bank;
    logic        second_go;
    logic        second_read;

    assign second_bank = {line_slot_q[0], 1'b1};
    assign second_go   = line_valid_q & credit_ok & (line_unmapped_q | ~blocked[second_bank]);
    assign second_read = second_go & ~line_unmapped_q;

    // Head completed by beat 0 in the previous cycle
    logic        pend_valid_q;
    logic [15:0] pend_select_q;
    logic        pend_parity_q;
    logic [1:0]  pend_bank;
    logic        pend_go;

    assign pend_bank = {pend_parity_q, 1'b0};
    assign pend_go   = pend_valid_q & ~line_valid_q & credit_ok & ~blocked[pend_bank];

    // Fresh heads. A beat displaced into staging by a read that is already
    // decided completes nothing in this cycle.
    logic displaced;
    logic fresh_any;

    assign displaced = rsp_valid & ~staging_full[east_bank]
                       & ((second_read & (second_bank == east_bank)) | (pend_go & (pend_bank == east_bank)));
    assign fresh_any = (head_fresh != 16'd0) & ~displaced;

    // Ready heads. The round-robin pick is made a cycle ahead, since a ready
    // head stays ready until it starts. If the picked head is no longer ready
    // (it has just started, or no head was ready), the lowest ready head is
    // taken instead, so a head that becomes ready while no other waits starts
    // without the extra cycle. A head whose first bank is taken by a beat that
    // meets full staging waits until no arriving beat takes that bank. While a
    // passed-over head goes ahead of fresh heads, it also keeps off the bank
    // that an arriving beat 0 may need to complete a head, whether or not the
    // beat completes one.
    logic [15:0] after_q;
    logic [1:0]  passed_q;
    logic        override_q;
    logic [15:0] pick_q;
    logic [15:0] pick_live;
    logic [15:0] ready_pick;
    logic [15:0] head_clear;
    logic [15:0] ready_select;

    assign pick_live  = pick_q & head_ready;
    assign ready_pick = (pick_live != 16'd0) ? pick_live : lowest(head_ready);

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            head_clear[s] = ~head_bank_read[s]
                            | ~(blocked[{head_slot[s][0], 1'b0}]
                                | (override_q & rsp_valid & ~east_beat & (head_slot[s][0] == east_slot[0])));
        end
    end

    assign ready_select = ready_pick & head_clear;

    // Start pick. Each stream's start is formed from its own select bit, so
    // only the fresh compare and its OR lie between the east register and the
    // stream registers.
    logic start_free;
    logic fresh_ok;
    logic ready_ok;
    logic fresh_go;
    logic ready_go;
    logic start_go;
    logic pend_next;

    assign start_free = ~line_valid_q & credit_ok;
    assign fresh_ok   = start_free & ~override_q & ~pend_go & east_beat;
    assign ready_ok   = start_free & ~pend_go & (override_q | ~fresh_any);
    assign fresh_go   = fresh_ok & fresh_any;
    assign ready_go   = ready_ok & (ready_select != 16'd0);
    assign start_go   = pend_go | fresh_go | ready_go;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            start_select[s] = (pend_go & pend_select_q[s])
                              | (fresh_ok & head_fresh[s])
                              | (ready_ok & ready_select[s]);
        end
    end

    // A beat-0 completion starts next cycle if nothing else holds that cycle
    assign pend_next = fresh_any & ~east_beat & ~override_q & ~start_go & (~line_valid_q | second_go);

    // Candidate fields, each selected by its own one-hot in parallel. A fresh
    // head's slot is the east beat's slot.
    logic [15:0] source_select [3];
    logic [8:0]  source_slot   [3];
    logic [29:0] source_entry  [3];
    logic [1:0]  source_error  [3];
    logic        source_link   [3];
    logic        source_bank   [3];
    logic [3:0]  source_stream [3];
    logic [2:0]  source_go;

    assign source_select[0] = pend_select_q;
    assign source_select[1] = head_fresh;
    assign source_select[2] = ready_pick;
    assign source_go        = {ready_go, fresh_go, pend_go};

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            source_slot[k]  = 9'd0;
            source_entry[k] = 30'd0;
            source_error[k] = 2'b00;
            source_link[k]  = 1'b0;
            source_bank[k]  = 1'b0;
            for (int s = 0; s < 16; s++) begin
                source_slot[k]  = source_slot[k] | ({9{source_select[k][s]}} & head_slot[s]);
                source_entry[k] = source_entry[k] | ({30{source_select[k][s]}} & head_entry[s]);
                source_error[k] = source_error[k] | ({2{source_select[k][s]}} & head_error[s]);
                source_link[k]  = source_link[k] | (source_select[k][s] & link_read[s]);
                source_bank[k]  = source_bank[k] | (source_select[k][s] & head_bank_read[s]);
            end
            source_stream[k] = encode(source_select[k]);
        end
        source_slot[1] = east_slot;
        source_bank[1] = 1'b1;
    end

    // Starting line
    logic [8:0]  start_slot;
    logic [29:0] start_entry;
    logic [1:0]  start_error;
    logic        start_link;
    logic        start_read;
    logic [3:0]  start_stream;
    logic        start_write;
    logic        start_unmapped;
    logic [1:0]  start_status;

    always_comb begin
        start_slot   = 9'd0;
        start_entry  = 30'd0;
        start_error  = 2'b00;
        start_link   = 1'b0;
        start_read   = 1'b0;
        start_stream = 4'd0;
        for (int k = 0; k < 3; k++) begin
            start_slot   = start_slot | ({9{source_go[k]}} & source_slot[k]);
            start_entry  = start_entry | ({30{source_go[k]}} & source_entry[k]);
            start_error  = start_error | ({2{source_go[k]}} & source_error[k]);
            start_link   = start_link | (source_go[k] & source_link[k]);
            start_read   = start_read | (source_go[k] & source_bank[k]);
            start_stream = start_stream | ({4{source_go[k]}} & source_stream[k]);
        end
    end

    assign start_write    = start_entry[28];
    assign start_unmapped = start_entry[29];

    always_comb begin
        if (start_write) begin
            start_status = start_error;
        end else if (start_unmapped) begin
            start_status = 2'd1;
        end else if ((start_error != 2'b00) || (fresh_go && east_error)) begin
            start_status = 2'd2;
        end else begin
            start_status = 2'd0;
        end
    end

    // Bank reads: beat 0 in the even banks, beat 1 in the odd banks. The
    // beat-0 reads are formed per candidate and picked by the fresh-head OR,
    // which arrives last.
    logic       first_read;
    logic [1:0] pend_reads;
    logic [1:0] ready_reads;
    logic [1:0] fresh_reads;
    logic [1:0] reads_fresh;
    logic [1:0] reads_plain;
    logic [1:0] first_reads;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            pend_reads[p]  = source_bank[0] & (source_slot[0][0] == p[0]);
            ready_reads[p] = 1'b0;
            for (int s = 0; s < 16; s++) begin
                ready_reads[p] = ready_reads[p] | (ready_select[s] & head_bank_read[s] & (head_slot[s][0] == p[0]));
            end
            fresh_reads[p] = east_slot[0] == p[0];
            reads_fresh[p] = start_free & ~pend_go
                             & ((~override_q & east_beat & fresh_reads[p]) | (override_q & ready_reads[p]));
            reads_plain[p] = start_free & ~pend_go & ready_reads[p];
            first_reads[p] = (pend_go & pend_reads[p]) | (fresh_any ? reads_fresh[p] : reads_plain[p]);
        end
    end

    // Staging as the streams see it. Only the beat-1 banks are known exactly
    // in time. A beat 0 counts as displaced whenever the pending head or the
    // ready candidate reads its bank, and a beat-0 bank's entry counts as
    // leaving one cycle after it leaves. Either keeps a head back for one
    // cycle at most and never lets a staged beat count as written.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            stage_take[{p[0], 1'b0}] = rsp_valid & ~east_beat & (east_slot[0] == p[0]) & ~staging_full[{p[0], 1'b0}]
                                       & ((pend_go & pend_reads[p]) | (start_free & ~pend_go & ready_reads[p]));
            stage_take[{p[0], 1'b1}] = rsp_valid & east_beat & (east_slot[0] == p[0]) & ~staging_full[{p[0], 1'b1}]
                                       & second_read & (line_slot_q[0] == p[0]);
        end
    end

    assign stage_gone = stage_leave & 8'b1100_1100;

    assign first_read       = start_go & start_read;
    assign read_valid[0]    = first_reads[0];
    assign read_valid[1]    = second_read & ~line_slot_q[0];
    assign read_valid[2]    = first_reads[1];
    assign read_valid[3]    = second_read & line_slot_q[0];
    assign read_addr[7:0]   = start_slot[8:1];
    assign read_addr[15:8]  = line_slot_q[8:1];
    assign read_addr[23:16] = start_slot[8:1];
    assign read_addr[31:24] = line_slot_q[8:1];

    // Tracker read for the new head 1
    assign track_read_valid  = start_go & start_link;
    assign track_read_slot   = start_entry[26:18];
    assign track_read_stream = start_stream;

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid_q <= 1'b0;
            result_valid_q <= 1'b0;
        end else begin
            lookup_valid_q <= start_go;
            result_valid_q <= lookup_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        lookup_stream_q <= start_stream;
        lookup_slot_q   <= start_entry[26:18];
        result_stream_q <= lookup_stream_q;
        result_slot_q   <= lookup_slot_q;
    end

    // Pick state
    always_ff @(posedge clk) begin
        if (rst) begin
            pend_valid_q  <= 1'b0;
            pend_select_q <= 16'd0;
            pend_parity_q <= 1'b0;
            after_q       <= 16'd0;
            pick_q        <= 16'd0;
            passed_q      <= 2'd0;
            override_q    <= 1'b0;
        end else begin
            pend_valid_q <= pend_next;
            pick_q       <= round_robin(head_ready, after_q);
            if (pend_next) begin
                pend_select_q <= head_fresh;
                pend_parity_q <= east_slot[0];
            end
            if (ready_go) begin
                for (int s = 0; s < 16; s++) begin
                    after_q[s] <= (ready_pick & ((16'd1 << s) - 16'd1)) != 16'd0;
                end
                passed_q   <= 2'd0;
                override_q <= 1'b0;
            end else if (pend_go || fresh_go) begin
                if ((head_ready & ~(pend_go ? pend_select_q : 16'd0)) == 16'd0) begin
                    passed_q <= 2'd0;
                end else begin
                    passed_q   <= passed_q + 2'd1;
                    override_q <= passed_q == 2'd3;
                end
            end
        end
    end

    // Line registers, also the header source of every beat
    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid_q <= 1'b0;
        end else if (start_go) begin
            line_valid_q <= ~start_write;
        end else if (second_go) begin
            line_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_go) begin
            line_stream_q   <= start_stream;
            line_slot_q     <= start_slot;
            line_tag_q      <= start_entry[11:0];
            line_line_q     <= start_entry[17:12];
            line_last_q     <= start_entry[27];
            line_write_q    <= start_write;
            line_unmapped_q <= start_unmapped;
            line_status_q   <= start_status;
        end
    end

    // Beat issue
    logic       issue_valid;
    logic [1:0] issue_bank;
    logic       issue_zero;

    assign issue_valid = start_go | second_go;
    assign issue_bank  = second_go ? second_bank : {start_slot[0], 1'b0};
    assign issue_zero  = second_go ? line_unmapped_q : ~first_read;

    // Both counts are formed before the late issue picks one
    logic [2:0] credit_issue;
    logic [2:0] credit_idle;

    assign credit_issue = rsp_taken ? credit_q : credit_q - 3'd1;
    assign credit_idle  = rsp_taken ? credit_q + 3'd1 : credit_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_q <= 3'd6;
        end else begin
            credit_q <= issue_valid ? credit_issue : credit_idle;
        end
    end

    // Read pipeline: request, macro, read register, halfway register
    logic        stage1_valid_q;
    logic        stage1_beat;
    logic [1:0]  stage1_bank_q;
    logic        stage1_zero_q;
    logic        stage2_valid_q;
    logic [1:0]  stage2_bank_q;
    logic        stage2_zero_q;
    logic [31:0] stage2_hdr_q;
    logic        stage2_error_q;
    logic        stage3_valid_q;
    // One select flop per macro, kept apart so that each sits beside the 64
    // gates it drives instead of one flop fanning out across both macro rows
    (* keep *) logic [15:0] stage3_select_q;
    logic [31:0] stage3_hdr_q;
    logic        stage3_error_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid_q <= 1'b0;
            stage2_valid_q <= 1'b0;
            stage3_valid_q <= 1'b0;
            drn_valid      <= 1'b0;
            err_die_valid  <= 1'b0;
        end else begin
            stage1_valid_q <= issue_valid;
            stage2_valid_q <= stage1_valid_q;
            stage3_valid_q <= stage2_valid_q;
            drn_valid      <= stage3_valid_q;
            err_die_valid  <= stage3_valid_q & stage3_error_q;
        end
    end

    // A second beat always reads the odd bank and a first beat the even one,
    // so bit 0 of the bank tells the beat.
    assign stage1_beat = stage1_bank_q[0];

    // Slot return on the last beat, from the line registers, which still hold
    // the line of the beat issued last cycle
    assign free_valid = stage1_valid_q & (stage1_beat | line_write_q);
    assign free_slot  = line_slot_q;

    // The slot map clears a link slot one cycle after it is reserved, which
    // is in time for the first look-up: its head can start one cycle after the
    // allocation at the earliest, and the look-up reads the map a cycle later.
    always_ff @(posedge clk) begin
        if (rst) begin
            reserve_valid <= 1'b0;
        end else begin
            reserve_valid <= alloc_fire;
        end
    end

    always_ff @(posedge clk) begin
        reserve_slot <= alloc_entry[26:18];
    end

    logic [31:0] beat_hdr;
    logic        beat_last;

    assign beat_last = line_write_q | (stage1_beat & line_last_q);
    assign beat_hdr  = {5'd0, line_write_q, line_status_q, beat_last, stage1_beat,
                        line_line_q, line_stream_q, line_tag_q};

    // The error log takes opcode, stream and tag from the beat header
    always_ff @(posedge clk) begin
        stage1_bank_q   <= issue_bank;
        stage1_zero_q   <= issue_zero;
        stage2_bank_q   <= stage1_bank_q;
        stage2_zero_q   <= stage1_zero_q;
        stage2_hdr_q    <= beat_hdr;
        stage2_error_q  <= ~stage1_beat & (line_status_q == 2'd2);
        for (int b = 0; b < 4; b++) begin
            for (int p = 0; p < 4; p++) begin
                stage3_select_q[4 * b + p] <= ~stage2_zero_q & (stage2_bank_q == 2'(b));
            end
        end
        stage3_hdr_q    <= stage2_hdr_q;
        stage3_error_q  <= stage2_error_q;
        drn_hdr         <= stage3_hdr_q;
        err_die_info    <= {1'b0, stage3_hdr_q[26], stage3_hdr_q[15:0]};
    end

    // Halfway data register
    logic         drn_clk;
    logic [255:0] drn_next;

    always_comb begin
        drn_next = 256'd0;
        for (int b = 0; b < 4; b++) begin
            for (int p = 0; p < 4; p++) begin
                drn_next[64 * p +: 64] = drn_next[64 * p +: 64]
                                       | ({64{stage3_select_q[4 * b + p]}} & bank_data[b * 256 + 64 * p +: 64]);
            end
        end
    end

    zha_clock_gate u_drn_gate (
        .clk         (clk),
        .enable      (stage3_valid_q),
        .test_enable (scan_en),
        .gated_clk   (drn_clk)
    );

    always_ff @(posedge drn_clk) begin
        drn_data <= drn_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rob_empty <= 1'b1;
        end else begin
            rob_empty <= (head_valid == 16'd0) & ~line_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (credit_q <= 3'd6) else $error("response credit count out of range");
            assert (!(issue_valid && credit_q == 3'd0 && !rsp_taken)) else $error("beat issued without a response credit");
            assert ((read_valid & (read_valid - 1)) == 0) else $error("two bank reads in one cycle");
            assert ((start_select & (start_select - 1)) == 0) else $error("two streams start in one cycle");
            assert ((start_select != 16'd0) == start_go) else $error("start select out of step");
            assert ((stage_push & ~stage_take) == 4'd0) else $error("beat displaced without the streams knowing");
            assert (first_reads == {first_read & start_slot[0], first_read & ~start_slot[0]})
                else $error("beat-0 bank reads out of step");
            assert (!(pend_valid_q && (override_q || line_valid_q))) else $error("pending head with the drain not free");
            assert ((head_fresh & (head_fresh - 1)) == 0) else $error("beat completes two heads");
        end
    end

endmodule
