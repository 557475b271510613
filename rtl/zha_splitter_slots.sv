// Splitter slot allocator: free map, free-slot search and each stream's reserved slots
//
// The free map has one bit per reorder slot. The first search stage registers
// the lowest free bit of each 32-slot group, and the second picks the lowest
// group and moves that slot into a two-entry ready buffer, so one slot can be
// handed out every cycle. An allocation for stream s takes its reserved slot
// R0, links it to the next ready slot N, and moves R0 <= R1, R1 <= N.
module zha_splitter_slots (
    input  logic       clk,
    input  logic       rst,

    // Reserved slot R0 of each walker's stream
    input  logic [3:0] read_stream,
    input  logic [3:0] write_stream,
    output logic [8:0] read_slot,
    output logic [8:0] write_slot,

    // Allocation by either walker
    output logic       next_valid,
    output logic [8:0] next_slot,
    input  logic       take_read,
    input  logic       take_write,

    // Slot returned by the drain
    input  logic       free_valid,
    input  logic [8:0] free_slot
);

    localparam int SLOTS = 512;
    localparam int STREAMS = 16;
    localparam int GROUPS = 16;
    localparam int GROUP_SIZE = 32;

    logic [STREAMS-1:0][8:0] reserve0_q;
    logic [STREAMS-1:0][8:0] reserve1_q;
    logic               take;
    logic [STREAMS-1:0] advance;
    logic [SLOTS-1:0]   free_map_q;
    logic [SLOTS-1:0]   clear;
    logic [SLOTS-1:0]   set;

    logic [GROUPS-1:0]  group_any;
    logic [4:0]         group_index [GROUPS];
    logic [GROUPS-1:0]  group_any_q;
    logic [GROUPS-1:0][4:0] group_index_q;
    logic               last_valid_q;
    logic [3:0]         last_group_q;

    logic [GROUPS-1:0]  eligible;
    logic [GROUPS-1:0]  pick_group;
    logic [3:0]         pick_number;
    logic [4:0]         pick_index;
    logic               found;
    logic               search;
    logic               grab;
    logic [8:0]         pick;

    logic [1:0][8:0] ready_q;
    logic [1:0]         ready_count_q;
    logic [1:0]         ready_left;

    // Reserved slots
    // The stream decode comes from the walkers' registers, so the late
    // allocation decision only gates the enables.
    assign take = take_read | take_write;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            advance[s] = (take_read & (read_stream == 4'(s))) | (take_write & (write_stream == 4'(s)));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < STREAMS; s++) begin
                reserve0_q[s] <= 9'(2 * s);
                reserve1_q[s] <= 9'(2 * s + 1);
            end
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (advance[s]) begin
                    reserve0_q[s] <= reserve1_q[s];
                    reserve1_q[s] <= ready_q[0];
                end
            end
        end
    end

    assign read_slot = reserve0_q[read_stream];
    assign write_slot = reserve0_q[write_stream];

    // Search stage 1: lowest free slot of each group
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_any[g] = |free_map_q[g*GROUP_SIZE +: GROUP_SIZE];
            group_index[g] = 5'd0;
            for (int b = GROUP_SIZE - 1; b >= 0; b--) begin
                if (free_map_q[g*GROUP_SIZE + b]) begin
                    group_index[g] = 5'(b);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_any_q <= '0;
        end else begin
            group_any_q <= group_any;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            group_index_q[g] <= group_index[g];
        end
    end

    // Search stage 2: lowest group
    // Stage 1 has not yet seen the slot taken in the previous cycle, so that
    // slot's group sits out one cycle.
    always_comb begin
        eligible = group_any_q;
        if (last_valid_q) begin
            eligible[last_group_q] = 1'b0;
        end
    end

    always_comb begin
        logic earlier;
        earlier = 1'b0;
        pick_number = 4'd0;
        for (int g = 0; g < GROUPS; g++) begin
            pick_group[g] = eligible[g] & ~earlier;
            earlier = earlier | eligible[g];
        end
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (eligible[g]) begin
                pick_number = 4'(g);
            end
        end
    end

    always_comb begin
        pick_index = 5'd0;
        for (int g = 0; g < GROUPS; g++) begin
            pick_index = pick_index | (group_index_q[g] & {5{pick_group[g]}});
        end
    end

    assign found = |eligible;
    assign search = ready_count_q != 2'd2;
    assign grab = search & found;
    assign pick = {pick_number, pick_index};

    always_ff @(posedge clk) begin
        if (rst) begin
            last_valid_q <= 1'b0;
        end else begin
            last_valid_q <= grab;
        end
    end

    always_ff @(posedge clk) begin
        last_group_q <= pick_number;
    end

    // Free map
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int b = 0; b < GROUP_SIZE; b++) begin
                clear[g*GROUP_SIZE + b] = grab & pick_group[g] & (group_index_q[g] == 5'(b));
            end
        end
        for (int i = 0; i < SLOTS; i++) begin
            set[i] = free_valid & (free_slot == 9'(i));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_map_q <= {{(SLOTS - 2 * STREAMS){1'b1}}, {(2 * STREAMS){1'b0}}};
        end else begin
            free_map_q <= (free_map_q & ~clear) | set;
        end
    end

    // Ready buffer
    assign ready_left = ready_count_q - {1'b0, take};

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_count_q <= 2'd0;
        end else begin
            ready_count_q <= ready_left + {1'b0, grab};
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            ready_q[0] <= ready_q[1];
        end
        if (grab) begin
            ready_q[ready_left[0]] <= pick;
        end
    end

    assign next_valid = ready_count_q != 2'd0;
    assign next_slot = ready_q[0];

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(take_read && take_write))
                else $error("two allocations in one cycle");
            assert (!(take && !next_valid))
                else $error("allocation without a ready slot");
            assert (!(free_valid && free_map_q[free_slot]))
                else $error("returned slot is already free");
            assert (!(grab && !free_map_q[pick]))
                else $error("search picked a used slot");
        end
    end

endmodule
