// Reorder buffer: slot memory, tracker, write table and drain
//
// Read beats from the dies are written into four banks of four macros in any
// order, and each stream drains its slots in allocation order. Bank b holds
// beat (b mod 2) of the slots with parity (b div 2), at slot bits 8:1. The
// tracker macros hold each slot's entry, and the write table turns line
// completions of non-posted writes into ready slots.
module zha_rob (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Splitter
    input  logic         alloc_valid,
    output logic         alloc_ready,
    input  logic [3:0]   alloc_stream,
    input  logic [8:0]   alloc_slot,
    input  logic [33:0]  alloc_entry,
    output logic         free_valid,
    output logic [8:0]   free_slot,
    output logic         wt_free_valid,
    output logic [4:0]   wt_free_index,
    input  logic         wt_alloc_valid,
    input  logic [4:0]   wt_alloc_index,
    input  logic [8:0]   wt_alloc_slot,
    input  logic [6:0]   wt_alloc_lines,
    input  logic         wt_alloc_unmapped,

    // Adapter link, east register
    input  logic         rsp_valid,
    // The die field of a beat is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  rsp_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [255:0] rsp_data,
    input  logic         cpl_valid,
    input  logic [15:0]  cpl_hdr,

    // Fabric link response queue
    output logic         drn_valid,
    output logic [31:0]  drn_hdr,
    output logic [255:0] drn_data,
    input  logic         rsp_taken,

    // Status and error log
    output logic         rob_empty,
    output logic         err_die_valid,
    output logic [17:0]  err_die_info
);

    // Tracker
    logic        track_read_valid;
    logic [8:0]  track_read_slot;
    logic [3:0]  track_read_stream;
    logic [1:0]  hold_valid;
    logic [17:0] hold_slot;
    logic [59:0] hold_entry;
    logic [1:0]  track_req_en;
    logic [1:0]  track_req_write;
    logic [15:0] track_req_addr;
    logic [67:0] track_req_wdata;
    logic [67:0] track_rd_data;
    logic        entry_valid;
    logic [3:0]  entry_stream;
    logic [8:0]  entry_slot;
    logic [29:0] entry_data;

    zha_rob_tracker u_tracker (
        .clk          (clk),
        .rst          (rst),
        .alloc_valid  (alloc_valid),
        .alloc_ready  (alloc_ready),
        .alloc_slot   (alloc_slot),
        .alloc_entry  (alloc_entry),
        .read_valid   (track_read_valid),
        .read_slot    (track_read_slot),
        .read_stream  (track_read_stream),
        .hold_valid   (hold_valid),
        .hold_slot    (hold_slot),
        .hold_entry   (hold_entry),
        .req_en       (track_req_en),
        .req_write    (track_req_write),
        .req_addr     (track_req_addr),
        .req_wdata    (track_req_wdata),
        .rd_data      (track_rd_data),
        .entry_valid  (entry_valid),
        .entry_stream (entry_stream),
        .entry_slot   (entry_slot),
        .entry_data   (entry_data)
    );

    for (genvar e = 0; e < 2; e++) begin : g_tracker
        zha_sram_256x34 u_sram (
            .clk       (clk),
            .rst       (rst),
            .scan_en   (scan_en),
            .req_en    (track_req_en[e]),
            .req_write (track_req_write[e]),
            .req_addr  (track_req_addr[e * 8 +: 8]),
            .req_wdata (track_req_wdata[e * 34 +: 34]),
            .rd_data   (track_rd_data[e * 34 +: 34])
        );
    end

    // Write table
    logic       done_valid;
    logic [8:0] done_slot;
    logic [1:0] done_status;

    zha_rob_wtable u_wtable (
        .clk               (clk),
        .rst               (rst),
        .wt_free_valid     (wt_free_valid),
        .wt_free_index     (wt_free_index),
        .wt_alloc_valid    (wt_alloc_valid & alloc_ready),
        .wt_alloc_index    (wt_alloc_index),
        .wt_alloc_slot     (wt_alloc_slot),
        .wt_alloc_lines    (wt_alloc_lines),
        .wt_alloc_unmapped (wt_alloc_unmapped),
        .cpl_valid         (cpl_valid),
        .cpl_hdr           (cpl_hdr),
        .done_valid        (done_valid),
        .done_slot         (done_slot),
        .done_status       (done_status)
    );

    // Banks
    logic [1:0]    east_bank;
    logic [3:0]    staging_full;
    logic [7:0]    stage_valid;
    logic [63:0]   stage_slots;
    logic [7:0]    stage_leave;
    logic [3:0]    stage_push;
    logic [3:0]    read_valid;
    logic [31:0]   read_addr;
    logic [7:0]    lookup_addr;
    logic [3:0]    lookup_arrived;
    logic [3:0]    lookup_error;
    logic [1023:0] bank_data;
    logic          reserve_valid;
    logic [8:0]    reserve_slot;

    assign east_bank = {rsp_hdr[3], rsp_hdr[12]};

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic         req_en;
        logic         req_write;
        logic [7:0]   req_addr;
        logic [255:0] req_wdata;

        zha_rob_bank u_control (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (scan_en),
            .east_valid     (rsp_valid & (east_bank == 2'(b))),
            .east_addr      (rsp_hdr[11:4]),
            .east_error     (rsp_hdr[14:13] != 2'b00),
            .east_data      (rsp_data),
            .read_valid     (read_valid[b]),
            .read_addr      (read_addr[b * 8 +: 8]),
            .staging_full   (staging_full[b]),
            .stage_valid    (stage_valid[b * 2 +: 2]),
            .stage_slots    (stage_slots[b * 16 +: 16]),
            .stage_leave    (stage_leave[b * 2 +: 2]),
            .stage_push     (stage_push[b]),
            .done_valid     (done_valid & (done_slot[0] == b[1])),
            .done_addr      (done_slot[8:1]),
            .done_error     (done_status[b % 2]),
            .clear_valid    (reserve_valid & (reserve_slot[0] == b[1])),
            .clear_addr     (reserve_slot[8:1]),
            .lookup_addr    (lookup_addr),
            .lookup_arrived (lookup_arrived[b]),
            .lookup_error   (lookup_error[b]),
            .req_en         (req_en),
            .req_write      (req_write),
            .req_addr       (req_addr),
            .req_wdata      (req_wdata)
        );

        for (genvar p = 0; p < 4; p++) begin : g_part
            zha_sram_256x64 u_sram (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .req_en    (req_en),
                .req_write (req_write),
                .req_addr  (req_addr),
                .req_wdata (req_wdata[p * 64 +: 64]),
                .rd_data   (bank_data[b * 256 + p * 64 +: 64])
            );
        end
    end

    // Drain
    zha_rob_drain u_drain (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .alloc_fire        (alloc_valid & alloc_ready),
        .alloc_stream      (alloc_stream),
        .alloc_slot        (alloc_slot),
        .alloc_entry       ({alloc_entry[32:21], alloc_entry[17:0]}),
        .hold_valid        (hold_valid),
        .hold_slot         (hold_slot),
        .hold_entry        (hold_entry),
        .entry_valid       (entry_valid),
        .entry_stream      (entry_stream),
        .entry_slot        (entry_slot),
        .entry_data        (entry_data),
        .track_read_valid  (track_read_valid),
        .track_read_slot   (track_read_slot),
        .track_read_stream (track_read_stream),
        .rsp_valid         (rsp_valid),
        .rsp_hdr           (rsp_hdr[14:3]),
        .staging_full      (staging_full),
        .stage_valid       (stage_valid),
        .stage_slots       (stage_slots),
        .stage_leave       (stage_leave),
        .stage_push        (stage_push),
        .read_valid        (read_valid),
        .read_addr         (read_addr),
        .lookup_addr       (lookup_addr),
        .lookup_arrived    (lookup_arrived),
        .lookup_error      (lookup_error),
        .bank_data         (bank_data),
        .done_valid        (done_valid),
        .done_slot         (done_slot),
        .done_status       (done_status),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .reserve_valid     (reserve_valid),
        .reserve_slot      (reserve_slot),
        .drn_valid         (drn_valid),
        .drn_hdr           (drn_hdr),
        .drn_data          (drn_data),
        .rsp_taken         (rsp_taken),
        .rob_empty         (rob_empty),
        .err_die_valid     (err_die_valid),
        .err_die_info      (err_die_info)
    );

endmodule
