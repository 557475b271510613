// Reorder bank control: macro port arbitration, write staging, written map
//
// The drain read has the bank. A beat that arrives while its bank is read waits
// in a two-entry staging buffer and is written in a later cycle in which the
// bank is neither read nor written by a newer beat. When the staging is full
// the new beat takes the bank, and the drain must not read it in that cycle.
// The written and error bits of every beat of the bank are kept here.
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

    // Staging state and written beats
    output logic         staging_full,
    output logic         write_east,
    output logic         write_staged,
    output logic [7:0]   staged_addr,
    output logic         staged_error,

    // Written map
    input  logic         done_valid,
    input  logic [7:0]   done_addr,
    input  logic         done_error,
    input  logic         clear_valid,
    input  logic [7:0]   clear_addr,
    input  logic [7:0]   lookup_addr,
    output logic         lookup_written,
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
    logic [7:0]   stage_addr  [2];
    logic         stage_error [2];
    logic [255:0] stage_data  [2];

    assign staging_full = count_q == 2'd2;
    assign tail         = head_q ^ count_q[0];

    // The free entry takes every beat of this bank, so its clock enable does
    // not wait for the drain decision. The count moves only when a beat is
    // displaced.
    assign capture[0] = east_valid & ~staging_full & ~tail;
    assign capture[1] = east_valid & ~staging_full & tail;

    assign push         = east_valid & ~staging_full & read_valid;
    assign pop          = ~east_valid & ~read_valid & (count_q != 2'd0);
    assign write_east   = east_valid & ~push;
    assign write_staged = pop;
    assign staged_addr  = stage_addr[head_q];
    assign staged_error = stage_error[head_q];

    for (genvar i = 0; i < 2; i++) begin : g_stage
        logic         entry_clk;
        logic [255:0] data_q;
        logic [7:0]   addr_q;
        logic         error_q;

        zha_clock_gate u_gate (
            .clk         (clk),
            .enable      (capture[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q  <= east_data;
            addr_q  <= east_addr;
            error_q <= east_error;
        end

        assign stage_data[i]  = data_q;
        assign stage_addr[i]  = addr_q;
        assign stage_error[i] = error_q;
    end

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

    // Written map. One decoder serves both write sources, since a staged beat
    // is written only when the east register has none for this bank. A write
    // reaches the map a cycle late to keep the drain pick off the decoder, so
    // the look-up port also checks the waiting write. The stream heads see
    // every write in its own cycle.
    logic [255:0] written_q;
    logic [255:0] error_q;
    logic         wait_valid_q;
    logic [7:0]   wait_addr_q;
    logic         wait_error_q;
    logic [15:0]  write_high;
    logic [15:0]  write_low;
    logic [15:0]  done_high;
    logic [15:0]  done_low;
    logic [15:0]  clear_high;
    logic [15:0]  clear_low;
    logic [255:0] write_hit;
    logic [255:0] done_hit;
    logic [255:0] clear_hit;

    always_ff @(posedge clk) begin
        if (rst) begin
            wait_valid_q <= 1'b0;
        end else begin
            wait_valid_q <= write_east | write_staged;
        end
    end

    always_ff @(posedge clk) begin
        wait_addr_q  <= east_valid ? east_addr : staged_addr;
        wait_error_q <= east_valid ? east_error : staged_error;
    end

    // Predecoded address halves
    assign write_high = 16'd1 << wait_addr_q[7:4];
    assign write_low  = {16{wait_valid_q}} & (16'd1 << wait_addr_q[3:0]);
    assign done_high  = 16'd1 << done_addr[7:4];
    assign done_low   = {16{done_valid}} & (16'd1 << done_addr[3:0]);
    assign clear_high = 16'd1 << clear_addr[7:4];
    assign clear_low  = {16{clear_valid}} & (16'd1 << clear_addr[3:0]);

    always_comb begin
        for (int i = 0; i < 256; i++) begin
            write_hit[i] = write_high[i / 16] & write_low[i % 16];
            done_hit[i]  = done_high[i / 16] & done_low[i % 16];
            clear_hit[i] = clear_high[i / 16] & clear_low[i % 16];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            written_q <= '0;
        end else begin
            written_q <= (written_q & ~clear_hit) | write_hit | done_hit;
        end
    end

    // Error bits are read only where the written bit is set
    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (write_hit[i]) begin
                error_q[i] <= wait_error_q;
            end else if (done_hit[i]) begin
                error_q[i] <= done_error;
            end
        end
    end

    logic lookup_wait;

    assign lookup_wait    = wait_valid_q & (wait_addr_q == lookup_addr);
    assign lookup_written = written_q[lookup_addr] | lookup_wait;
    assign lookup_error   = lookup_wait ? wait_error_q : (error_q[lookup_addr] & written_q[lookup_addr]);

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(read_valid && east_valid && staging_full)) else $error("drain read of a bank taken by a beat");
            assert (count_q <= 2'd2) else $error("staging overflow");
            assert ((clear_hit & (write_hit | done_hit)) == '0) else $error("written bit set and cleared together");
        end
    end

endmodule
