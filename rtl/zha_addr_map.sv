// Address map: first-match region lookup and interleave fold, one lookup per 4 KB page
//
// The page compare against every region's base and limit selects the first
// matching region, whose granule and home table are registered with the hit
// (cycle 2), so that every lookup takes its match, granule and table from one
// setting however long it waits; the granule fold and home-table index end in
// the look register (cycle 3). A request that crosses a page boundary is looked up twice
// in consecutive cycles, lower page first. The lower page's result is handed
// over with the header, and the upper page's die and mapped flag follow on
// look_die[5:3] and look_mapped[1] in the cycle after the handshake, which is
// soon enough for the request's second line.
module zha_addr_map #(
    parameter int NUM_REGIONS = 16
) (
    input  logic                      clk,
    input  logic                      rst,

    // Request from the fabric link
    input  logic                      req_valid,
    output logic                      req_ready,
    // Bits 127:77 and 24:19 of the header are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0]              req_hdr,
    // verilator lint_on UNUSEDSIGNAL

    // Region set-up
    input  logic [NUM_REGIONS*40-1:0] cfg_base,
    input  logic [NUM_REGIONS*40-1:0] cfg_limit,
    input  logic [NUM_REGIONS-1:0]    cfg_enable,
    input  logic [NUM_REGIONS*5-1:0]  cfg_granule,
    input  logic [NUM_REGIONS*24-1:0] cfg_table,

    // To the splitter
    output logic                      look_valid,
    input  logic                      look_ready,
    output logic [127:0]              look_hdr,
    output logic [5:0]                look_die,
    output logic [1:0]                look_mapped
);

    // Largest granule code, 1 GB
    localparam logic [4:0] GRANULE_MAX = 5'd18;

    logic [39:0]            req_page;
    logic                   req_cross;
    logic                   second_q;
    logic [39:0]            upper_page_q;
    logic [39:0]            compare_page;
    logic [NUM_REGIONS-1:0] match;
    logic [NUM_REGIONS-1:0] first;
    logic                   s1_go;

    logic                   s2_valid_q;
    logic                   s2_upper_q;
    logic                   s2_hit_q;
    logic [4:0]             s2_granule_q;
    logic [23:0]            s2_table_q;
    logic [39:0]            s2_page_q;
    logic [5:0]             s2_low_q;
    logic [5:0]             s2_lines_q;
    logic [18:0]            s2_info_q;
    logic                   s2_leave;
    logic                   s2_free;
    logic [39:0]            fold_page;
    logic [20:0]            fold_bits;
    logic [4:0]             granule_sel;
    logic [4:0]             granule;
    logic [23:0]            table_sel;
    logic [2:0]             fold;
    logic [2:0]             home;

    logic                   look_valid_q;
    logic [39:0]            look_page_q;
    logic [5:0]             look_low_q;
    logic [5:0]             look_lines_q;
    logic [18:0]            look_info_q;
    logic [2:0]             look_die_q;
    logic                   look_mapped_q;
    logic [2:0]             upper_die_q;
    logic                   upper_mapped_q;
    logic                   look_take;

    // Page compare
    assign req_page = req_hdr[70:31];
    assign req_cross = ({1'b0, req_hdr[30:25]} + {1'b0, req_hdr[76:71]}) > 7'd63;
    assign compare_page = second_q ? upper_page_q : req_page;

    always_comb begin
        for (int r = 0; r < NUM_REGIONS; r++) begin
            match[r] = cfg_enable[r]
                     & (compare_page >= cfg_base[r*40 +: 40])
                     & (compare_page <= cfg_limit[r*40 +: 40]);
        end
    end

    always_comb begin
        logic earlier;
        earlier = 1'b0;
        for (int r = 0; r < NUM_REGIONS; r++) begin
            first[r] = match[r] & ~earlier;
            earlier = earlier | match[r];
        end
    end

    // A crossing request stays in the link register for its upper page
    assign look_take = look_valid_q & look_ready;
    assign s2_leave = s2_valid_q & (s2_upper_q ? look_take : (~look_valid_q | look_take));
    assign s2_free = ~s2_valid_q | s2_leave;
    assign s1_go = req_valid & s2_free;
    assign req_ready = s2_free & (second_q | ~req_cross);

    always_ff @(posedge clk) begin
        if (rst) begin
            second_q <= 1'b0;
            s2_valid_q <= 1'b0;
            s2_upper_q <= 1'b0;
        end else begin
            if (s1_go) begin
                second_q <= ~second_q & req_cross;
                s2_upper_q <= second_q;
            end
            if (s1_go) begin
                s2_valid_q <= 1'b1;
            end else if (s2_leave) begin
                s2_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s1_go) begin
            s2_hit_q <= |first;
            s2_granule_q <= granule_sel;
            s2_table_q <= table_sel;
        end
        if (s1_go & ~second_q) begin
            s2_page_q <= req_page;
            s2_low_q <= req_hdr[30:25];
            s2_lines_q <= req_hdr[76:71];
            s2_info_q <= req_hdr[18:0];
        end
        if (s1_go & ~second_q & req_cross) begin
            upper_page_q <= req_page + 40'd1;
        end
    end

    // Region fields of the match, from the same setting as the compare
    always_comb begin
        granule_sel = '0;
        table_sel = '0;
        for (int r = 0; r < NUM_REGIONS; r++) begin
            granule_sel = granule_sel | (cfg_granule[r*5 +: 5] & {5{first[r]}});
            table_sel = table_sel | (cfg_table[r*24 +: 24] & {24{first[r]}});
        end
    end

    assign granule = (s2_granule_q > GRANULE_MAX) ? GRANULE_MAX : s2_granule_q;

    // Interleave fold
    // Bit j of the fold of (page >> g) is the XOR of page bits g+j, g+j+3, ...
    // so the stride-3 suffix parities are formed before the granule is known.
    assign fold_page = s2_upper_q ? upper_page_q : s2_page_q;

    always_comb begin
        for (int i = 0; i < 21; i++) begin
            fold_bits[i] = 1'b0;
            for (int k = 0; k < 40; k++) begin
                if (k >= i && (k - i) % 3 == 0) begin
                    fold_bits[i] = fold_bits[i] ^ fold_page[k];
                end
            end
        end
    end

    assign fold[0] = fold_bits[granule];
    assign fold[1] = fold_bits[granule + 5'd1];
    assign fold[2] = fold_bits[granule + 5'd2];
    assign home = s2_table_q[3*fold +: 3];

    // Look register and upper-page result
    always_ff @(posedge clk) begin
        if (rst) begin
            look_valid_q <= 1'b0;
        end else if (s2_leave & ~s2_upper_q) begin
            look_valid_q <= 1'b1;
        end else if (look_take) begin
            look_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_leave & ~s2_upper_q) begin
            look_page_q <= s2_page_q;
            look_low_q <= s2_low_q;
            look_lines_q <= s2_lines_q;
            look_info_q <= s2_info_q;
            look_die_q <= home;
            look_mapped_q <= s2_hit_q;
        end
        if (s2_leave & s2_upper_q) begin
            upper_die_q <= home;
            upper_mapped_q <= s2_hit_q;
        end
    end

    assign look_valid = look_valid_q;
    assign look_hdr = {51'b0, look_lines_q, look_page_q, look_low_q, 6'b0, look_info_q};
    assign look_die = {upper_die_q, look_die_q};
    assign look_mapped = {upper_mapped_q, look_mapped_q};

endmodule
