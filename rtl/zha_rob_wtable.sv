// Write table: line completions of outstanding non-posted writes
//
// Each entry holds the write's reorder slot, the number of mapped lines still
// to complete and the request status. An entry whose count has reached zero
// reports its slot as ready, one entry per cycle, and is freed in that cycle.
module zha_rob_wtable (
    input  logic       clk,
    input  logic       rst,

    // Allocation by the splitter
    output logic       wt_free_valid,
    output logic [4:0] wt_free_index,
    input  logic       wt_alloc_valid,
    input  logic [4:0] wt_alloc_index,
    input  logic [8:0] wt_alloc_slot,
    input  logic [6:0] wt_alloc_lines,
    input  logic       wt_alloc_unmapped,

    // Completions from the east register
    input  logic        cpl_valid,
    // The die field of a completion is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] cpl_hdr,
    /* verilator lint_on UNUSEDSIGNAL */

    // Slot ready
    output logic       done_valid,
    output logic [8:0] done_slot,
    output logic [1:0] done_status
);

    logic [31:0] valid_q;
    logic [31:0][8:0] slot_q;
    logic [31:0][6:0] remaining_q;
    logic [31:0][1:0] status_q;

    // Non-posted line completion
    logic       line_done;
    logic [4:0] line_index;
    logic       line_error;

    assign line_done  = cpl_valid & (cpl_hdr[4:3] == 2'b01);
    assign line_index = cpl_hdr[9:5];
    assign line_error = cpl_hdr[15:14] != 2'b00;

    // Finished entries, lowest first
    logic [31:0] finished;
    logic        finish_any;
    logic [4:0]  finish_index;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            finished[i] = valid_q[i] & (remaining_q[i] == 7'd0);
        end
        finish_any   = |finished;
        finish_index = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (finished[i]) begin
                finish_index = 5'(i);
            end
        end
    end

    logic [31:0] valid_next;

    always_comb begin
        valid_next = valid_q;
        if (finish_any) begin
            valid_next[finish_index] = 1'b0;
        end
        if (wt_alloc_valid) begin
            valid_next[wt_alloc_index] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
        end else begin
            valid_q <= valid_next;
        end
    end

    // One count and status update a cycle
    logic [6:0] line_remaining;
    logic [1:0] line_status;

    assign line_remaining = remaining_q[line_index] - 7'd1;
    assign line_status    = (line_error && status_q[line_index] == 2'd0) ? 2'd2 : status_q[line_index];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (wt_alloc_valid && wt_alloc_index == 5'(i)) begin
                slot_q[i]      <= wt_alloc_slot;
                remaining_q[i] <= wt_alloc_lines;
                status_q[i]    <= wt_alloc_unmapped ? 2'd1 : 2'd0;
            end else if (line_done && line_index == 5'(i)) begin
                remaining_q[i] <= line_remaining;
                status_q[i]    <= line_status;
            end
        end
    end

    // Free entry for the next allocation. The splitter always takes the entry
    // offered, so both answers are formed from flops and the allocation picks
    // one. An entry freed in this cycle is offered from the next.
    logic [31:0] offered;
    logic [31:0] idle;
    logic [31:0] idle_after;
    logic [4:0]  first_idle;
    logic [4:0]  first_idle_after;

    assign offered    = 32'd1 << wt_free_index;
    assign idle       = ~valid_q;
    assign idle_after = ~valid_q & ~offered;

    always_comb begin
        first_idle       = 5'd0;
        first_idle_after = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (idle[i]) begin
                first_idle = 5'(i);
            end
            if (idle_after[i]) begin
                first_idle_after = 5'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wt_free_valid <= 1'b0;
            wt_free_index <= 5'd0;
        end else if (wt_alloc_valid) begin
            wt_free_valid <= idle_after != 32'd0;
            wt_free_index <= first_idle_after;
        end else begin
            wt_free_valid <= idle != 32'd0;
            wt_free_index <= first_idle;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= finish_any;
        end
    end

    always_ff @(posedge clk) begin
        done_slot   <= slot_q[finish_index];
        done_status <= status_q[finish_index];
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            if (wt_alloc_valid) begin
                assert (!valid_q[wt_alloc_index]) else $error("write table entry allocated twice");
                assert (wt_free_valid && wt_alloc_index == wt_free_index) else $error("write table entry not the one offered");
            end
            if (line_done) begin
                assert (valid_q[line_index] && remaining_q[line_index] != 7'd0) else $error("completion for an idle write table entry");
                assert (cpl_hdr[13:10] == 4'd0) else $error("write table entry number out of range");
            end
        end
    end

endmodule
