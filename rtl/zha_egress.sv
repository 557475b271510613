// Egress: a two-entry line queue per die, credit counters and the issue pick.
// Each cycle the pick takes one die whose queue head has its credits,
// round-robin, and registers it as a one-hot entry select. The next cycle
// drives the header and first data beat out of an AND-OR over all sixteen
// entries and copies a write's second beat into a register, so every entry
// leaves its queue after one issue cycle and can take a push in that cycle.
module zha_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         link_ready,

    // Line pushes from the splitter
    input  logic         rd_push_valid,
    input  logic [2:0]   rd_push_die,
    input  logic [63:0]  rd_push_hdr,
    input  logic         wr_push_valid,
    input  logic [2:0]   wr_push_die,
    input  logic [63:0]  wr_push_hdr,
    input  logic [511:0] wr_push_data,
    output logic [7:0]   eq_ready,
    input  logic         rd_head_valid,
    input  logic [2:0]   rd_head_die,
    input  logic         wr_head_valid,
    input  logic [2:0]   wr_head_die,

    // Credit pulses, straight from the pins
    input  logic [7:0]   crd_req,
    input  logic [7:0]   crd_pw,
    input  logic [7:0]   crd_rsp,

    // Issue to the adapter link
    output logic         iss_req_valid,
    output logic [2:0]   iss_req_die,
    output logic [63:0]  iss_req_hdr,
    output logic         iss_wdat_valid,
    output logic         iss_wdat_last,
    output logic [255:0] iss_wdat_data,

    output logic         ev_rd_line,
    output logic         ev_wr_line
);

    localparam int DIES = 8;
    localparam int ENTRIES = 2 * DIES;

    // Entry e = 2 * die + position
    logic [DIES-1:0]    write_pos_q;
    logic [DIES-1:0]    pick_pos_q;
    logic [ENTRIES-1:0] busy_q;
    logic [ENTRIES-1:0] waiting_q;
    logic [63:0]        entry_hdr [ENTRIES];
    logic [511:0]       entry_data [ENTRIES];

    logic [DIES-1:0][5:0] credit_req_q;
    logic [DIES-1:0][5:0] credit_pw_q;
    logic [DIES-1:0][5:0] credit_rsp_q;
    logic [DIES-1:0] take_req_q;
    logic [DIES-1:0] take_pw_q;

    logic [DIES-1:0]    last_grant_q;
    logic               pick_valid_q;
    logic               pick_write_q;
    logic [2:0]         pick_die_q;
    logic [ENTRIES-1:0] hdr_sel_q;
    logic [ENTRIES-1:0] beat0_sel_q;
    logic               beat1_valid_q;
    logic [255:0]       beat1_q;

    // Push decode
    logic [DIES-1:0]    rd_push;
    logic [DIES-1:0]    wr_push;
    logic [ENTRIES-1:0] hdr_load;
    logic [ENTRIES-1:0] data_load;
    logic [ENTRIES-1:0] hdr_open;
    logic [ENTRIES-1:0] data_open;
    logic [63:0]        push_hdr [DIES];

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            rd_push[d] = rd_push_valid & (rd_push_die == 3'(d));
            wr_push[d] = wr_push_valid & (wr_push_die == 3'(d));
            push_hdr[d] = wr_push[d] ? wr_push_hdr : rd_push_hdr;
            for (int p = 0; p < 2; p++) begin
                hdr_load[2*d+p] = (rd_push[d] | wr_push[d]) & (write_pos_q[d] == 1'(p));
                data_load[2*d+p] = wr_push[d] & (write_pos_q[d] == 1'(p));
            end
            eq_ready[d] = ~(busy_q[2*d] & busy_q[2*d+1]) | hdr_sel_q[2*d] | hdr_sel_q[2*d+1];
        end
    end

    // Entry clock gates
    // The pushes settle too late in the cycle for a clock gate's enable, so a
    // gate opens whenever its entry is free, is next to be written and a
    // walker head points at its die. A free entry may then capture a line that
    // goes elsewhere, which is harmless. The entry being issued counts as free
    // because its header and data are read in that cycle.
    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            for (int p = 0; p < 2; p++) begin
                hdr_open[2*d+p] = (write_pos_q[d] == 1'(p))
                                & (~busy_q[2*d+p] | hdr_sel_q[2*d+p])
                                & ((rd_head_valid & (rd_head_die == 3'(d))) | (wr_head_valid & (wr_head_die == 3'(d))));
                data_open[2*d+p] = (write_pos_q[d] == 1'(p))
                                 & (~busy_q[2*d+p] | hdr_sel_q[2*d+p])
                                 & wr_head_valid
                                 & (wr_head_die == 3'(d));
            end
        end
    end

    // Entry storage on gated clocks
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic hdr_clk;
        logic data_clk;
        logic [63:0] hdr_q;
        logic [511:0] data_q;

        zha_clock_gate u_hdr_gate (
            .clk         (clk),
            .enable      (hdr_open[e]),
            .test_enable (scan_en),
            .gated_clk   (hdr_clk)
        );

        zha_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_open[e]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge hdr_clk) begin
            hdr_q <= push_hdr[e/2];
        end

        always_ff @(posedge data_clk) begin
            data_q <= wr_push_data;
        end

        assign entry_hdr[e] = hdr_q;
        assign entry_data[e] = data_q;
    end

    // Queue heads
    logic [DIES-1:0] head_waiting;
    logic [DIES-1:0] head_write;
    logic [DIES-1:0] head_posted;

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            head_waiting[d] = waiting_q[2*d + int'(pick_pos_q[d])];
            head_write[d] = entry_hdr[2*d + int'(pick_pos_q[d])][0];
            head_posted[d] = entry_hdr[2*d + int'(pick_pos_q[d])][1];
        end
    end

    // Credit check. A take is subtracted in the cycle after the pick, so a
    // counter with a take pending needs two credits. The pw counters skip
    // that test because no write is picked in the cycle after a write. A
    // pulse is counted at the end of its cycle and picked from the next, which
    // keeps the credit pins off the pick path.
    logic [DIES-1:0] pulse_req;
    logic [DIES-1:0] pulse_pw;
    logic [DIES-1:0] pulse_rsp;
    logic [DIES-1:0] has_req;
    logic [DIES-1:0] has_pw;
    logic [DIES-1:0] has_rsp;
    logic [DIES-1:0] eligible;

    assign pulse_req = crd_req & {DIES{link_ready}};
    assign pulse_pw = crd_pw & {DIES{link_ready}};
    assign pulse_rsp = crd_rsp & {DIES{link_ready}};

    for (genvar d = 0; d < DIES; d++) begin : g_credit_check
        assign has_req[d] = (|credit_req_q[d][5:1]) | (credit_req_q[d][0] & ~take_req_q[d]);
        assign has_rsp[d] = (|credit_rsp_q[d][5:1]) | (credit_rsp_q[d][0] & ~take_req_q[d]);
        assign has_pw[d] = |credit_pw_q[d];
    end

    // The data channel carries beat 1 in the cycle after a write is picked
    assign eligible = head_waiting
                    & ((head_posted & has_pw) | (~head_posted & has_req & has_rsp))
                    & ~(head_write & {DIES{pick_write_q}});

    // Round-robin pick, starting above the die picked last
    logic [DIES-1:0] above_last;
    logic [DIES-1:0] upper;
    logic [DIES-1:0] upper_first;
    logic [DIES-1:0] any_first;
    logic [DIES-1:0] grant;
    logic [2:0]      grant_die;
    logic [ENTRIES-1:0] grant_entry;
    logic [ENTRIES-1:0] grant_write;

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            above_last[d] = 1'b0;
            for (int lower = 0; lower < DIES; lower++) begin
                if (lower < d) begin
                    above_last[d] = above_last[d] | last_grant_q[lower];
                end
            end
        end
    end

    assign upper = eligible & above_last;

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            upper_first[d] = upper[d];
            any_first[d] = eligible[d];
            for (int lower = 0; lower < DIES; lower++) begin
                if (lower < d) begin
                    upper_first[d] = upper_first[d] & ~upper[lower];
                    any_first[d] = any_first[d] & ~eligible[lower];
                end
            end
        end
    end

    assign grant = (|upper) ? upper_first : any_first;

    always_comb begin
        grant_die = '0;
        for (int d = 0; d < DIES; d++) begin
            grant_die = grant_die | ({3{grant[d]}} & 3'(d));
            for (int p = 0; p < 2; p++) begin
                grant_entry[2*d+p] = grant[d] & (pick_pos_q[d] == 1'(p));
                grant_write[2*d+p] = grant[d] & (pick_pos_q[d] == 1'(p)) & head_write[d];
            end
        end
    end

    // Pick and issue registers
    always_ff @(posedge clk) begin
        if (rst) begin
            last_grant_q <= '0;
            pick_valid_q <= 1'b0;
            pick_write_q <= 1'b0;
            pick_die_q <= '0;
            hdr_sel_q <= '0;
            beat0_sel_q <= '0;
            beat1_valid_q <= 1'b0;
            take_req_q <= '0;
            take_pw_q <= '0;
        end else begin
            if (|eligible) begin
                last_grant_q <= grant;
            end
            pick_valid_q <= |eligible;
            pick_write_q <= |(grant & head_write);
            pick_die_q <= grant_die;
            hdr_sel_q <= grant_entry;
            beat0_sel_q <= grant_write;
            beat1_valid_q <= pick_write_q;
            take_req_q <= grant & ~head_posted;
            take_pw_q <= grant & head_posted;
        end
    end

    // Queue state. A read leaves after its header, a write after beat 1.
    logic [ENTRIES-1:0] issued;

    assign issued = hdr_sel_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pos_q <= '0;
            pick_pos_q <= '0;
            busy_q <= '0;
            waiting_q <= '0;
        end else begin
            write_pos_q <= write_pos_q ^ (rd_push | wr_push);
            pick_pos_q <= pick_pos_q ^ grant;
            busy_q <= (busy_q & ~issued) | hdr_load;
            waiting_q <= (waiting_q & ~grant_entry) | hdr_load;
        end
    end

    // Credit counters
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int d = 0; d < DIES; d++) begin
                credit_req_q[d] <= '0;
                credit_pw_q[d] <= '0;
                credit_rsp_q[d] <= '0;
            end
        end else begin
            for (int d = 0; d < DIES; d++) begin
                if (pulse_req[d] & ~take_req_q[d]) begin
                    credit_req_q[d] <= credit_req_q[d] + 6'd1;
                end else if (~pulse_req[d] & take_req_q[d]) begin
                    credit_req_q[d] <= credit_req_q[d] - 6'd1;
                end
                if (pulse_rsp[d] & ~take_req_q[d]) begin
                    credit_rsp_q[d] <= credit_rsp_q[d] + 6'd1;
                end else if (~pulse_rsp[d] & take_req_q[d]) begin
                    credit_rsp_q[d] <= credit_rsp_q[d] - 6'd1;
                end
                if (pulse_pw[d] & ~take_pw_q[d]) begin
                    credit_pw_q[d] <= credit_pw_q[d] + 6'd1;
                end else if (~pulse_pw[d] & take_pw_q[d]) begin
                    credit_pw_q[d] <= credit_pw_q[d] - 6'd1;
                end
            end
        end
    end

    // Header and data select
    logic [255:0] beat0_data;
    logic [255:0] beat1_data;

    always_comb begin
        iss_req_hdr = '0;
        beat0_data = '0;
        beat1_data = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            iss_req_hdr = iss_req_hdr | (entry_hdr[e] & {64{hdr_sel_q[e]}});
            beat0_data = beat0_data | (entry_data[e][255:0] & {256{beat0_sel_q[e]}});
            beat1_data = beat1_data | (entry_data[e][511:256] & {256{beat0_sel_q[e]}});
        end
    end

    // Second beat held for one cycle
    logic beat1_clk;

    zha_clock_gate u_beat1_gate (
        .clk         (clk),
        .enable      (pick_write_q),
        .test_enable (scan_en),
        .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat1_clk) begin
        beat1_q <= beat1_data;
    end

    assign iss_wdat_data = beat0_data | (beat1_q & {256{beat1_valid_q}});

    assign iss_req_valid = pick_valid_q;
    assign iss_req_die = pick_die_q;
    assign iss_wdat_valid = pick_write_q | beat1_valid_q;
    assign iss_wdat_last = beat1_valid_q;
    assign ev_rd_line = pick_valid_q & ~pick_write_q;
    assign ev_wr_line = pick_write_q;

    // Invariants
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(rd_push_valid & wr_push_valid & (rd_push_die == wr_push_die)))
                else $error("two pushes to die %0d in one cycle", rd_push_die);
            assert ((hdr_load & busy_q & ~issued) == '0)
                else $error("push into a full die queue");
            assert ((hdr_load & ~hdr_open) == '0)
                else $error("header push into a closed entry");
            assert ((data_load & ~data_open) == '0)
                else $error("data push into a closed entry");
            assert (!(pick_write_q & beat1_valid_q))
                else $error("write picked in the cycle after a write");
            for (int d = 0; d < DIES; d++) begin
                assert (!(credit_req_q[d] == 6'd63 && pulse_req[d] && !take_req_q[d]))
                    else $error("req credit overflow, die %0d", d);
                assert (!(credit_rsp_q[d] == 6'd63 && pulse_rsp[d] && !take_req_q[d]))
                    else $error("rsp credit overflow, die %0d", d);
                assert (!(credit_pw_q[d] == 6'd63 && pulse_pw[d] && !take_pw_q[d]))
                    else $error("pw credit overflow, die %0d", d);
            end
        end
    end

endmodule
