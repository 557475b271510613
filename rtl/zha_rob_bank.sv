// Reorder bank control: macro port arbitration, write staging, arrived map
//
// The drain read has the bank. A beat that arrives while its bank is read waits
// in a two-entry staging buffer and is written in a later cycle in which the
// bank is neither read nor written by a newer beat. When the staging is full
// the new beat takes the bank, and the drain must not read it in that cycle.
// The arrived and error bits of every beat of the bank are kept here and read
// through a registered look-up port.
module zha_rob_bank (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Beat in the east register for this bank
    input  logic         east_valid,
    input  logic [7:0]   east_addr,
    input  logic         east_error,
    input  logic [255:0] east_data,

    // Drain read
    input  logic         read_valid,
    input  logic [7:0]   read_addr,

    // Staging state
    output logic         staging_full,
    output logic [1:0]   stage_valid,
    output logic [15:0]  stage_slots,
    output logic [1:0]   stage_leave,
    output logic         stage_push,

    // Arrived map
    input  logic         done_valid,
    input  logic [7:0]   done_addr,
    input  logic         done_error,
    input  logic         clear_valid,
    input  logic [7:0]   clear_addr,
    input  logic [7:0]   lookup_addr,
    output logic         lookup_arrived,
    output logic         lookup_error,

    // Macro request
    output logic         req_en,
    output logic         req_write,
    output logic [7:0]   req_addr,
    output logic [255:0] req_wdata
);

    // Staging buffer
    logic [1:0]   count_q;
    logic         head_q;
    logic         tail;
    logic [1:0]   capture;
    logic         push;
    logic         pop;
    logic [7:0]   stage_addr [2];
    logic [255:0] stage_data [2];
    logic [7:0]   staged_addr;

    assign staging_full = count_q == 2'd2;
    assign tail         = head_q ^ count_q[0];

    // The free entry takes every beat of this bank, so its clock enable does
    // not wait for the drain decision. The count moves only when a beat is
    // displaced.
    assign capture[0] = east_valid & ~staging_full & ~tail;
    assign capture[1] = east_valid & ~staging_full & tail;

    assign push        = east_valid & ~staging_full & read_valid;
    assign pop         = ~east_valid & ~read_valid & (count_q != 2'd0);
    assign staged_addr = stage_addr[head_q];

    for (genvar i = 0; i < 2; i++) begin : g_stage
        logic         entry_clk;
        logic [255:0] data_q;
        logic [7:0]   addr_q;

        zha_clock_gate u_gate (
            .clk         (clk),
            .enable      (capture[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= east_data;
            addr_q <= east_addr;
        end

        assign stage_data[i]           = data_q;
        assign stage_addr[i]           = addr_q;
        assign stage_valid[i]          = (count_q == 2'd2) | ((count_q == 2'd1) & (head_q == i[0]));
        assign stage_slots[i * 8 +: 8] = addr_q;
        assign stage_leave[i]          = pop & (head_q == i[0]);
    end

    assign stage_push = push;

    always_ff @(posedge clk) begin
        if (rst) begin
            count_q <= 2'd0;
            head_q  <= 1'b0;
        end else begin
            if (push) begin
                count_q <= count_q + 2'd1;
            end else if (pop) begin
                count_q <= count_q - 2'd1;
                head_q  <= ~head_q;
            end
        end
    end

    // Macro request
    assign req_en    = read_valid | east_valid | (count_q != 2'd0);
    assign req_write = ~read_valid;

    always_comb begin
        if (read_valid) begin
            req_addr = read_addr;
        end else if (east_valid) begin
            req_addr = east_addr;
        end else begin
            req_addr = staged_addr;
        end
    end

    assign req_wdata = east_valid ? east_data : stage_data[head_q];

    // Arrived map. A beat is recorded when it is in the east register, whether
    // it is written or staged, because the streams check the staging entries
    // themselves. It reaches the map a cycle late to keep the drain off the
    // decoder, so the look-up port also checks the waiting beat. The streams
    // see every beat from the cycle after the look-up address is set.
    logic [255:0] arrived_q;
    logic [255:0] error_q;
    logic         wait_valid_q;
    logic [7:0]   wait_addr_q;
    logic         wait_error_q;
    logic [15:0]  arrive_high;
    logic [15:0]  arrive_low;
    logic [15:0]  done_high;
    logic [15:0]  done_low;
    logic [15:0]  clear_high;
    logic [15:0]  clear_low;
    logic [255:0] arrive_hit;
    logic [255:0] done_hit;
    logic [255:0] clear_hit;

    always_ff @(posedge clk) begin
        if (rst) begin
            wait_valid_q <= 1'b0;
        end else begin
            wait_valid_q <= east_valid;
        end
    end

    // Every bank registers the same east completion; keep holds one copy per
    // bank, so that synthesis does not merge them and the sign-off rtl check
    // finds each bank's register (run rtl-01).
    (* keep *) always_ff @(posedge clk) begin
        wait_addr_q  <= east_addr;
        wait_error_q <= east_error;
    end

    // Predecoded address halves
    assign arrive_high = 16'd1 << wait_addr_q[7:4];
    assign arrive_low  = {16{wait_valid_q}} & (16'd1 << wait_addr_q[3:0]);
    assign done_high  = 16'd1 << done_addr[7:4];
    assign done_low   = {16{done_valid}} & (16'd1 << done_addr[3:0]);
    assign clear_high = 16'd1 << clear_addr[7:4];
    assign clear_low  = {16{clear_valid}} & (16'd1 << clear_addr[3:0]);

    always_comb begin
        for (int i = 0; i < 256; i++) begin
            arrive_hit[i] = arrive_high[i / 16] & arrive_low[i % 16];
            done_hit[i]  = done_high[i / 16] & done_low[i % 16];
            clear_hit[i] = clear_high[i / 16] & clear_low[i % 16];
        end
    end

    // No reset: a slot's bits are cleared when it is reserved as the link of
    // an allocation, before any beat or look-up can reach it.
    always_ff @(posedge clk) begin
        arrived_q <= (arrived_q & ~clear_hit) | arrive_hit | done_hit;
    end

    // Error bits are read only where the arrived bit is set
    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (arrive_hit[i]) begin
                error_q[i] <= wait_error_q;
            end else if (done_hit[i]) begin
                error_q[i] <= done_error;
            end
        end
    end

    logic lookup_wait;

    assign lookup_wait = wait_valid_q & (wait_addr_q == lookup_addr);

    always_ff @(posedge clk) begin
        lookup_arrived <= arrived_q[lookup_addr] | lookup_wait;
        lookup_error   <= lookup_wait ? wait_error_q : (error_q[lookup_addr] & arrived_q[lookup_addr]);
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(read_valid && east_valid && staging_full)) else $error("drain read of a bank taken by a beat");
            assert (count_q <= 2'd2) else $error("staging overflow");
            assert ((clear_hit & (arrive_hit | done_hit)) == '0) else $error("arrived bit set and cleared together");
        end
    end

endmodule
