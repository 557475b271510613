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
    input  logic [3:0]    write_east,
    input  logic [3:0]    write_staged,
    input  logic [31:0]   staged_addr,
    input  logic [3:0]    staged_error,
    output logic [3:0]    read_valid,
    output logic [31:0]   read_addr,
    output logic [7:0]    lookup_addr,
    input  logic [3:0]    lookup_written,
    input  logic [3:0]    lookup_error,
    input  logic [1023:0] bank_data,

    // Write table results
    input  logic          done_valid,
    input  logic [8:0]    done_slot,
    input  logic [1:0]    done_status,

    // Slot return
    output logic          free_valid,
    output logic [8:0]    free_slot,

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

    logic        lookup_valid_q;
    logic [3:0]  lookup_stream_q;
    logic [8:0]  lookup_slot_q;
    logic [1:0]  lookup_bits;
    logic [1:0]  lookup_error_bits;

    assign lookup_addr       = lookup_slot_q[8:1];
    assign lookup_bits       = lookup_slot_q[0] ? lookup_written[3:2] : lookup_written[1:0];
    assign lookup_error_bits = lookup_slot_q[0] ? lookup_error[3:2] : lookup_error[1:0];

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
            .lookup_valid   (lookup_valid_q & (lookup_stream_q == 4'(s))),
            .lookup_slot    (lookup_slot_q),
            .lookup_written (lookup_bits),
            .lookup_error   (lookup_error_bits),
            .east_valid     (rsp_valid),
            .east_write     (|write_east),
            .east_slot      (east_slot),
            .east_beat      (east_beat),
            .east_error     (east_error),
            .staged_write   (write_staged),
            .staged_addr    (staged_addr),
            .staged_error   (staged_error),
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
    logic        displaced;
    logic        fresh_any;

    assign displaced = rsp_valid & ~staging_full[east_bank]
                       & ((second_read & (second_bank == east_bank)) | (pend_go & (pend_bank == east_bank)));
    assign fresh_any = (head_fresh != 16'd0) & ~displaced;

    // Start candidates: the pending head, the fresh head and the round-robin
    // pick of the ready heads. Each candidate's fields are selected in
    // parallel, and only the final choice waits for the fresh-head compare.
    logic [15:0] source_select [3];
    logic [8:0]  source_slot   [3];
    logic [29:0] source_entry  [3];
    logic [1:0]  source_error  [3];
    logic        source_link   [3];
    logic        source_bank   [3];
    logic [3:0]  source_stream [3];
    logic [15:0] eligible;
    logic [15:0] after_q;
    logic [15:0] taken;
    logic [15:0] clash;
    logic [1:0]  passed_q;
    logic        override_q;

    // The fourth fresh start that passes a ready head sets the override.
    // A ready head's first bank is taken by a beat that meets full staging,
    // or, while the passed-over head goes first, may be written by a beat that
    // completes a head. The second case keeps out every such head whether or
    // not the beat completes one, so the pick does not wait for the compare.

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            taken[s]    = head_bank_read[s] & blocked[{head_slot[s][0], 1'b0}];
            clash[s]    = head_bank_read[s] & rsp_valid & ~east_beat & (head_slot[s][0] == east_slot[0]);
            eligible[s] = head_ready[s] & ~(override_q & clash[s]);
        end
    end

    assign source_select[0] = pend_select_q;
    assign source_select[1] = head_fresh;
    assign source_select[2] = round_robin(eligible, after_q);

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
    end

    // A picked head whose bank is taken waits one cycle
    logic ready_any;
    logic ready_taken;

    assign ready_any   = eligible != 16'd0;
    assign ready_taken = (source_select[2] & taken) != 16'd0;

    // Start pick
    logic       start_free;
    logic       fresh_go;
    logic       ready_go;
    logic       start_go;
    logic       pend_next;
    logic [2:0] source_go;

    assign start_free = ~line_valid_q & credit_ok;
    assign fresh_go   = start_free & ~override_q & ~pend_go & fresh_any & east_beat;
    assign ready_go   = start_free & ~pend_go & ready_any & ~ready_taken & (override_q | ~fresh_any);
    assign start_go   = pend_go | fresh_go | ready_go;
    assign source_go  = {ready_go, fresh_go, pend_go};

    // A beat-0 completion starts next cycle if nothing else holds that cycle
    assign pend_next = fresh_any & ~east_beat & ~override_q & ~start_go & (~line_valid_q | second_go);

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
        start_select = 16'd0;
        start_slot   = 9'd0;
        start_entry  = 30'd0;
        start_error  = 2'b00;
        start_link   = 1'b0;
        start_read   = 1'b0;
        start_stream = 4'd0;
        for (int k = 0; k < 3; k++) begin
            start_select = start_select | ({16{source_go[k]}} & source_select[k]);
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

    // Bank reads: beat 0 in the even banks, beat 1 in the odd banks
    logic first_read;

    assign first_read       = start_go & start_read;
    assign read_valid[0]    = first_read & ~start_slot[0];
    assign read_valid[1]    = second_read & ~line_slot_q[0];
    assign read_valid[2]    = first_read & start_slot[0];
    assign read_valid[3]    = second_read & line_slot_q[0];
    assign read_addr[7:0]   = start_slot[8:1];
    assign read_addr[15:8]  = line_slot_q[8:1];
    assign read_addr[23:16] = start_slot[8:1];
    assign read_addr[31:24] = line_slot_q[8:1];

    // Tracker read and slot map look-up for the new head 1
    assign track_read_valid  = start_go & start_link;
    assign track_read_slot   = start_entry[26:18];
    assign track_read_stream = start_stream;

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid_q <= 1'b0;
        end else begin
            lookup_valid_q <= start_go;
        end
    end

    always_ff @(posedge clk) begin
        lookup_stream_q <= start_stream;
        lookup_slot_q   <= start_entry[26:18];
    end

    // Pick state
    always_ff @(posedge clk) begin
        if (rst) begin
            pend_valid_q  <= 1'b0;
            pend_select_q <= 16'd0;
            pend_parity_q <= 1'b0;
            after_q       <= 16'd0;
            passed_q      <= 2'd0;
            override_q      <= 1'b0;
        end else begin
            pend_valid_q <= pend_next;
            if (pend_next) begin
                pend_select_q <= head_fresh;
                pend_parity_q <= east_slot[0];
            end
            if (ready_go) begin
                for (int s = 0; s < 16; s++) begin
                    after_q[s] <= (source_select[2] & ((16'd1 << s) - 16'd1)) != 16'd0;
                end
                passed_q <= 2'd0;
                override_q <= 1'b0;
            end else if (pend_go || fresh_go) begin
                if ((head_ready & ~(pend_go ? pend_select_q : 16'd0)) == 16'd0) begin
                    passed_q <= 2'd0;
                end else begin
                    passed_q <= passed_q + 2'd1;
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

    // Slot return on the last beat
    always_ff @(posedge clk) begin
        if (rst) begin
            free_valid <= 1'b0;
            free_slot  <= 9'd0;
        end else begin
            free_valid <= second_go | (start_go & start_write);
            free_slot  <= second_go ? line_slot_q : start_slot;
        end
    end

    // Beat issue
    logic       issue_valid;
    logic       issue_beat;
    logic [1:0] issue_bank;
    logic       issue_zero;

    assign issue_valid = start_go | second_go;
    assign issue_beat  = second_go;
    assign issue_bank  = second_go ? second_bank : {start_slot[0], 1'b0};
    assign issue_zero  = second_go ? line_unmapped_q : ~first_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_q <= 3'd6;
        end else begin
            credit_q <= credit_q - 3'(issue_valid) + 3'(rsp_taken);
        end
    end

    // Read pipeline: request, macro, read register, halfway register
    logic        stage1_valid_q;
    logic        stage1_beat_q;
    logic [1:0]  stage1_bank_q;
    logic        stage1_zero_q;
    logic        stage2_valid_q;
    logic [1:0]  stage2_bank_q;
    logic        stage2_zero_q;
    logic [31:0] stage2_hdr_q;
    logic        stage2_error_q;
    logic [17:0] stage2_info_q;
    logic        stage3_valid_q;
    logic [1:0]  stage3_bank_q;
    logic        stage3_zero_q;
    logic [31:0] stage3_hdr_q;
    logic        stage3_error_q;
    logic [17:0] stage3_info_q;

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

    // The line registers still hold the line of the beat issued last cycle
    logic [31:0] beat_hdr;
    logic        beat_last;

    assign beat_last = line_write_q | (stage1_beat_q & line_last_q);
    assign beat_hdr  = {5'd0, line_write_q, line_status_q, beat_last, stage1_beat_q,
                        line_line_q, line_stream_q, line_tag_q};

    always_ff @(posedge clk) begin
        stage1_beat_q  <= issue_beat;
        stage1_bank_q  <= issue_bank;
        stage1_zero_q  <= issue_zero;
        stage2_bank_q  <= stage1_bank_q;
        stage2_zero_q  <= stage1_zero_q;
        stage2_hdr_q   <= beat_hdr;
        stage2_error_q <= ~stage1_beat_q & (line_status_q == 2'd2);
        stage2_info_q  <= {1'b0, line_write_q, line_stream_q, line_tag_q};
        stage3_bank_q  <= stage2_bank_q;
        stage3_zero_q  <= stage2_zero_q;
        stage3_hdr_q   <= stage2_hdr_q;
        stage3_error_q <= stage2_error_q;
        stage3_info_q  <= stage2_info_q;
        drn_hdr        <= stage3_hdr_q;
        err_die_info   <= stage3_info_q;
    end

    // Halfway data register
    logic drn_clk;

    zha_clock_gate u_drn_gate (
        .clk         (clk),
        .enable      (stage3_valid_q),
        .test_enable (scan_en),
        .gated_clk   (drn_clk)
    );

    always_ff @(posedge drn_clk) begin
        drn_data <= stage3_zero_q ? 256'd0 : bank_data[stage3_bank_q * 256 +: 256];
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
            assert (!(pend_valid_q && (override_q || line_valid_q))) else $error("pending head with the drain not free");
            assert ((head_fresh & (head_fresh - 1)) == 0) else $error("beat completes two heads");
        end
    end

endmodule
