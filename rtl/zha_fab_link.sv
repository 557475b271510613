// Fabric link: west-edge registers of the request, write-data and response channels
//
// The request and write-data channels each have a two-entry skid buffer whose
// ready is a flop, so a full buffer lowers ready a cycle later and the second
// entry catches the transfer in flight. Responses from the drain enter a queue
// of six entries, the first of which is the output register on fab_rsp. The
// drain holds one credit per entry and gets it back through rsp_taken, a flop
// that pulses in the cycle after a response leaves.
module zha_fab_link (
    input  logic         clk,
    input  logic         rst,

    // West edge
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    // Bits 127:77 and 24:19 of the header are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0] fab_req_hdr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         fab_wdat_valid,
    output logic         fab_wdat_ready,
    input  logic [255:0] fab_wdat_data,
    input  logic         fab_wdat_last,
    output logic         fab_rsp_valid,
    input  logic         fab_rsp_ready,
    output logic [31:0]  fab_rsp_hdr,
    output logic [255:0] fab_rsp_data,

    // To the address map and splitter
    output logic         req_valid,
    input  logic         req_ready,
    output logic [127:0] req_hdr,
    output logic         wdat_valid,
    input  logic         wdat_ready,
    output logic [255:0] wdat_data,
    output logic         wdat_last,

    // From the drain
    input  logic         drn_valid,
    input  logic [31:0]  drn_hdr,
    input  logic [255:0] drn_data,
    output logic         rsp_taken
);

    // Queue entries behind the output register
    localparam int RSP_QUEUE = 5;

    // Only header bits 76:25 and 18:0 are used, so only they are registered
    logic [70:0]  req_fields;
    logic         req_in_fire;
    logic         req_out_free;
    logic         req_skid_valid_q;
    logic [70:0]  req_skid_q;
    logic         req_out_valid_q;
    logic [70:0]  req_out_q;
    logic         req_ready_q;

    logic         wdat_in_fire;
    logic         wdat_out_free;
    logic         wdat_skid_valid_q;
    logic [256:0] wdat_skid_q;
    logic         wdat_out_valid_q;
    logic [256:0] wdat_out_q;
    logic         wdat_ready_q;

    logic [RSP_QUEUE-1:0][287:0] rsp_entry_q;
    logic [2:0]   rsp_count_q;
    logic [2:0]   rsp_read_q;
    logic [2:0]   rsp_write_q;
    logic         rsp_valid_q;
    logic [287:0] rsp_out_q;
    logic [287:0] rsp_next;
    logic         rsp_pop;
    logic         rsp_load;
    logic         rsp_from_queue;
    logic         rsp_bypass;
    logic         rsp_enqueue;
    logic         rsp_taken_q;

    // Request skid buffer
    // The data registers load whenever they are free, so the late valid
    // inputs steer only the valid bits.
    assign req_fields = {fab_req_hdr[76:25], fab_req_hdr[18:0]};
    assign req_in_fire = fab_req_valid & req_ready_q;
    assign req_out_free = ~req_out_valid_q | req_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_out_valid_q <= 1'b0;
            req_skid_valid_q <= 1'b0;
            req_ready_q <= 1'b0;
        end else if (req_out_free) begin
            req_out_valid_q <= req_skid_valid_q | req_in_fire;
            req_skid_valid_q <= 1'b0;
            req_ready_q <= 1'b1;
        end else begin
            req_skid_valid_q <= req_skid_valid_q | req_in_fire;
            req_ready_q <= ~(req_skid_valid_q | req_in_fire);
        end
    end

    always_ff @(posedge clk) begin
        if (req_out_free) begin
            req_out_q <= req_skid_valid_q ? req_skid_q : req_fields;
        end
        if (~req_skid_valid_q) begin
            req_skid_q <= req_fields;
        end
    end

    assign fab_req_ready = req_ready_q;
    assign req_valid = req_out_valid_q;
    assign req_hdr = {51'b0, req_out_q[70:19], 6'b0, req_out_q[18:0]};

    // Write-data skid buffer
    assign wdat_in_fire = fab_wdat_valid & wdat_ready_q;
    assign wdat_out_free = ~wdat_out_valid_q | wdat_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            wdat_out_valid_q <= 1'b0;
            wdat_skid_valid_q <= 1'b0;
            wdat_ready_q <= 1'b0;
        end else if (wdat_out_free) begin
            wdat_out_valid_q <= wdat_skid_valid_q | wdat_in_fire;
            wdat_skid_valid_q <= 1'b0;
            wdat_ready_q <= 1'b1;
        end else begin
            wdat_skid_valid_q <= wdat_skid_valid_q | wdat_in_fire;
            wdat_ready_q <= ~(wdat_skid_valid_q | wdat_in_fire);
        end
    end

    always_ff @(posedge clk) begin
        if (wdat_out_free) begin
            wdat_out_q <= wdat_skid_valid_q ? wdat_skid_q : {fab_wdat_last, fab_wdat_data};
        end
        if (~wdat_skid_valid_q) begin
            wdat_skid_q <= {fab_wdat_last, fab_wdat_data};
        end
    end

    assign fab_wdat_ready = wdat_ready_q;
    assign wdat_valid = wdat_out_valid_q;
    assign wdat_data = wdat_out_q[255:0];
    assign wdat_last = wdat_out_q[256];

    // Response queue
    // fab_rsp_ready arrives late in the cycle, so it only steers the final
    // load of the output register and the pointer updates. A drain beat is
    // also written at the write pointer when it goes straight to the output
    // register, which is safe because the credits keep that entry free.
    assign rsp_pop = rsp_valid_q & fab_rsp_ready;
    assign rsp_load = ~rsp_valid_q | rsp_pop;
    assign rsp_from_queue = rsp_load & (rsp_count_q != 3'd0);
    assign rsp_bypass = rsp_load & (rsp_count_q == 3'd0) & drn_valid;
    assign rsp_enqueue = drn_valid & ~rsp_bypass;

    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid_q <= 1'b0;
            rsp_count_q <= 3'd0;
            rsp_read_q <= 3'd0;
            rsp_write_q <= 3'd0;
            rsp_taken_q <= 1'b0;
        end else begin
            if (rsp_load) begin
                rsp_valid_q <= rsp_from_queue | drn_valid;
            end
            if (rsp_from_queue) begin
                rsp_read_q <= (rsp_read_q == 3'(RSP_QUEUE - 1)) ? 3'd0 : rsp_read_q + 3'd1;
            end
            if (rsp_enqueue) begin
                rsp_write_q <= (rsp_write_q == 3'(RSP_QUEUE - 1)) ? 3'd0 : rsp_write_q + 3'd1;
            end
            rsp_count_q <= rsp_count_q + {2'b0, rsp_enqueue} - {2'b0, rsp_from_queue};
            rsp_taken_q <= rsp_pop;
        end
    end

    assign rsp_next = (rsp_count_q != 3'd0) ? rsp_entry_q[rsp_read_q] : {drn_hdr, drn_data};

    always_ff @(posedge clk) begin
        if (rsp_from_queue | rsp_bypass) begin
            rsp_out_q <= rsp_next;
        end
        if (drn_valid) begin
            rsp_entry_q[rsp_write_q] <= {drn_hdr, drn_data};
        end
    end

    assign fab_rsp_valid = rsp_valid_q;
    assign fab_rsp_hdr = rsp_out_q[287:256];
    assign fab_rsp_data = rsp_out_q[255:0];
    assign rsp_taken = rsp_taken_q;

    // The drain never has more beats out than the six entries
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(rsp_enqueue && !rsp_from_queue && rsp_count_q == 3'(RSP_QUEUE)))
                else $error("response queue overrun");
            assert (!(req_in_fire && req_skid_valid_q))
                else $error("request skid overrun");
            assert (!(wdat_in_fire && wdat_skid_valid_q))
                else $error("write-data skid overrun");
        end
    end

endmodule
