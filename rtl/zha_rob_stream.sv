// Drain state of one stream
//
// We keep the stream's oldest undrained slot (head 0) and the slot after it
// (head 1), each with its tracker entry and the arrived and error bits of its
// two beats. A line start moves head 1 to head 0, and head 0's link becomes
// the new head 1. Its entry comes from the allocation, a held tracker write or
// a tracker read, and its arrived bits from a slot map look-up two cycles
// later, while every beat in between is tracked here by slot compare. A beat
// counts as written once it has arrived and is in no staging entry.
//
// Entry fields: [11:0] tag, [17:12] line, [26:18] link, [27] last,
// [28] write, [29] unmapped.
module zha_rob_stream #(
    parameter int STREAM = 0
) (
    input  logic        clk,
    input  logic        rst,

    // Line start
    input  logic        start,

    // Allocation for this stream
    input  logic        alloc_valid,
    input  logic [8:0]  alloc_slot,
    input  logic [29:0] alloc_entry,

    // Tracker read data and held tracker writes
    input  logic        entry_valid,
    input  logic [8:0]  entry_slot,
    input  logic [29:0] entry_data,
    input  logic [1:0]  hold_valid,
    input  logic [17:0] hold_slot,
    input  logic [59:0] hold_entry,

    // Slot map look-up for a new head 1
    input  logic        lookup_valid,
    input  logic [8:0]  lookup_slot,
    input  logic [1:0]  lookup_arrived,
    input  logic [1:0]  lookup_error,

    // Beat in the east register
    input  logic        east_valid,
    input  logic [8:0]  east_slot,
    input  logic        east_beat,
    input  logic        east_error,

    // Staging entries of the four banks, with the entries that leave and the
    // banks that take the east beat in this cycle as far as the drain knows
    // them early
    input  logic [7:0]  stage_valid,
    input  logic [63:0] stage_addr,
    input  logic [7:0]  stage_leave,
    input  logic [3:0]  stage_push,

    // Write-table results
    input  logic        done_valid,
    input  logic [8:0]  done_slot,
    input  logic [1:0]  done_status,

    // Head 0
    output logic        head_valid,
    output logic        head_ready,
    output logic        head_fresh,
    output logic        head_bank_read,
    output logic [8:0]  head_slot,
    output logic [29:0] head_entry,
    output logic [1:0]  head_error,
    output logic        link_read
);

    localparam logic [8:0] FIRST_SLOT = 9'(2 * STREAM);

    logic [1:0][8:0] slot_q;
    logic [1:0] loaded_q;
    logic [1:0] reading_q;
    logic [1:0] looking_q;
    logic [1:0] known_q;
    logic [1:0][29:0] entry_q;
    logic [1:0][1:0] arrived_q;
    logic [1:0][1:0] error_q;

    // Slot count and its flags
    logic [9:0] count_q;
    logic       valid_q;
    logic       one_q;
    logic       two_q;
    logic       three_q;

    // The slot chain fixes where an allocation lands: head 0, head 1, or the
    // link of head 0, which becomes head 1 if a line starts in the same cycle.
    logic alloc_head [2];
    logic link_alloc;

    assign alloc_head[0] = alloc_valid & ~valid_q;
    assign alloc_head[1] = alloc_valid & one_q;
    assign link_alloc    = alloc_valid & two_q;

    // Events on the held slots
    logic        entry_hit   [2];
    logic        lookup_hit  [2];
    logic        done_hit    [2];
    logic [1:0]  east_hit    [2];
    logic [1:0]  arrived_now [2];
    logic [1:0]  error_now   [2];
    logic        loaded_now  [2];
    logic        reading_now [2];
    logic        looking_now [2];
    logic        known_now   [2];
    logic [29:0] entry_now   [2];

    // Two reads or look-ups can be in flight, and the older one is for head 0
    assign entry_hit[0]  = entry_valid & reading_q[0];
    assign entry_hit[1]  = entry_valid & reading_q[1] & ~reading_q[0];
    assign lookup_hit[0] = lookup_valid & looking_q[0];
    assign lookup_hit[1] = lookup_valid & looking_q[1] & ~looking_q[0];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            done_hit[h] = done_valid & (done_slot == slot_q[h]);
            for (int b = 0; b < 2; b++) begin
                east_hit[h][b] = east_valid & (east_slot == slot_q[h]) & (east_beat == b[0]);
            end
            arrived_now[h] = arrived_q[h] | ({2{lookup_hit[h]}} & lookup_arrived) | east_hit[h] | {2{done_hit[h]}};
            error_now[h]   = error_q[h]
                             | ({2{lookup_hit[h]}} & lookup_error)
                             | (east_hit[h] & {2{east_error}})
                             | ({2{done_hit[h]}} & done_status);

            loaded_now[h]  = loaded_q[h] | alloc_head[h] | entry_hit[h];
            reading_now[h] = reading_q[h] & ~entry_hit[h];
            looking_now[h] = looking_q[h] & ~lookup_hit[h];
            known_now[h]   = known_q[h] | lookup_hit[h];
            if (alloc_head[h]) begin
                entry_now[h] = alloc_entry;
            end else if (entry_hit[h]) begin
                entry_now[h] = entry_data;
            end else begin
                entry_now[h] = entry_q[h];
            end
        end
    end

    // Next head 1 on a start
    logic [8:0]  link;
    logic        link_hold;
    logic [29:0] link_hold_entry;

    assign link            = entry_q[0][26:18];
    assign link_hold       = hold_valid[link[0]] & (hold_slot[link[0] * 9 +: 9] == link);
    assign link_hold_entry = hold_entry[link[0] * 30 +: 30];

    // Only a slot the splitter has allocated is read from the tracker
    assign link_read = three_q & ~link_hold;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_q[0]    <= FIRST_SLOT;
            slot_q[1]    <= FIRST_SLOT + 9'd1;
            loaded_q[0]  <= 1'b0;
            loaded_q[1]  <= 1'b0;
            reading_q[0] <= 1'b0;
            reading_q[1] <= 1'b0;
            looking_q[0] <= 1'b0;
            looking_q[1] <= 1'b0;
            known_q[0]   <= 1'b1;
            known_q[1]   <= 1'b1;
            arrived_q[0] <= 2'b00;
            arrived_q[1] <= 2'b00;
            error_q[0]   <= 2'b00;
            error_q[1]   <= 2'b00;
        end else if (start) begin
            slot_q[0]    <= slot_q[1];
            loaded_q[0]  <= loaded_now[1];
            reading_q[0] <= reading_now[1];
            looking_q[0] <= looking_now[1];
            known_q[0]   <= known_now[1];
            arrived_q[0] <= arrived_now[1];
            error_q[0]   <= error_now[1];
            slot_q[1]    <= link;
            loaded_q[1]  <= link_alloc | link_hold;
            reading_q[1] <= link_read;
            looking_q[1] <= 1'b1;
            known_q[1]   <= 1'b0;
            arrived_q[1] <= 2'b00;
            error_q[1]   <= 2'b00;
        end else begin
            loaded_q[0]  <= loaded_now[0];
            reading_q[0] <= reading_now[0];
            looking_q[0] <= looking_now[0];
            known_q[0]   <= known_now[0];
            arrived_q[0] <= arrived_now[0];
            error_q[0]   <= error_now[0];
            loaded_q[1]  <= loaded_now[1];
            reading_q[1] <= reading_now[1];
            looking_q[1] <= looking_now[1];
            known_q[1]   <= known_now[1];
            arrived_q[1] <= arrived_now[1];
            error_q[1]   <= error_now[1];
        end
    end

    // Entries are qualified by the loaded bits
    always_ff @(posedge clk) begin
        if (start) begin
            entry_q[0] <= entry_now[1];
            entry_q[1] <= link_alloc ? alloc_entry : link_hold_entry;
        end else begin
            entry_q[0] <= entry_now[0];
            entry_q[1] <= entry_now[1];
        end
    end

    // Slot count. The count moves by -1, 0 or +1, and the flags of all three
    // results are formed from flops, so the allocation and then the start,
    // which arrives last, only pick one.
    logic [9:0] count_less;
    logic [9:0] count_more;
    logic [9:0] count_start;
    logic [9:0] count_stay;
    logic [3:0] flags_less;
    logic [3:0] flags_same;
    logic [3:0] flags_more;
    logic [3:0] flags_start;
    logic [3:0] flags_stay;

    assign count_less  = count_q - 10'd1;
    assign count_more  = count_q + 10'd1;
    assign flags_less  = {count_less >= 10'd3, count_less == 10'd2, count_less == 10'd1, count_less != 10'd0};
    assign flags_same  = {three_q, two_q, one_q, valid_q};
    assign flags_more  = {count_more >= 10'd3, count_more == 10'd2, count_more == 10'd1, 1'b1};
    assign count_start = alloc_valid ? count_q : count_less;
    assign count_stay  = alloc_valid ? count_more : count_q;
    assign flags_start = alloc_valid ? flags_same : flags_less;
    assign flags_stay  = alloc_valid ? flags_more : flags_same;

    always_ff @(posedge clk) begin
        if (rst) begin
            count_q <= 10'd0;
            valid_q <= 1'b0;
            one_q   <= 1'b0;
            two_q   <= 1'b0;
            three_q <= 1'b0;
        end else if (start) begin
            count_q <= count_start;
            {three_q, two_q, one_q, valid_q} <= flags_start;
        end else begin
            count_q <= count_stay;
            {three_q, two_q, one_q, valid_q} <= flags_stay;
        end
    end

    // Head 0 status for the next cycle, formed for both heads and picked by
    // the start, which arrives last
    logic       ready_head    [2];
    logic [1:0] complete_head [2];
    logic       ready_q;
    logic [1:0] complete_q;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            ready_head[h] = loaded_now[h] & known_now[h]
                            & ((entry_now[h][29] & ~entry_now[h][28]) | (&arrived_now[h]));
            for (int b = 0; b < 2; b++) begin
                complete_head[h][b] = loaded_now[h] & known_now[h] & ~entry_now[h][28] & ~entry_now[h][29]
                                      & arrived_now[h][1 - b];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q    <= 1'b0;
            complete_q <= 2'b00;
        end else if (start) begin
            ready_q    <= flags_start[0] & ready_head[1];
            complete_q <= {2{flags_start[0]}} & complete_head[1];
        end else begin
            ready_q    <= flags_stay[0] & ready_head[0];
            complete_q <= {2{flags_stay[0]}} & complete_head[0];
        end
    end

    // Beats still waiting in staging, kept in a flop for head 0. The flag may
    // stay set for one cycle after its entry has left, never the other way.
    function automatic logic in_staging(input logic [8:0] slot, input logic [7:0] valid, input logic [63:0] addr);
        in_staging = 1'b0;
        for (int e = 0; e < 4; e++) begin
            in_staging = in_staging
                         | (valid[{slot[0], e[1:0]}] & (addr[{slot[0], e[1:0]} * 8 +: 8] == slot[8:1]));
        end
    endfunction

    logic staged_head [2];
    logic staged_q;
    logic [1:0] head_parity;

    assign head_parity = {slot_q[1][0], slot_q[0][0]};

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            staged_head[h] = in_staging(slot_q[h], stage_valid & ~stage_leave, stage_addr);
            for (int b = 0; b < 2; b++) begin
                staged_head[h] = staged_head[h] | (east_hit[h][b] & stage_push[{head_parity[h], b[0]}]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            staged_q <= 1'b0;
        end else if (start) begin
            staged_q <= staged_head[1];
        end else begin
            staged_q <= staged_head[0];
        end
    end

    // Head 0 outputs
    assign head_valid     = valid_q;
    assign head_ready     = ready_q & ~staged_q;
    assign head_fresh     = east_valid & (east_slot == slot_q[0]) & complete_q[east_beat] & ~staged_q;
    assign head_bank_read = ~entry_q[0][28] & ~entry_q[0][29];
    assign head_slot      = slot_q[0];
    assign head_entry     = entry_q[0];
    assign head_error     = error_q[0];

    // Allocation, tracker data and look-up follow the stream's slot chain
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (alloc_head[0]) begin
                assert (alloc_slot == slot_q[0]) else $error("stream %0d: allocation is not head 0", STREAM);
            end
            if (alloc_head[1]) begin
                assert (alloc_slot == slot_q[1]) else $error("stream %0d: allocation is not head 1", STREAM);
            end
            if (link_alloc && loaded_q[0]) begin
                assert (alloc_slot == link) else $error("stream %0d: allocation is not the link", STREAM);
            end
            if (entry_valid) begin
                assert ((entry_hit[0] && entry_slot == slot_q[0]) || (entry_hit[1] && entry_slot == slot_q[1]))
                    else $error("stream %0d: tracker data for no waiting head", STREAM);
            end
            if (lookup_valid) begin
                assert ((lookup_hit[0] && lookup_slot == slot_q[0]) || (lookup_hit[1] && lookup_slot == slot_q[1]))
                    else $error("stream %0d: look-up for no waiting head", STREAM);
            end
            if (start) begin
                assert (head_valid && loaded_q[0] && known_q[0]) else $error("stream %0d: start of an empty head", STREAM);
            end
            assert (!(alloc_valid && count_q == 10'd512)) else $error("stream %0d: slot count overflow", STREAM);
            assert ({three_q, two_q, one_q, valid_q}
                    == {count_q >= 10'd3, count_q == 10'd2, count_q == 10'd1, count_q != 10'd0})
                else $error("stream %0d: count flags out of step", STREAM);
            assert (staged_q || !in_staging(slot_q[0], stage_valid, stage_addr))
                else $error("stream %0d: staging flag misses a staged beat", STREAM);
            assert (ready_q == (valid_q && loaded_q[0] && known_q[0]
                                && ((entry_q[0][29] && !entry_q[0][28]) || arrived_q[0] == 2'b11)))
                else $error("stream %0d: ready flag out of step", STREAM);
        end
    end

endmodule
