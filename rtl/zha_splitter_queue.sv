// Splitter walker queue: two requests in arrival order, the head walked line by line
//
// Entry 0 is the head. It is advanced in place by one line per issued line
// and dropped after its last line, and entry 1 then moves up. Each entry keeps
// a wait count, the number of requests at the front of the other walker's
// queue that arrived before it with the same stream; the head may issue only
// when its count is zero, which keeps per-stream order between the walkers.
module zha_splitter_queue (
    input  logic        clk,
    input  logic        rst,

    // New request
    input  logic        push,
    input  logic [18:0] push_info,
    input  logic [45:0] push_addr,
    input  logic [5:0]  push_lines,
    input  logic        push_cross,
    input  logic [2:0]  push_die,
    input  logic        push_mapped,
    output logic        space,

    // Upper-page result, one cycle after the push of a crossing request
    input  logic [2:0]  fill_die,
    input  logic        fill_mapped,

    // Other walker's queue
    input  logic [1:0]  other_valid,
    input  logic [7:0]  other_stream,
    input  logic        other_pop,
    output logic [1:0]  entry_valid,
    output logic [7:0]  entry_stream,
    output logic        pop,

    // Head line
    input  logic        advance,
    output logic        head_ready,
    output logic [1:0]  head_opcode,
    output logic        head_ordered,
    output logic [3:0]  head_stream,
    output logic [11:0] head_tag,
    output logic [45:0] head_addr,
    output logic [5:0]  head_line,
    output logic        head_first,
    output logic        head_last,
    output logic [2:0]  head_die,
    output logic        head_mapped,
    output logic [6:0]  head_mapped_lines,
    output logic        head_unmapped_any
);

    logic [1:0]  valid_q;
    logic [1:0]  pending_q;
    logic [1:0][1:0] wait_q;
    logic [1:0][18:0] info_q;
    logic [1:0][45:0] addr_q;
    logic [1:0][5:0] line_q;
    logic [1:0][5:0] lines_q;
    logic [1:0]  upper_q;
    logic [1:0]  cross_q;
    logic [1:0][2:0] die0_q;
    logic [1:0]  mapped0_q;
    logic [1:0][2:0] die1_q;
    logic [1:0]  mapped1_q;

    logic [2:0]  die1 [2];
    logic [1:0]  mapped1;
    logic [1:0]  kept;
    logic        push_first;
    logic        push_second;
    logic        shift;
    logic [1:0]  push_wait_full;
    logic [1:0]  push_wait;
    logic [1:0]  wait_next [2];
    logic [6:0]  total;
    logic [6:0]  lower;
    logic [6:0]  upper;

    // Upper-page fill
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            die1[e] = pending_q[e] ? fill_die : die1_q[e];
            mapped1[e] = pending_q[e] ? fill_mapped : mapped1_q[e];
        end
    end

    // Occupancy
    assign pop = advance & head_last;
    assign shift = pop & valid_q[1];
    assign kept = pop ? {1'b0, valid_q[1]} : valid_q;
    assign push_first = push & ~kept[0];
    assign push_second = push & kept[0];
    assign space = ~valid_q[1];

    // Wait counts against the other queue
    always_comb begin
        if (other_valid[1] & (other_stream[7:4] == push_info[6:3])) begin
            push_wait_full = 2'd2;
        end else if (other_valid[0] & (other_stream[3:0] == push_info[6:3])) begin
            push_wait_full = 2'd1;
        end else begin
            push_wait_full = 2'd0;
        end
        push_wait = push_wait_full - {1'b0, other_pop & (push_wait_full != 2'd0)};
        for (int e = 0; e < 2; e++) begin
            wait_next[e] = wait_q[e] - {1'b0, other_pop & (wait_q[e] != 2'd0)};
        end
    end

    // Control state
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 2'b00;
            pending_q <= 2'b00;
            wait_q[0] <= 2'd0;
            wait_q[1] <= 2'd0;
        end else begin
            valid_q[0] <= kept[0] | push_first;
            valid_q[1] <= kept[1] | push_second;
            pending_q[0] <= push_first & push_cross;
            pending_q[1] <= push_second & push_cross;
            if (shift) begin
                wait_q[0] <= wait_next[1];
            end else if (push_first) begin
                wait_q[0] <= push_wait;
            end else begin
                wait_q[0] <= wait_next[0];
            end
            if (push_second) begin
                wait_q[1] <= push_wait;
            end else begin
                wait_q[1] <= wait_next[1];
            end
        end
    end

    // Entry 0
    // The issue decision arrives late, so every candidate is formed first
    // and advance and pop only steer the last multiplexer. An empty entry
    // loads the request on the push wires whether or not a push happens.
    always_ff @(posedge clk) begin
        if (shift) begin
            info_q[0] <= info_q[1];
            addr_q[0] <= addr_q[1];
            line_q[0] <= line_q[1];
            lines_q[0] <= lines_q[1];
            upper_q[0] <= upper_q[1];
            cross_q[0] <= cross_q[1];
            die0_q[0] <= die0_q[1];
            mapped0_q[0] <= mapped0_q[1];
            die1_q[0] <= die1[1];
            mapped1_q[0] <= mapped1[1];
        end else if ((pop & ~valid_q[1]) | ~valid_q[0]) begin
            info_q[0] <= push_info;
            addr_q[0] <= push_addr;
            line_q[0] <= 6'd0;
            lines_q[0] <= push_lines;
            upper_q[0] <= 1'b0;
            cross_q[0] <= push_cross;
            die0_q[0] <= push_die;
            mapped0_q[0] <= push_mapped;
        end else begin
            if (advance) begin
                addr_q[0] <= addr_q[0] + 46'd1;
                line_q[0] <= line_q[0] + 6'd1;
                upper_q[0] <= upper_q[0] | (addr_q[0][5:0] == 6'h3f);
            end
            die1_q[0] <= die1[0];
            mapped1_q[0] <= mapped1[0];
        end
    end

    // Entry 1
    // A push lands here unless entry 0 is free, and a copy written while
    // entry 0 takes the request stays invalid.
    always_ff @(posedge clk) begin
        if (push) begin
            info_q[1] <= push_info;
            addr_q[1] <= push_addr;
            line_q[1] <= 6'd0;
            lines_q[1] <= push_lines;
            upper_q[1] <= 1'b0;
            cross_q[1] <= push_cross;
            die0_q[1] <= push_die;
            mapped0_q[1] <= push_mapped;
        end else begin
            die1_q[1] <= die1[1];
            mapped1_q[1] <= mapped1[1];
        end
    end

    // Head
    assign entry_valid = valid_q;
    assign entry_stream = {info_q[1][6:3], info_q[0][6:3]};
    assign head_ready = valid_q[0] & (wait_q[0] == 2'd0);
    assign head_opcode = info_q[0][1:0];
    assign head_ordered = info_q[0][2];
    assign head_stream = info_q[0][6:3];
    assign head_tag = info_q[0][18:7];
    assign head_addr = addr_q[0];
    assign head_line = line_q[0];
    assign head_first = line_q[0] == 6'd0;
    assign head_last = line_q[0] == lines_q[0];
    // The upper page is never current while its result is pending
    assign head_die = upper_q[0] ? die1_q[0] : die0_q[0];
    assign head_mapped = upper_q[0] ? mapped1_q[0] : mapped0_q[0];

    // Mapped lines of the head request, valid at its first line
    assign total = {1'b0, lines_q[0]} + 7'd1;
    assign lower = 7'd64 - {1'b0, addr_q[0][5:0]};
    assign upper = total - lower;

    always_comb begin
        case ({cross_q[0], mapped1[0], mapped0_q[0]})
            3'b001, 3'b011: head_mapped_lines = total;
            3'b101: head_mapped_lines = lower;
            3'b110: head_mapped_lines = upper;
            3'b111: head_mapped_lines = total;
            default: head_mapped_lines = 7'd0;
        endcase
    end

    assign head_unmapped_any = ~mapped0_q[0] | (cross_q[0] & ~mapped1[0]);

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(advance && !head_ready))
                else $error("line issued from a waiting head");
            assert (!(pending_q[0] && upper_q[0]))
                else $error("upper page used before its lookup");
            assert (!(push && valid_q[1]))
                else $error("push into a full walker queue");
        end
    end

endmodule
