// Zander-HA address home agent: top level
module zander_ha #(
    parameter int NUM_REGIONS = 12
) (
    // South edge: clock, reset and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out,

    // North edge: register port
    input  logic         csr_clk,
    input  logic         csr_rst_n,
    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [11:0]  csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,
    output logic         csr_err,

    // West edge: fabric request header
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [127:0] fab_req_hdr,

    // West edge: fabric write data
    input  logic         fab_wdat_valid,
    output logic         fab_wdat_ready,
    input  logic [255:0] fab_wdat_data,
    input  logic         fab_wdat_last,

    // West edge: fabric response
    output logic         fab_rsp_valid,
    input  logic         fab_rsp_ready,
    output logic [31:0]  fab_rsp_hdr,
    output logic [255:0] fab_rsp_data,

    // East edge: link status
    output logic         adp_ready,

    // East edge: adapter request header and write data
    output logic         adp_req_valid,
    output logic [2:0]   adp_req_die,
    output logic [63:0]  adp_req_hdr,
    output logic         adp_wdat_valid,
    output logic         adp_wdat_last,
    output logic [255:0] adp_wdat_data,

    // East edge: credit returns
    input  logic [7:0]   adp_crd_req,
    input  logic [7:0]   adp_crd_pw,
    input  logic [7:0]   adp_crd_rsp,

    // East edge: read data and completions
    input  logic         adp_rsp_valid,
    input  logic [15:0]  adp_rsp_hdr,
    input  logic [255:0] adp_rsp_data,
    input  logic         adp_cpl_valid,
    input  logic [15:0]  adp_cpl_hdr
);

    // Resets
    logic rst_main;
    logic rst_csr;
    logic rst_main_csr;
    logic rst_csr_main;

    zha_reset_sync u_rst_main (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out   (rst_main)
    );

    zha_reset_sync u_rst_csr (
        .clk       (csr_clk),
        .rst_in_n  (csr_rst_n),
        .scan_mode (scan_mode),
        .rst_out   (rst_csr)
    );

    zha_reset_sync u_rst_main_csr (
        .clk       (csr_clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out   (rst_main_csr)
    );

    zha_reset_sync u_rst_csr_main (
        .clk       (clk),
        .rst_in_n  (csr_rst_n),
        .scan_mode (scan_mode),
        .rst_out   (rst_csr_main)
    );

    // Fabric link to address map
    logic         req_valid;
    logic         req_ready;
    logic [127:0] req_hdr;
    logic         wdat_valid;
    logic         wdat_ready;
    logic [255:0] wdat_data;
    logic         wdat_last;
    logic         drn_valid;
    logic [31:0]  drn_hdr;
    logic [255:0] drn_data;
    logic         rsp_taken;

    // Address map to splitter
    logic         look_valid;
    logic         look_ready;
    logic [127:0] look_hdr;
    logic [5:0]   look_die;
    logic [1:0]   look_mapped;

    // Region set-up
    logic [NUM_REGIONS*40-1:0] cfg_base;
    logic [NUM_REGIONS*40-1:0] cfg_limit;
    logic [NUM_REGIONS-1:0]    cfg_enable;
    logic [NUM_REGIONS*5-1:0]  cfg_granule;
    logic [NUM_REGIONS*24-1:0] cfg_table;

    // Splitter to reorder buffer
    logic         alloc_valid;
    logic         alloc_ready;
    logic [3:0]   alloc_stream;
    logic [8:0]   alloc_slot;
    logic [33:0]  alloc_entry;
    logic         free_valid;
    logic [8:0]   free_slot;
    logic         wt_free_valid;
    logic [4:0]   wt_free_index;
    logic         wt_alloc_valid;
    logic [4:0]   wt_alloc_index;
    logic [8:0]   wt_alloc_slot;
    logic [6:0]   wt_alloc_lines;
    logic         wt_alloc_unmapped;

    // Splitter to egress
    logic         rd_push_valid;
    logic [2:0]   rd_push_die;
    logic [63:0]  rd_push_hdr;
    logic         wr_push_valid;
    logic [2:0]   wr_push_die;
    logic [63:0]  wr_push_hdr;
    logic [511:0] wr_push_data;
    logic [7:0]   eq_ready;
    logic         rd_head_valid;
    logic [2:0]   rd_head_die;
    logic         wr_head_valid;
    logic [2:0]   wr_head_die;

    // Splitter to order queue
    logic         po_push_valid;
    logic [24:0]  po_push_entry;
    logic         po_ready;
    logic [9:0]   po_head;

    // Egress to adapter link
    logic         iss_req_valid;
    logic [2:0]   iss_req_die;
    logic [63:0]  iss_req_hdr;
    logic         iss_wdat_valid;
    logic         iss_wdat_last;
    logic [255:0] iss_wdat_data;

    // Adapter link inputs, cycle 1
    logic         link_ready;
    logic         rsp_valid;
    logic [15:0]  rsp_hdr;
    logic [255:0] rsp_data;
    logic         cpl_valid;
    logic [15:0]  cpl_hdr;

    // Status, counters and error log
    logic         stat_po_empty;
    logic         stat_rob_empty;
    logic [25:0]  po_oldest;
    logic         ev_rd_line;
    logic         ev_wr_line;
    logic         err_unmap_valid;
    logic [57:0]  err_unmap_info;
    logic         err_last_valid;
    logic [17:0]  err_last_info;
    logic         err_die_valid;
    logic [17:0]  err_die_info;
    logic         err_pw_valid;
    logic [2:0]   err_pw_die;

    zha_fab_link u_fab_link (
        .clk            (clk),
        .rst            (rst_main),
        .fab_req_valid  (fab_req_valid),
        .fab_req_ready  (fab_req_ready),
        .fab_req_hdr    (fab_req_hdr),
        .fab_wdat_valid (fab_wdat_valid),
        .fab_wdat_ready (fab_wdat_ready),
        .fab_wdat_data  (fab_wdat_data),
        .fab_wdat_last  (fab_wdat_last),
        .fab_rsp_valid  (fab_rsp_valid),
        .fab_rsp_ready  (fab_rsp_ready),
        .fab_rsp_hdr    (fab_rsp_hdr),
        .fab_rsp_data   (fab_rsp_data),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_hdr        (req_hdr),
        .wdat_valid     (wdat_valid),
        .wdat_ready     (wdat_ready),
        .wdat_data      (wdat_data),
        .wdat_last      (wdat_last),
        .drn_valid      (drn_valid),
        .drn_hdr        (drn_hdr),
        .drn_data       (drn_data),
        .rsp_taken      (rsp_taken)
    );

    zha_addr_map #(
        .NUM_REGIONS (NUM_REGIONS)
    ) u_addr_map (
        .clk         (clk),
        .rst         (rst_main),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_hdr     (req_hdr),
        .cfg_base    (cfg_base),
        .cfg_limit   (cfg_limit),
        .cfg_enable  (cfg_enable),
        .cfg_granule (cfg_granule),
        .cfg_table   (cfg_table),
        .look_valid  (look_valid),
        .look_ready  (look_ready),
        .look_hdr    (look_hdr),
        .look_die    (look_die),
        .look_mapped (look_mapped)
    );

    zha_splitter u_splitter (
        .clk               (clk),
        .rst               (rst_main),
        .look_valid        (look_valid),
        .look_ready        (look_ready),
        .look_hdr          (look_hdr),
        .look_die          (look_die),
        .look_mapped       (look_mapped),
        .wdat_valid        (wdat_valid),
        .wdat_ready        (wdat_ready),
        .wdat_data         (wdat_data),
        .wdat_last         (wdat_last),
        .alloc_valid       (alloc_valid),
        .alloc_ready       (alloc_ready),
        .alloc_stream      (alloc_stream),
        .alloc_slot        (alloc_slot),
        .alloc_entry       (alloc_entry),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .wt_free_valid     (wt_free_valid),
        .wt_free_index     (wt_free_index),
        .wt_alloc_valid    (wt_alloc_valid),
        .wt_alloc_index    (wt_alloc_index),
        .wt_alloc_slot     (wt_alloc_slot),
        .wt_alloc_lines    (wt_alloc_lines),
        .wt_alloc_unmapped (wt_alloc_unmapped),
        .rd_push_valid     (rd_push_valid),
        .rd_push_die       (rd_push_die),
        .rd_push_hdr       (rd_push_hdr),
        .wr_push_valid     (wr_push_valid),
        .wr_push_die       (wr_push_die),
        .wr_push_hdr       (wr_push_hdr),
        .wr_push_data      (wr_push_data),
        .eq_ready          (eq_ready),
        .rd_head_valid     (rd_head_valid),
        .rd_head_die       (rd_head_die),
        .wr_head_valid     (wr_head_valid),
        .wr_head_die       (wr_head_die),
        .po_push_valid     (po_push_valid),
        .po_push_entry     (po_push_entry),
        .po_ready          (po_ready),
        .po_head           (po_head),
        .err_unmap_valid   (err_unmap_valid),
        .err_unmap_info    (err_unmap_info),
        .err_last_valid    (err_last_valid),
        .err_last_info     (err_last_info)
    );

    zha_egress u_egress (
        .clk            (clk),
        .rst            (rst_main),
        .scan_en        (scan_en),
        .link_ready     (link_ready),
        .rd_push_valid  (rd_push_valid),
        .rd_push_die    (rd_push_die),
        .rd_push_hdr    (rd_push_hdr),
        .wr_push_valid  (wr_push_valid),
        .wr_push_die    (wr_push_die),
        .wr_push_hdr    (wr_push_hdr),
        .wr_push_data   (wr_push_data),
        .eq_ready       (eq_ready),
        .rd_head_valid  (rd_head_valid),
        .rd_head_die    (rd_head_die),
        .wr_head_valid  (wr_head_valid),
        .wr_head_die    (wr_head_die),
        .crd_req        (adp_crd_req),
        .crd_pw         (adp_crd_pw),
        .crd_rsp        (adp_crd_rsp),
        .iss_req_valid  (iss_req_valid),
        .iss_req_die    (iss_req_die),
        .iss_req_hdr    (iss_req_hdr),
        .iss_wdat_valid (iss_wdat_valid),
        .iss_wdat_last  (iss_wdat_last),
        .iss_wdat_data  (iss_wdat_data),
        .ev_rd_line     (ev_rd_line),
        .ev_wr_line     (ev_wr_line)
    );

    zha_adp_link u_adp_link (
        .clk            (clk),
        .rst            (rst_main),
        .iss_req_valid  (iss_req_valid),
        .iss_req_die    (iss_req_die),
        .iss_req_hdr    (iss_req_hdr),
        .iss_wdat_valid (iss_wdat_valid),
        .iss_wdat_last  (iss_wdat_last),
        .iss_wdat_data  (iss_wdat_data),
        .adp_ready      (adp_ready),
        .adp_req_valid  (adp_req_valid),
        .adp_req_die    (adp_req_die),
        .adp_req_hdr    (adp_req_hdr),
        .adp_wdat_valid (adp_wdat_valid),
        .adp_wdat_last  (adp_wdat_last),
        .adp_wdat_data  (adp_wdat_data),
        .adp_rsp_valid  (adp_rsp_valid),
        .adp_rsp_hdr    (adp_rsp_hdr),
        .adp_rsp_data   (adp_rsp_data),
        .adp_cpl_valid  (adp_cpl_valid),
        .adp_cpl_hdr    (adp_cpl_hdr),
        .link_ready     (link_ready),
        .rsp_valid      (rsp_valid),
        .rsp_hdr        (rsp_hdr),
        .rsp_data       (rsp_data),
        .cpl_valid      (cpl_valid),
        .cpl_hdr        (cpl_hdr)
    );

    zha_rob u_rob (
        .clk               (clk),
        .rst               (rst_main),
        .scan_en           (scan_en),
        .alloc_valid       (alloc_valid),
        .alloc_ready       (alloc_ready),
        .alloc_stream      (alloc_stream),
        .alloc_slot        (alloc_slot),
        .alloc_entry       (alloc_entry),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .wt_free_valid     (wt_free_valid),
        .wt_free_index     (wt_free_index),
        .wt_alloc_valid    (wt_alloc_valid),
        .wt_alloc_index    (wt_alloc_index),
        .wt_alloc_slot     (wt_alloc_slot),
        .wt_alloc_lines    (wt_alloc_lines),
        .wt_alloc_unmapped (wt_alloc_unmapped),
        .rsp_valid         (rsp_valid),
        .rsp_hdr           (rsp_hdr),
        .rsp_data          (rsp_data),
        .cpl_valid         (cpl_valid),
        .cpl_hdr           (cpl_hdr),
        .drn_valid         (drn_valid),
        .drn_hdr           (drn_hdr),
        .drn_data          (drn_data),
        .rsp_taken         (rsp_taken),
        .rob_empty         (stat_rob_empty),
        .err_die_valid     (err_die_valid),
        .err_die_info      (err_die_info)
    );

    zha_pw_order u_pw_order (
        .clk           (clk),
        .rst           (rst_main),
        .scan_en       (scan_en),
        .po_push_valid (po_push_valid),
        .po_push_entry (po_push_entry),
        .po_ready      (po_ready),
        .po_head       (po_head),
        .cpl_valid     (cpl_valid),
        .cpl_hdr       (cpl_hdr),
        .po_empty      (stat_po_empty),
        .po_oldest     (po_oldest),
        .err_pw_valid  (err_pw_valid),
        .err_pw_die    (err_pw_die)
    );

    zha_ctrl #(
        .NUM_REGIONS (NUM_REGIONS)
    ) u_ctrl (
        .clk             (clk),
        .rst_main        (rst_main),
        .rst_csr_main    (rst_csr_main),
        .csr_clk         (csr_clk),
        .rst_csr         (rst_csr),
        .rst_main_csr    (rst_main_csr),
        .csr_req         (csr_req),
        .csr_write       (csr_write),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_ack         (csr_ack),
        .csr_rdata       (csr_rdata),
        .csr_err         (csr_err),
        .cfg_base        (cfg_base),
        .cfg_limit       (cfg_limit),
        .cfg_enable      (cfg_enable),
        .cfg_granule     (cfg_granule),
        .cfg_table       (cfg_table),
        .link_ready      (link_ready),
        .stat_po_empty   (stat_po_empty),
        .stat_rob_empty  (stat_rob_empty),
        .po_oldest       (po_oldest),
        .ev_req          (req_valid & req_ready),
        .ev_rd_line      (ev_rd_line),
        .ev_wr_line      (ev_wr_line),
        .ev_rsp          (rsp_taken),
        .err_unmap_valid (err_unmap_valid),
        .err_unmap_info  (err_unmap_info),
        .err_last_valid  (err_last_valid),
        .err_last_info   (err_last_info),
        .err_die_valid   (err_die_valid),
        .err_die_info    (err_die_info),
        .err_pw_valid    (err_pw_valid),
        .err_pw_die      (err_pw_die)
    );

    // Chains are stitched by the flow
    assign scan_out = '0;

endmodule
