// Splitter: read and write walkers that break requests into lines for the die queues
//
// Each walker takes its requests in order from a two-entry queue and issues up
// to one line per cycle, the write walker once the line's two data beats are
// paired. The walkers share one reorder-slot allocation per cycle, round-robin
// when both need it, and can push into two different die queues in one cycle.
// A non-posted write takes one slot and one write-table entry at its first
// line, a mapped posted line one order-queue entry, and unmapped lines are
// never sent.
module zha_splitter (
    input  logic         clk,
    input  logic         rst,

    // Looked-up requests
    input  logic         look_valid,
    output logic         look_ready,
    // Bits 127:77 and 24:19 of the header are zero
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0] look_hdr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [5:0]   look_die,
    input  logic [1:0]   look_mapped,

    // Write data
    input  logic         wdat_valid,
    output logic         wdat_ready,
    input  logic [255:0] wdat_data,
    input  logic         wdat_last,

    // Reorder slots
    output logic         alloc_valid,
    input  logic         alloc_ready,
    output logic [3:0]   alloc_stream,
    output logic [8:0]   alloc_slot,
    output logic [33:0]  alloc_entry,
    input  logic         free_valid,
    input  logic [8:0]   free_slot,

    // Write table
    input  logic         wt_free_valid,
    input  logic [4:0]   wt_free_index,
    output logic         wt_alloc_valid,
    output logic [4:0]   wt_alloc_index,
    output logic [8:0]   wt_alloc_slot,
    output logic [6:0]   wt_alloc_lines,
    output logic         wt_alloc_unmapped,

    // Die queues
    output logic         rd_push_valid,
    output logic [2:0]   rd_push_die,
    output logic [63:0]  rd_push_hdr,
    output logic         wr_push_valid,
    output logic [2:0]   wr_push_die,
    output logic [63:0]  wr_push_hdr,
    output logic [511:0] wr_push_data,
    input  logic [7:0]   eq_ready,
    output logic         rd_head_valid,
    output logic [2:0]   rd_head_die,
    output logic         wr_head_valid,
    output logic [2:0]   wr_head_die,

    // Posted-write order queue
    output logic         po_push_valid,
    output logic [24:0]  po_push_entry,
    input  logic         po_ready,
    input  logic [9:0]   po_head,

    // Errors
    output logic         err_unmap_valid,
    output logic [57:0]  err_unmap_info,
    output logic         err_last_valid,
    output logic [17:0]  err_last_info
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_POSTED = 2'd3;

    logic         look_write;
    logic         look_cross;
    logic         read_push;
    logic         write_push;
    logic         read_space;
    logic         write_space;

    logic [1:0]   read_valid;
    logic [7:0]   read_streams;
    logic         read_pop;
    logic         read_ready;
    logic [1:0]   read_opcode;
    logic [3:0]   read_stream;
    logic [11:0]  read_tag;
    logic [45:0]  read_addr;
    logic [5:0]   read_line;
    logic         read_last;
    logic [2:0]   read_die;
    logic         read_mapped;

    logic [1:0]   write_valid;
    logic [7:0]   write_streams;
    logic         write_pop;
    logic         write_ready;
    logic [1:0]   write_opcode;
    logic         write_ordered;
    logic [3:0]   write_stream;
    logic [11:0]  write_tag;
    logic [45:0]  write_addr;
    logic [5:0]   write_line;
    logic         write_first;
    logic         write_last;
    logic [2:0]   write_die;
    logic         write_mapped;
    logic [6:0]   write_mapped_lines;
    logic         write_unmapped_any;

    logic [8:0]   read_slot;
    logic [8:0]   write_slot;
    logic         slot_valid;
    logic [8:0]   slot_next;

    logic [2:0][256:0] beat_q;
    logic [1:0]   beat_count_q;
    logic [1:0]   beat_write_q;
    logic [1:0]   beat_read_q;
    logic [1:0]   beat_second;
    logic [256:0] beat0;
    logic [256:0] beat1;
    logic         beat_take;

    logic [9:0]   po_tail_q;
    logic [9:0]   po_tail_next;
    logic         order_empty_q;
    logic [4:0]   table_index_q;
    logic         prefer_write_q;

    logic         write_np;
    logic         write_posted;
    logic         write_needs_slot;
    logic         write_needs_order;
    logic         write_order_clear;
    logic         read_able;
    logic         write_able;
    logic         slot_contest;
    logic         port_conflict;
    logic         read_go;
    logic         write_go;
    logic         read_fire;
    logic         write_fire;
    logic [4:0]   write_table_index;
    logic         last_mismatch;

    logic         unmap_valid_q;
    logic [57:0]  unmap_info_q;
    logic         last_valid_q;
    logic [17:0]  last_info_q;

    // Request intake
    assign look_write = look_hdr[0];
    assign look_cross = ({1'b0, look_hdr[30:25]} + {1'b0, look_hdr[76:71]}) > 7'd63;
    assign look_ready = look_write ? write_space : read_space;
    assign read_push = look_valid & look_ready & ~look_write;
    assign write_push = look_valid & look_ready & look_write;

    // The write-only head fields of the read queue stay open
    // verilator lint_off PINCONNECTEMPTY
    zha_splitter_queue u_read_queue (
        .clk               (clk),
        .rst               (rst),
        .push              (read_push),
        .push_info         (look_hdr[18:0]),
        .push_addr         (look_hdr[70:25]),
        .push_lines        (look_hdr[76:71]),
        .push_cross        (look_cross),
        .push_die          (look_die[2:0]),
        .push_mapped       (look_mapped[0]),
        .space             (read_space),
        .fill_die          (look_die[5:3]),
        .fill_mapped       (look_mapped[1]),
        .other_valid       (write_valid),
        .other_stream      (write_streams),
        .other_pop         (write_pop),
        .entry_valid       (read_valid),
        .entry_stream      (read_streams),
        .pop               (read_pop),
        .advance           (read_fire),
        .head_ready        (read_ready),
        .head_opcode       (read_opcode),
        .head_ordered      (),
        .head_stream       (read_stream),
        .head_tag          (read_tag),
        .head_addr         (read_addr),
        .head_line         (read_line),
        .head_first        (),
        .head_last         (read_last),
        .head_die          (read_die),
        .head_mapped       (read_mapped),
        .head_mapped_lines (),
        .head_unmapped_any ()
    );
    // verilator lint_on PINCONNECTEMPTY

    zha_splitter_queue u_write_queue (
        .clk               (clk),
        .rst               (rst),
        .push              (write_push),
        .push_info         (look_hdr[18:0]),
        .push_addr         (look_hdr[70:25]),
        .push_lines        (look_hdr[76:71]),
        .push_cross        (look_cross),
        .push_die          (look_die[2:0]),
        .push_mapped       (look_mapped[0]),
        .space             (write_space),
        .fill_die          (look_die[5:3]),
        .fill_mapped       (look_mapped[1]),
        .other_valid       (read_valid),
        .other_stream      (read_streams),
        .other_pop         (read_pop),
        .entry_valid       (write_valid),
        .entry_stream      (write_streams),
        .pop               (write_pop),
        .advance           (write_fire),
        .head_ready        (write_ready),
        .head_opcode       (write_opcode),
        .head_ordered      (write_ordered),
        .head_stream       (write_stream),
        .head_tag          (write_tag),
        .head_addr         (write_addr),
        .head_line         (write_line),
        .head_first        (write_first),
        .head_last         (write_last),
        .head_die          (write_die),
        .head_mapped       (write_mapped),
        .head_mapped_lines (write_mapped_lines),
        .head_unmapped_any (write_unmapped_any)
    );

    zha_splitter_slots u_slots (
        .clk          (clk),
        .rst          (rst),
        .read_stream  (read_stream),
        .write_stream (write_stream),
        .read_slot    (read_slot),
        .write_slot   (write_slot),
        .next_valid   (slot_valid),
        .next_slot    (slot_next),
        .take_read    (read_fire),
        .take_write   (wt_alloc_valid),
        .free_valid   (free_valid),
        .free_slot    (free_slot)
    );

    // Line issue
    assign write_np = write_opcode == OP_WRITE;
    assign write_posted = write_opcode == OP_POSTED;
    assign write_needs_slot = write_np & write_first;
    assign write_needs_order = write_posted & write_mapped;
    assign write_order_clear = ~write_ordered | ~write_first | order_empty_q;

    assign read_able = read_ready
                     & slot_valid
                     & (~read_mapped | eq_ready[read_die]);
    assign write_able = write_ready
                      & (beat_count_q >= 2'd2)
                      & write_order_clear
                      & (~write_needs_slot | (slot_valid & wt_free_valid))
                      & (~write_mapped | eq_ready[write_die])
                      & (~write_needs_order | po_ready);

    // Walker arbitration
    // A write that needs the slot allocation contends with every read line
    // and the two take turns. Otherwise the write walker wins a shared die
    // queue or the single error port. Write lines are paced by their data
    // at one every two cycles, so the read walker still gets every other
    // cycle, and a write line held back costs fab_wdat a beat that is never
    // made up.
    assign slot_contest = read_able & write_able & write_needs_slot;
    assign port_conflict = (read_mapped & write_mapped & (read_die == write_die))
                         | (~read_mapped & ~write_mapped);
    assign read_go = read_able & ~(write_able & (write_needs_slot ? prefer_write_q : port_conflict));
    assign write_go = write_able & ~(slot_contest & ~prefer_write_q);

    // alloc_valid does not depend on alloc_ready, so a walker that wins the
    // allocation but finds the tracker busy waits with it.
    assign alloc_valid = read_go | (write_go & write_needs_slot);
    assign read_fire = read_go & alloc_ready;
    assign write_fire = write_go & (~write_needs_slot | alloc_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            prefer_write_q <= 1'b0;
        end else if (slot_contest & (read_fire | write_fire)) begin
            prefer_write_q <= read_fire;
        end
    end

    // Slot allocation
    assign alloc_stream = read_go ? read_stream : write_stream;
    assign alloc_slot = read_go ? read_slot : write_slot;
    assign alloc_entry = read_go
                       ? {1'b0, ~read_mapped, 1'b0, read_last, slot_next, read_die, read_line, read_tag}
                       : {1'b0, 1'b0, 1'b1, 1'b1, slot_next, 3'd0, 6'd0, write_tag};

    // Write table
    assign wt_alloc_valid = write_fire & write_needs_slot;
    assign wt_alloc_index = wt_free_index;
    assign wt_alloc_slot = write_slot;
    assign wt_alloc_lines = write_mapped_lines;
    assign wt_alloc_unmapped = write_unmapped_any;

    always_ff @(posedge clk) begin
        if (wt_alloc_valid) begin
            table_index_q <= wt_free_index;
        end
    end

    assign write_table_index = write_first ? wt_free_index : table_index_q;

    // Die queues
    assign rd_push_valid = read_fire & read_mapped;
    assign rd_push_die = read_die;
    assign rd_push_hdr = {7'd0, read_addr, read_slot, 2'd0};

    assign wr_push_valid = write_fire & write_mapped;
    assign wr_push_die = write_die;
    assign wr_push_hdr = {7'd0, write_addr, write_posted ? 9'd0 : {4'd0, write_table_index}, write_opcode};
    assign wr_push_data = {beat1[255:0], beat0[255:0]};

    // Walker heads, a few gates from flops, for the die queues' clock gates.
    // Each push comes from a head that is flagged here.
    assign rd_head_valid = read_ready & read_mapped;
    assign rd_head_die = read_die;
    assign wr_head_valid = write_ready & write_mapped & (beat_count_q >= 2'd2);
    assign wr_head_die = write_die;

    // Order queue
    assign po_push_valid = write_fire & write_needs_order;
    assign po_push_entry = {write_line, write_tag, write_stream, write_die};

    assign po_tail_next = po_tail_q + {9'd0, po_push_valid};

    always_ff @(posedge clk) begin
        if (rst) begin
            po_tail_q <= 10'd0;
        end else begin
            po_tail_q <= po_tail_next;
        end
    end

    // Order queue drained
    // po_head arrives from the far end of the block, so the compare is
    // registered. The head never passes the tail, so a queue seen empty
    // stays empty until the next push, and the flag is at most one cycle
    // late in clearing.
    always_ff @(posedge clk) begin
        if (rst) begin
            order_empty_q <= 1'b1;
        end else begin
            order_empty_q <= po_head == po_tail_next;
        end
    end

    // Beat ring
    // Beats are paired as they arrive, before their header is known, so a
    // line can leave as soon as its header reaches the write walker. Three
    // entries keep one beat per cycle flowing while ready and the write
    // enables depend on registers only, not on the late line decision.
    assign wdat_ready = beat_count_q != 2'd3;
    assign beat_take = wdat_valid & wdat_ready;
    assign beat_second = (beat_read_q == 2'd2) ? 2'd0 : beat_read_q + 2'd1;
    assign beat0 = beat_q[beat_read_q];
    assign beat1 = beat_q[beat_second];

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_count_q <= 2'd0;
            beat_write_q <= 2'd0;
            beat_read_q <= 2'd0;
        end else begin
            beat_count_q <= beat_count_q + {1'b0, beat_take} - {write_fire, 1'b0};
            if (beat_take) begin
                beat_write_q <= (beat_write_q == 2'd2) ? 2'd0 : beat_write_q + 2'd1;
            end
            if (write_fire) begin
                beat_read_q <= (beat_second == 2'd2) ? 2'd0 : beat_second + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_take) begin
            beat_q[beat_write_q] <= {wdat_last, wdat_data};
        end
    end

    // Errors
    assign last_mismatch = beat0[256] | (beat1[256] != write_last);

    always_ff @(posedge clk) begin
        if (rst) begin
            unmap_valid_q <= 1'b0;
            last_valid_q <= 1'b0;
        end else begin
            unmap_valid_q <= (read_fire & ~read_mapped) | (write_fire & ~write_mapped);
            last_valid_q <= write_fire & last_mismatch;
        end
    end

    always_ff @(posedge clk) begin
        if (read_fire & ~read_mapped) begin
            unmap_info_q <= {read_addr[45:6], read_opcode, read_stream, read_tag};
        end else if (write_fire & ~write_mapped) begin
            unmap_info_q <= {write_addr[45:6], write_opcode, write_stream, write_tag};
        end
        if (write_fire) begin
            last_info_q <= {write_opcode, write_stream, write_tag};
        end
    end

    assign err_unmap_valid = unmap_valid_q;
    assign err_unmap_info = unmap_info_q;
    assign err_last_valid = last_valid_q;
    assign err_last_info = last_info_q;

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(rd_push_valid && wr_push_valid && rd_push_die == wr_push_die))
                else $error("two pushes to one die");
            assert (!(rd_push_valid && !eq_ready[rd_push_die]))
                else $error("read push into a full die queue");
            assert (!(wr_push_valid && !eq_ready[wr_push_die]))
                else $error("write push into a full die queue");
            assert (!(read_fire && write_fire && !read_mapped && !write_mapped))
                else $error("two unmapped lines in one cycle");
            assert (!(read_go && write_go && write_needs_slot))
                else $error("two allocations in one cycle");
        end
    end

endmodule
