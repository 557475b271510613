// Adapter link: east-edge output and input registers and link status
module zha_adp_link (
    input  logic         clk,
    input  logic         rst,

    // From the egress
    input  logic         iss_req_valid,
    input  logic [2:0]   iss_req_die,
    input  logic [63:0]  iss_req_hdr,
    input  logic         iss_wdat_valid,
    input  logic         iss_wdat_last,
    input  logic [255:0] iss_wdat_data,

    // East edge
    output logic         adp_ready,
    output logic         adp_req_valid,
    output logic [2:0]   adp_req_die,
    output logic [63:0]  adp_req_hdr,
    output logic         adp_wdat_valid,
    output logic         adp_wdat_last,
    output logic [255:0] adp_wdat_data,
    input  logic         adp_rsp_valid,
    input  logic [15:0]  adp_rsp_hdr,
    input  logic [255:0] adp_rsp_data,
    input  logic         adp_cpl_valid,
    input  logic [15:0]  adp_cpl_hdr,

    // To the reorder buffer and order queue
    output logic         link_ready,
    output logic         rsp_valid,
    output logic [15:0]  rsp_hdr,
    output logic [255:0] rsp_data,
    output logic         cpl_valid,
    output logic [15:0]  cpl_hdr
);

    logic ready_q;

    // Link status
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    assign adp_ready = ready_q;
    assign link_ready = ready_q;

    // Request and write data out
    always_ff @(posedge clk) begin
        if (rst) begin
            adp_req_valid <= 1'b0;
            adp_req_die <= '0;
            adp_wdat_valid <= 1'b0;
            adp_wdat_last <= 1'b0;
        end else begin
            adp_req_valid <= iss_req_valid;
            adp_req_die <= iss_req_die;
            adp_wdat_valid <= iss_wdat_valid;
            adp_wdat_last <= iss_wdat_last;
        end
    end

    always_ff @(posedge clk) begin
        adp_req_hdr <= iss_req_hdr;
        adp_wdat_data <= iss_wdat_data;
    end

    // Read data and completions in, dropped until the link is ready
    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            cpl_valid <= 1'b0;
        end else begin
            rsp_valid <= adp_rsp_valid & ready_q;
            cpl_valid <= adp_cpl_valid & ready_q;
        end
    end

    always_ff @(posedge clk) begin
        rsp_hdr <= adp_rsp_hdr;
        rsp_data <= adp_rsp_data;
        cpl_hdr <= adp_cpl_hdr;
    end

endmodule
