// Drain state of one stream
//
// We keep the stream's oldest undrained slot (head 0) and the slot after it
// (head 1), each with its tracker entry and the written and error bits of its
// two beats. A line start moves head 1 to head 0, and head 0's link becomes
// the new head 1. Its entry comes from the allocation, a held tracker write or
// a tracker read, and its written bits from a slot map look-up in the next
// cycle, after which every beat write is tracked here by slot compare.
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

    // Slot map look-up for the new head 1
    input  logic        lookup_valid,
    input  logic [8:0]  lookup_slot,
    input  logic [1:0]  lookup_written,
    input  logic [1:0]  lookup_error,

    // Beats written into the banks, write-table results
    input  logic        east_valid,
    input  logic        east_write,
    input  logic [8:0]  east_slot,
    input  logic        east_beat,
    input  logic        east_error,
    input  logic [3:0]  staged_write,
    input  logic [31:0] staged_addr,
    input  logic [3:0]  staged_error,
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

    logic [8:0]  slot_q    [2];
    logic        loaded_q  [2];
    logic        reading_q [2];
    logic [29:0] entry_q   [2];
    logic [1:0]  written_q [2];
    logic [1:0]  error_q   [2];
    logic        known_q   [2];
    logic [9:0]  count_q;

    // The slot chain fixes where an allocation lands: head 0, head 1, or the
    // link of head 0, which becomes head 1 if a line starts in the same cycle.
    logic        alloc_head [2];
    logic        link_alloc;

    assign alloc_head[0] = alloc_valid & (count_q == 10'd0);
    assign alloc_head[1] = alloc_valid & (count_q == 10'd1);
    assign link_alloc    = alloc_valid & (count_q == 10'd2);

    // Events on the held slots
    logic        entry_hit   [2];
    logic [1:0]  east_hit    [2];
    logic [1:0]  staged_hit  [2];
    logic        done_hit    [2];
    logic        loaded_now  [2];
    logic        reading_now [2];
    logic [29:0] entry_now   [2];
    logic [1:0]  written_now [2];
    logic [1:0]  error_now   [2];
    logic        known_now   [2];
    logic [1:0]  written_base [2];
    logic [1:0]  error_base   [2];

    // A look-up is always for the head 1 made by the start of the last cycle
    assign written_base[0] = written_q[0];
    assign error_base[0]   = error_q[0];
    assign written_base[1] = lookup_valid ? lookup_written : written_q[1];
    assign error_base[1]   = lookup_valid ? lookup_error : error_q[1];
    assign known_now[0]    = known_q[0];
    assign known_now[1]    = known_q[1] | lookup_valid;

    // Two reads can be in flight, and the older one is for head 0
    assign entry_hit[0] = entry_valid & reading_q[0];
    assign entry_hit[1] = entry_valid & reading_q[1] & ~reading_q[0];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            done_hit[h]  = done_valid & (done_slot == slot_q[h]);
            for (int b = 0; b < 2; b++) begin
                east_hit[h][b]   = east_write & (east_slot == slot_q[h]) & (east_beat == b[0]);
                staged_hit[h][b] = staged_write[{slot_q[h][0], b[0]}]
                                   & (staged_addr[{slot_q[h][0], b[0]} * 8 +: 8] == slot_q[h][8:1]);
            end

            loaded_now[h]  = loaded_q[h] | alloc_head[h] | entry_hit[h];
            reading_now[h] = reading_q[h] & ~entry_hit[h];
            if (alloc_head[h]) begin
                entry_now[h] = alloc_entry;
            end else if (entry_hit[h]) begin
                entry_now[h] = entry_data;
            end else begin
                entry_now[h] = entry_q[h];
            end

            for (int b = 0; b < 2; b++) begin
                written_now[h][b] = written_base[h][b] | east_hit[h][b] | staged_hit[h][b] | done_hit[h];
                if (east_hit[h][b]) begin
                    error_now[h][b] = east_error;
                end else if (staged_hit[h][b]) begin
                    error_now[h][b] = staged_error[{slot_q[h][0], b[0]}];
                end else if (done_hit[h]) begin
                    error_now[h][b] = done_status[b];
                end else begin
                    error_now[h][b] = error_base[h][b];
                end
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
    logic three_q;

    assign link_read = three_q & ~link_hold;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_q[0]    <= FIRST_SLOT;
            slot_q[1]    <= FIRST_SLOT + 9'd1;
            loaded_q[0]  <= 1'b0;
            loaded_q[1]  <= 1'b0;
            reading_q[0] <= 1'b0;
            reading_q[1] <= 1'b0;
            written_q[0] <= 2'b00;
            written_q[1] <= 2'b00;
            error_q[0]   <= 2'b00;
            error_q[1]   <= 2'b00;
            known_q[0]   <= 1'b1;
            known_q[1]   <= 1'b1;
        end else if (start) begin
            slot_q[0]    <= slot_q[1];
            loaded_q[0]  <= loaded_now[1];
            reading_q[0] <= reading_now[1];
            written_q[0] <= written_now[1];
            error_q[0]   <= error_now[1];
            known_q[0]   <= known_now[1];
            slot_q[1]    <= link;
            loaded_q[1]  <= link_alloc | link_hold;
            reading_q[1] <= link_read;
            written_q[1] <= 2'b00;
            error_q[1]   <= 2'b00;
            known_q[1]   <= 1'b0;
        end else begin
            loaded_q[0]  <= loaded_now[0];
            reading_q[0] <= reading_now[0];
            written_q[0] <= written_now[0];
            error_q[0]   <= error_now[0];
            known_q[0]   <= known_now[0];
            loaded_q[1]  <= loaded_now[1];
            reading_q[1] <= reading_now[1];
            written_q[1] <= written_now[1];
            error_q[1]   <= error_now[1];
            known_q[1]   <= known_now[1];
        end
    end

    // Slot count, with its two tests kept in flops. Both results are formed
    // before the late start signal selects one.
    logic [9:0] count_kept;
    logic [9:0] count_less;
    logic       valid_q;
    logic       valid_next;

    assign count_kept = count_q + 10'(alloc_valid);
    assign count_less = count_kept - 10'd1;

    assign valid_next = start ? (count_less != 10'd0) : (count_kept != 10'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            count_q <= 10'd0;
            valid_q <= 1'b0;
            three_q <= 1'b0;
        end else if (start) begin
            count_q <= count_less;
            valid_q <= valid_next;
            three_q <= count_less >= 10'd3;
        end else begin
            count_q <= count_kept;
            valid_q <= valid_next;
            three_q <= count_kept >= 10'd3;
        end
    end

    // Head 0 status for the next cycle, kept in flops for the drain pick
    logic        loaded_next;
    logic        known_next;
    logic [1:0]  written_next;
    logic [29:0] entry_next;
    logic        ready_q;
    logic [1:0]  complete_q;

    assign loaded_next  = start ? loaded_now[1] : loaded_now[0];
    assign known_next   = start ? known_now[1] : known_now[0];
    assign written_next = start ? written_now[1] : written_now[0];
    assign entry_next   = start ? entry_now[1] : entry_now[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q    <= 1'b0;
            complete_q <= 2'b00;
        end else begin
            ready_q <= valid_next & loaded_next & known_next
                       & ((entry_next[29] & ~entry_next[28]) | (&written_next));
            for (int b = 0; b < 2; b++) begin
                complete_q[b] <= valid_next & loaded_next & known_next & ~entry_next[28] & ~entry_next[29]
                                 & written_next[1 - b];
            end
        end
    end

    // Entries are qualified by the loaded bits
    always_ff @(posedge clk) begin
        entry_q[0] <= entry_next;
        if (start) begin
            entry_q[1] <= link_alloc ? alloc_entry : link_hold_entry;
        end else begin
            entry_q[1] <= entry_now[1];
        end
    end

    // Head 0 outputs
    logic read_kind;

    assign read_kind      = ~entry_q[0][28] & ~entry_q[0][29];
    assign head_valid     = valid_q;
    assign head_ready     = ready_q;
    assign head_fresh     = east_valid & (east_slot == slot_q[0]) & complete_q[east_beat];
    assign head_bank_read = read_kind;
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
                assert (lookup_slot == slot_q[1] && !known_q[1]) else $error("stream %0d: look-up for no new head", STREAM);
            end
            if (start) begin
                assert (head_valid && loaded_q[0] && known_q[0]) else $error("stream %0d: start of an empty head", STREAM);
            end
            assert (!(alloc_valid && count_q == 10'd512)) else $error("stream %0d: slot count overflow", STREAM);
            assert (ready_q == (valid_q && loaded_q[0] && known_q[0]
                                && ((entry_q[0][29] && !entry_q[0][28]) || written_q[0] == 2'b11)))
                else $error("stream %0d: ready flag out of step", STREAM);
        end
    end

endmodule
