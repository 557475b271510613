// Control: register file, region set-up, counters and error log in the main
// domain, behind the register port on csr_clk. A request level from the port
// is synchronised into clk, the held address and data are captured, and the
// access is performed in the next cycle before the acknowledge level is
// raised. A REGION_CTL write also rebuilds that region's home table.
module zha_ctrl #(
    parameter int NUM_REGIONS = 16
) (
    input  logic        clk,
    input  logic        rst_main,
    input  logic        rst_csr_main,
    input  logic        csr_clk,
    input  logic        rst_csr,
    input  logic        rst_main_csr,

    // Register port
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [11:0] csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic        csr_err,

    // Region set-up
    output logic [NUM_REGIONS*40-1:0] cfg_base,
    output logic [NUM_REGIONS*40-1:0] cfg_limit,
    output logic [NUM_REGIONS-1:0]    cfg_enable,
    output logic [NUM_REGIONS*5-1:0]  cfg_granule,
    output logic [NUM_REGIONS*24-1:0] cfg_table,

    // Status and events
    input  logic        link_ready,
    input  logic        stat_po_empty,
    input  logic        stat_rob_empty,
    input  logic [25:0] po_oldest,
    input  logic        ev_req,
    input  logic        ev_rd_line,
    input  logic        ev_wr_line,
    input  logic        ev_rsp,

    // Errors
    input  logic        err_unmap_valid,
    input  logic [57:0] err_unmap_info,
    input  logic        err_last_valid,
    input  logic [17:0] err_last_info,
    input  logic        err_die_valid,
    input  logic [17:0] err_die_info,
    input  logic        err_pw_valid,
    input  logic [2:0]  err_pw_die
);

    // Register port and crossing
    logic        xfer_req;
    logic        xfer_write;
    logic [9:0]  xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_ack_q;
    logic [31:0] xfer_rdata_q;

    zha_ctrl_port #(
        .NUM_REGIONS (NUM_REGIONS)
    ) u_port (
        .csr_clk      (csr_clk),
        .rst_csr      (rst_csr),
        .rst_main_csr (rst_main_csr),
        .csr_req      (csr_req),
        .csr_write    (csr_write),
        .csr_addr     (csr_addr),
        .csr_wdata    (csr_wdata),
        .csr_ack      (csr_ack),
        .csr_rdata    (csr_rdata),
        .csr_err      (csr_err),
        .xfer_req     (xfer_req),
        .xfer_write   (xfer_write),
        .xfer_addr    (xfer_addr),
        .xfer_wdata   (xfer_wdata),
        .xfer_ack     (xfer_ack_q),
        .xfer_rdata   (xfer_rdata_q)
    );

    logic rst_handshake;
    logic req_sync;
    logic start;
    logic exec_q;

    assign rst_handshake = rst_main | rst_csr_main;

    zha_sync u_req_sync (
        .clk (clk),
        .rst (rst_handshake),
        .d   (xfer_req),
        .q   (req_sync)
    );

    assign start = req_sync & ~xfer_ack_q & ~exec_q;

    always_ff @(posedge clk) begin
        if (rst_handshake) begin
            exec_q <= 1'b0;
            xfer_ack_q <= 1'b0;
        end else begin
            exec_q <= start;
            if (exec_q) begin
                xfer_ack_q <= 1'b1;
            end else if (~req_sync) begin
                xfer_ack_q <= 1'b0;
            end
        end
    end

    // Access captured in clk
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;

    always_ff @(posedge clk) begin
        if (start) begin
            write_q <= xfer_write;
            addr_q <= xfer_addr;
            wdata_q <= xfer_wdata;
        end
    end

    // Word decode
    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_STATUS = 10'h001;
    localparam logic [9:0] WORD_ERR_STATUS = 10'h002;
    localparam logic [9:0] WORD_ERR_INFO = 10'h003;
    localparam logic [9:0] WORD_ERR_PAGE_LO = 10'h004;
    localparam logic [9:0] WORD_ERR_PAGE_HI = 10'h005;
    localparam logic [9:0] WORD_CNT_REQ = 10'h008;
    localparam logic [9:0] WORD_PO_OLDEST = 10'h00d;

    localparam int COUNTERS = 5;

    logic                   write_en;
    logic                   err_clear;
    logic [COUNTERS-1:0]    counter_clear;
    logic [NUM_REGIONS-1:0] base_lo_write;
    logic [NUM_REGIONS-1:0] base_hi_write;
    logic [NUM_REGIONS-1:0] limit_lo_write;
    logic [NUM_REGIONS-1:0] limit_hi_write;
    logic [NUM_REGIONS-1:0] ctl_write;

    assign write_en = exec_q & write_q;
    assign err_clear = write_en & (addr_q == WORD_ERR_STATUS);

    always_comb begin
        for (int c = 0; c < COUNTERS; c++) begin
            counter_clear[c] = write_en & (addr_q == WORD_CNT_REQ + 10'(c));
        end
        for (int r = 0; r < NUM_REGIONS; r++) begin
            base_lo_write[r] = write_en & (addr_q == 10'(8*r + 64));
            base_hi_write[r] = write_en & (addr_q == 10'(8*r + 65));
            limit_lo_write[r] = write_en & (addr_q == 10'(8*r + 66));
            limit_hi_write[r] = write_en & (addr_q == 10'(8*r + 67));
            ctl_write[r] = write_en & (addr_q == 10'(8*r + 68));
        end
    end

    // Home table. Entry f is set bit number (f mod n) of the mask, or the
    // lowest set bit without interleave.
    function automatic logic [23:0] home_table(input logic [7:0] mask, input logic interleave);
        logic [3:0] count;
        logic [3:0] rank [8];
        logic [3:0] order;
        logic [23:0] result;
        count = '0;
        for (int b = 0; b < 8; b++) begin
            rank[b] = count;
            count = count + 4'(mask[b]);
        end
        result = '0;
        for (int f = 0; f < 8; f++) begin
            order = '0;
            if (interleave && count != 4'd0) begin
                order = 4'(f % int'(count));
            end
            for (int b = 0; b < 8; b++) begin
                if (mask[b] && rank[b] == order) begin
                    result[3*f +: 3] = 3'(b);
                end
            end
        end
        return result;
    endfunction

    // Region set-up
    logic [NUM_REGIONS-1:0][39:0] base_q;
    logic [NUM_REGIONS-1:0][39:0] limit_q;
    logic [NUM_REGIONS-1:0] enable_q;
    logic [NUM_REGIONS-1:0] interleave_q;
    logic [NUM_REGIONS-1:0][4:0] granule_q;
    logic [NUM_REGIONS-1:0][7:0] mask_q;
    logic [NUM_REGIONS-1:0][23:0] table_q;
    logic [23:0] new_table;

    assign new_table = home_table(wdata_q[23:16], wdata_q[1]);

    for (genvar r = 0; r < NUM_REGIONS; r++) begin : g_region
        always_ff @(posedge clk) begin
            if (rst_main) begin
                base_q[r] <= '0;
                limit_q[r] <= '0;
                enable_q[r] <= 1'b0;
                interleave_q[r] <= 1'b0;
                granule_q[r] <= '0;
                mask_q[r] <= '0;
                table_q[r] <= '0;
            end else begin
                if (base_lo_write[r]) begin
                    base_q[r][31:0] <= wdata_q;
                end
                if (base_hi_write[r]) begin
                    base_q[r][39:32] <= wdata_q[7:0];
                end
                if (limit_lo_write[r]) begin
                    limit_q[r][31:0] <= wdata_q;
                end
                if (limit_hi_write[r]) begin
                    limit_q[r][39:32] <= wdata_q[7:0];
                end
                if (ctl_write[r]) begin
                    enable_q[r] <= wdata_q[0];
                    interleave_q[r] <= wdata_q[1];
                    granule_q[r] <= wdata_q[12:8];
                    mask_q[r] <= wdata_q[23:16];
                    table_q[r] <= new_table;
                end
            end
        end
    end

    always_comb begin
        for (int r = 0; r < NUM_REGIONS; r++) begin
            cfg_base[r*40 +: 40] = base_q[r];
            cfg_limit[r*40 +: 40] = limit_q[r];
            cfg_enable[r] = enable_q[r] & (mask_q[r] != 8'd0);
            cfg_granule[r*5 +: 5] = granule_q[r];
            cfg_table[r*24 +: 24] = table_q[r];
        end
    end

    // Counters, a clear wins over the event of its cycle
    logic [COUNTERS-1:0][31:0] counter_q;
    logic [COUNTERS-1:0] counter_event;

    assign counter_event = {err_unmap_valid, ev_rsp, ev_wr_line, ev_rd_line, ev_req};

    always_ff @(posedge clk) begin
        if (rst_main) begin
            for (int c = 0; c < COUNTERS; c++) begin
                counter_q[c] <= '0;
            end
        end else begin
            for (int c = 0; c < COUNTERS; c++) begin
                if (counter_clear[c]) begin
                    counter_q[c] <= '0;
                end else if (counter_event[c]) begin
                    counter_q[c] <= counter_q[c] + 32'd1;
                end
            end
        end
    end

    // Error log, first error wins in the order unmapped, die, posted die, last
    logic [3:0]  err_status_q;
    logic [17:0] err_info_q;
    logic [39:0] err_page_q;
    logic        err_any;
    logic        err_log;
    logic [3:0]  err_status_kept;
    logic        err_several;

    // A clear in the same cycle as a new error acts first
    assign err_status_kept = err_status_q & ~({4{err_clear}} & wdata_q[3:0]);
    assign err_any = err_unmap_valid | err_die_valid | err_pw_valid | err_last_valid;
    assign err_log = err_any & (err_status_kept[2:0] == 3'd0);

    // Errors of one cycle count as if one after the other
    assign err_several = (err_unmap_valid & (err_die_valid | err_pw_valid | err_last_valid))
                       | (err_die_valid & (err_pw_valid | err_last_valid))
                       | (err_pw_valid & err_last_valid);

    always_ff @(posedge clk) begin
        if (rst_main) begin
            err_status_q <= '0;
            err_info_q <= '0;
            err_page_q <= '0;
        end else begin
            err_status_q <= err_status_kept
                          | {err_any & (~err_log | err_several), err_last_valid, err_die_valid | err_pw_valid, err_unmap_valid};
            if (err_log) begin
                if (err_unmap_valid) begin
                    err_info_q <= err_unmap_info[17:0];
                    err_page_q <= err_unmap_info[57:18];
                end else if (err_die_valid) begin
                    err_info_q <= err_die_info;
                    err_page_q <= '0;
                end else if (err_pw_valid) begin
                    err_info_q <= {2'b11, 13'd0, err_pw_die};
                    err_page_q <= '0;
                end else begin
                    err_info_q <= err_last_info;
                    err_page_q <= '0;
                end
            end
        end
    end

    // Read data, an AND-OR over every register
    logic [31:0] read_data;
    logic [NUM_REGIONS-1:0][31:0] region_read;

    for (genvar r = 0; r < NUM_REGIONS; r++) begin : g_region_read
        assign region_read[r] = (base_q[r][31:0] & {32{addr_q == 10'(8*r + 64)}})
                              | ({24'd0, base_q[r][39:32]} & {32{addr_q == 10'(8*r + 65)}})
                              | (limit_q[r][31:0] & {32{addr_q == 10'(8*r + 66)}})
                              | ({24'd0, limit_q[r][39:32]} & {32{addr_q == 10'(8*r + 67)}})
                              | ({8'd0, mask_q[r], 3'd0, granule_q[r], 6'd0, interleave_q[r], enable_q[r]} & {32{addr_q == 10'(8*r + 68)}});
    end

    always_comb begin
        read_data = '0;
        case (addr_q)
            WORD_ID: read_data = {8'd1, 8'(NUM_REGIONS), 16'h5a48};
            WORD_STATUS: read_data = {29'd0, stat_rob_empty, stat_po_empty, link_ready};
            WORD_ERR_STATUS: read_data = {28'd0, err_status_q};
            WORD_ERR_INFO: read_data = {14'd0, err_info_q};
            WORD_ERR_PAGE_LO: read_data = err_page_q[31:0];
            WORD_ERR_PAGE_HI: read_data = {24'd0, err_page_q[39:32]};
            WORD_PO_OLDEST: read_data = {po_oldest[25], 4'd0, po_oldest[2:0], 2'd0, po_oldest[24:19], po_oldest[6:3], po_oldest[18:7]};
            default: read_data = '0;
        endcase
        for (int c = 0; c < COUNTERS; c++) begin
            read_data = read_data | (counter_q[c] & {32{addr_q == WORD_CNT_REQ + 10'(c)}});
        end
        for (int r = 0; r < NUM_REGIONS; r++) begin
            read_data = read_data | region_read[r];
        end
    end

    // Read data is held for the port until the next access
    always_ff @(posedge clk) begin
        if (exec_q) begin
            xfer_rdata_q <= read_data;
        end
    end

endmodule
