// Posted-write order queue: 512 entries in split order over two SRAMs.
// Entries alternate between the even and odd macro, and a fetch pointer
// reads ahead of the head into a four-entry buffer so that the oldest entry
// can retire in every cycle in which its die has an unmatched posted
// completion. The fetch read has the macro, and a push that meets it waits
// one cycle in that macro's holding register.
module zha_pw_order (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        po_push_valid,
    input  logic [24:0] po_push_entry,
    output logic        po_ready,
    output logic [9:0]  po_head,

    input  logic        cpl_valid,
    input  logic [15:0] cpl_hdr,

    output logic        po_empty,
    output logic [25:0] po_oldest,
    output logic        err_pw_valid,
    output logic [2:0]  err_pw_die
);

    localparam int DIES = 8;
    localparam int BUFFER = 4;

    logic [9:0] head_q;
    logic [9:0] tail_q;
    logic [9:0] fetch_q;
    logic [2:0] window_q;
    logic [2:0] fetch_stage_q;
    logic [2:0] fetch_odd_q;
    logic [BUFFER-1:0] buffer_valid_q;
    logic [BUFFER-1:0][24:0] buffer_q;
    logic [DIES-1:0][9:0] unmatched_q;
    logic [1:0] hold_valid_q;
    logic [1:0][7:0] hold_addr_q;
    logic [1:0][24:0] hold_entry_q;

    // Posted completions
    logic       cpl_posted;
    logic [2:0] cpl_die;

    assign cpl_posted = cpl_valid & (cpl_hdr[4:3] == 2'b11);
    assign cpl_die = cpl_hdr[2:0];
    assign err_pw_valid = cpl_posted & (cpl_hdr[15:14] != 2'b00);
    assign err_pw_die = cpl_die;

    // Retire
    logic [2:0] head_die;
    logic       retire;

    assign head_die = buffer_q[0][2:0];
    assign retire = buffer_valid_q[0] & (unmatched_q[head_die] != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int d = 0; d < DIES; d++) begin
                unmatched_q[d] <= '0;
            end
        end else begin
            for (int d = 0; d < DIES; d++) begin
                if (cpl_posted & (cpl_die == 3'(d)) & ~(retire & (head_die == 3'(d)))) begin
                    unmatched_q[d] <= unmatched_q[d] + 10'd1;
                end else if (~(cpl_posted & (cpl_die == 3'(d))) & retire & (head_die == 3'(d))) begin
                    unmatched_q[d] <= unmatched_q[d] - 10'd1;
                end
            end
        end
    end

    // Fetch ahead, at most four entries read but not retired
    logic fetch;

    assign fetch = (fetch_q != tail_q) & ((window_q != 3'(BUFFER)) | retire);

    // Macro requests
    logic [1:0]  read_macro;
    logic [1:0]  push_macro;
    logic [1:0]  req_en;
    logic [1:0]  req_write;
    logic [7:0]  req_addr [2];
    logic [31:0] req_wdata [2];
    logic [31:0] rd_data [2];

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            read_macro[m] = fetch & (fetch_q[0] == 1'(m));
            push_macro[m] = po_push_valid & (tail_q[0] == 1'(m));
            req_en[m] = read_macro[m] | push_macro[m] | hold_valid_q[m];
            req_write[m] = ~read_macro[m];
            if (read_macro[m]) begin
                req_addr[m] = fetch_q[8:1];
            end else if (hold_valid_q[m]) begin
                req_addr[m] = hold_addr_q[m];
            end else begin
                req_addr[m] = tail_q[8:1];
            end
            if (hold_valid_q[m]) begin
                req_wdata[m] = {7'd0, hold_entry_q[m]};
            end else begin
                req_wdata[m] = {7'd0, po_push_entry};
            end
        end
    end

    for (genvar m = 0; m < 2; m++) begin : g_queue
        zha_sram_256x32 u_sram (
            .clk       (clk),
            .rst       (rst),
            .scan_en   (scan_en),
            .req_en    (req_en[m]),
            .req_write (req_write[m]),
            .req_addr  (req_addr[m]),
            .req_wdata (req_wdata[m]),
            .rd_data   (rd_data[m])
        );
    end

    // Holding registers. Fetches and pushes both alternate between the
    // macros, so a held push always drains in the next cycle and is never
    // fetched before it has reached its macro.
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid_q <= '0;
        end else begin
            hold_valid_q <= read_macro & (push_macro | hold_valid_q);
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 2; m++) begin
            if (read_macro[m] & push_macro[m]) begin
                hold_addr_q[m] <= tail_q[8:1];
                hold_entry_q[m] <= po_push_entry;
            end
        end
    end

    // Pointers and fetch pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            head_q <= '0;
            tail_q <= '0;
            fetch_q <= '0;
            window_q <= '0;
            fetch_stage_q <= '0;
            fetch_odd_q <= '0;
        end else begin
            head_q <= head_q + 10'(retire);
            tail_q <= tail_q + 10'(po_push_valid);
            fetch_q <= fetch_q + 10'(fetch);
            window_q <= window_q + 3'(fetch) - 3'(retire);
            fetch_stage_q <= {fetch_stage_q[1:0], fetch};
            fetch_odd_q <= {fetch_odd_q[1:0], fetch_q[0]};
        end
    end

    // Read-ahead buffer, oldest entry at position 0
    logic              arrive;
    logic [24:0]       arrive_entry;
    logic [BUFFER-1:0] shift_valid;
    logic [24:0]       shift_entry [BUFFER];
    logic [BUFFER-1:0] arrive_here;

    assign arrive = fetch_stage_q[2];
    assign arrive_entry = fetch_odd_q[2] ? rd_data[1][24:0] : rd_data[0][24:0];

    always_comb begin
        for (int i = 0; i < BUFFER; i++) begin
            if (retire && i < BUFFER - 1) begin
                shift_valid[i] = buffer_valid_q[i+1];
                shift_entry[i] = buffer_q[i+1];
            end else if (retire) begin
                shift_valid[i] = 1'b0;
                shift_entry[i] = buffer_q[i];
            end else begin
                shift_valid[i] = buffer_valid_q[i];
                shift_entry[i] = buffer_q[i];
            end
        end
        for (int i = 0; i < BUFFER; i++) begin
            if (i == 0) begin
                arrive_here[i] = arrive & ~shift_valid[i];
            end else begin
                arrive_here[i] = arrive & ~shift_valid[i] & shift_valid[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_valid_q <= '0;
        end else begin
            buffer_valid_q <= shift_valid | arrive_here;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < BUFFER; i++) begin
            if (arrive_here[i]) begin
                buffer_q[i] <= arrive_entry;
            end else begin
                buffer_q[i] <= shift_entry[i];
            end
        end
    end

    // Status
    assign po_ready = ~((tail_q[9] != head_q[9]) & (tail_q[8:0] == head_q[8:0]));
    assign po_head = head_q;
    assign po_empty = head_q == tail_q;
    assign po_oldest = {buffer_valid_q[0], buffer_q[0] & {25{buffer_valid_q[0]}}};

    // Invariants
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(po_push_valid & ~po_ready))
                else $error("push into a full order queue");
            assert ((hold_valid_q & (read_macro | push_macro)) == '0)
                else $error("holding register not drained");
            assert (!(arrive & (&shift_valid)))
                else $error("read-ahead buffer overrun");
            assert (!(cpl_posted & (unmatched_q[cpl_die] == 10'h3ff)))
                else $error("posted completion count overflow");
        end
    end

endmodule
