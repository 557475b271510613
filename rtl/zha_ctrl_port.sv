// Register port on csr_clk and its side of the crossing into clk.
// An access in the map raises the request level toward the main domain and
// holds address and data until the synchronised acknowledge returns with the
// read data. Addresses outside the map, and every access while the main
// domain is in reset, are acknowledged here at once with csr_err.
module zha_ctrl_port #(
    parameter int NUM_REGIONS = 16
) (
    input  logic        csr_clk,
    input  logic        rst_csr,
    input  logic        rst_main_csr,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [11:0] csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic        csr_err,

    // Crossing into clk
    output logic        xfer_req,
    output logic        xfer_write,
    output logic [9:0]  xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DONE,
        CLOSE
    } state_t;

    state_t      state_q;
    state_t      state_next;
    logic        req_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;
    logic        xfer_req_q;
    logic        ack_sync;
    logic        in_map;

    // Request in, address and data held for the whole access
    always_ff @(posedge csr_clk) begin
        if (rst_csr) begin
            req_q <= 1'b0;
        end else begin
            req_q <= csr_req;
        end
    end

    always_ff @(posedge csr_clk) begin
        if (state_q == IDLE) begin
            write_q <= csr_write;
            addr_q <= csr_addr[11:2];
            wdata_q <= csr_wdata;
        end
    end

    // Address map check
    always_comb begin
        if (addr_q[9:6] != 4'd0) begin
            in_map = (addr_q[2:0] <= 3'd4) && (int'(addr_q[9:3]) < NUM_REGIONS + 8);
        end else begin
            in_map = (addr_q <= 10'h00d) && (addr_q[3:1] != 3'b011);
        end
    end

    // Access sequence
    always_comb begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (req_q & (rst_main_csr | ~in_map)) begin
                    state_next = DONE;
                end else if (req_q) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (rst_main_csr | ack_sync) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (~req_q & ack_sync) begin
                    state_next = CLOSE;
                end else if (~req_q) begin
                    state_next = IDLE;
                end
            end
            CLOSE: begin
                if (~ack_sync) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge csr_clk) begin
        if (rst_csr) begin
            state_q <= IDLE;
            csr_ack <= 1'b0;
            csr_err <= 1'b0;
            csr_rdata <= '0;
        end else begin
            state_q <= state_next;
            csr_ack <= state_next == DONE;
            if ((state_q != DONE) & (state_next == DONE)) begin
                csr_err <= ~(ack_sync & ~rst_main_csr);
                csr_rdata <= (ack_sync & ~rst_main_csr) ? xfer_rdata : '0;
            end
        end
    end

    // Crossing flops, cleared by either reset
    always_ff @(posedge csr_clk) begin
        if (rst_csr | rst_main_csr) begin
            xfer_req_q <= 1'b0;
        end else begin
            xfer_req_q <= state_next == WAIT;
        end
    end

    zha_sync u_ack_sync (
        .clk (csr_clk),
        .rst (rst_csr | rst_main_csr),
        .d   (xfer_ack),
        .q   (ack_sync)
    );

    assign xfer_req = xfer_req_q;
    assign xfer_write = write_q;
    assign xfer_addr = addr_q;
    assign xfer_wdata = wdata_q;

endmodule
