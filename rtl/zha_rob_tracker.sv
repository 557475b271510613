// Tracker port control: drain reads, splitter writes and holding registers
//
// The tracker lives in two macros, one for even and one for odd slots. A drain
// read has its macro, so a splitter write to a macro being read waits in that
// macro's holding register and is written in the next cycle without a read.
// Read data returns three cycles after the request, tagged with its stream and
// slot.
module zha_rob_tracker (
    input  logic        clk,
    input  logic        rst,

    // Splitter writes
    input  logic        alloc_valid,
    output logic        alloc_ready,
    input  logic [8:0]  alloc_slot,
    input  logic [33:0] alloc_entry,

    // Drain reads
    input  logic        read_valid,
    input  logic [8:0]  read_slot,
    input  logic [3:0]  read_stream,

    // Holding registers, seen by the drain for forwarding
    output logic [1:0]  hold_valid,
    output logic [17:0] hold_slot,
    output logic [59:0] hold_entry,

    // Macro requests and read data
    output logic [1:0]  req_en,
    output logic [1:0]  req_write,
    output logic [15:0] req_addr,
    output logic [67:0] req_wdata,
    input  logic [67:0] rd_data,

    // Read results
    output logic        entry_valid,
    output logic [3:0]  entry_stream,
    output logic [8:0]  entry_slot,
    output logic [29:0] entry_data
);

    // The drain needs neither the die nor the spare bit of an entry
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [29:0] compact(input logic [33:0] entry);
    /* verilator lint_on UNUSEDSIGNAL */
        compact = {entry[32:21], entry[17:0]};
    endfunction


    logic        alloc_fire;
    logic [1:0]  hold_valid_q;
    logic [1:0][7:0] hold_addr_q;
    logic [1:0][33:0] hold_entry_q;

    // Ready does not look at the slot, so the splitter sees no path from its
    // own payload. Either full holding register stalls every allocation until
    // it is written.
    assign alloc_ready = ~(|hold_valid_q);
    assign alloc_fire  = alloc_valid & alloc_ready;

    for (genvar e = 0; e < 2; e++) begin : g_port
        logic read_here;
        logic alloc_here;

        assign read_here  = read_valid & (read_slot[0] == e[0]);
        assign alloc_here = alloc_fire & (alloc_slot[0] == e[0]);

        assign req_en[e]              = read_here | hold_valid_q[e] | alloc_here;
        assign req_write[e]           = ~read_here;
        assign req_addr[e * 8 +: 8]   = read_here ? read_slot[8:1] : (hold_valid_q[e] ? hold_addr_q[e] : alloc_slot[8:1]);
        assign req_wdata[e * 34 +: 34] = hold_valid_q[e] ? hold_entry_q[e] : alloc_entry;

        always_ff @(posedge clk) begin
            if (rst) begin
                hold_valid_q[e] <= 1'b0;
            end else if (read_here && alloc_here) begin
                hold_valid_q[e] <= 1'b1;
            end else if (!read_here) begin
                hold_valid_q[e] <= 1'b0;
            end
        end

        // Every allocation to this macro is captured, since the register is
        // free whenever an allocation is taken. Only the valid bit waits for
        // the read.
        always_ff @(posedge clk) begin
            if (alloc_here) begin
                hold_addr_q[e]  <= alloc_slot[8:1];
                hold_entry_q[e] <= alloc_entry;
            end
        end

        assign hold_valid[e]         = hold_valid_q[e];
        assign hold_slot[e * 9 +: 9] = {hold_addr_q[e], e[0]};
        assign hold_entry[e * 30 +: 30] = compact(hold_entry_q[e]);
    end

    // Read pipeline, aligned with the macro read data
    logic [2:0] stage_valid_q;
    logic [2:0][3:0] stage_stream_q;
    logic [2:0][8:0] stage_slot_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid_q <= 3'b000;
        end else begin
            stage_valid_q <= {stage_valid_q[1:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_stream_q[0] <= read_stream;
        stage_slot_q[0]   <= read_slot;
        for (int i = 1; i < 3; i++) begin
            stage_stream_q[i] <= stage_stream_q[i - 1];
            stage_slot_q[i]   <= stage_slot_q[i - 1];
        end
    end

    assign entry_valid  = stage_valid_q[2];
    assign entry_stream = stage_stream_q[2];
    assign entry_slot   = stage_slot_q[2];
    assign entry_data   = compact(rd_data[stage_slot_q[2][0] * 34 +: 34]);

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(hold_valid_q[0] && hold_valid_q[1])) else $error("both tracker holding registers full");
        end
    end

endmodule
