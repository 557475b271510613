// Scan shift testbench for the final netlist
module scan_shift_tb;

    `include "chains.svh"

    localparam int CLK_HALF = 5;
    localparam int PRBS_CYCLES = 256;
    localparam int SETTLE_CYCLES = 64;

    function automatic int max_length();
        int longest = 0;
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        return longest;
    endfunction

    // Pattern phases, in shift cycles
    localparam int LONGEST = max_length();
    localparam int WALK_END = LONGEST + SETTLE_CYCLES;
    localparam int ALTERNATE_END = WALK_END + LONGEST + SETTLE_CYCLES;
    localparam int PRBS_END = ALTERNATE_END + PRBS_CYCLES;
    localparam int TOTAL_CYCLES = PRBS_END + LONGEST + 1;

    // Zeros, then one walking one, then alternating bits, then a pseudo-random
    // stretch, then zeros to flush it out. The walking one leaves each chain at
    // its own cycle and the random bits differ per chain, so crossed chains show.
    function automatic bit stimulus(int chain, int cycle);
        int unsigned mixed;
        if (cycle < WALK_END) begin
            return cycle == LONGEST + 2 * chain;
        end
        if (cycle < ALTERNATE_END) begin
            return 1'((cycle + chain) % 2);
        end
        if (cycle < PRBS_END) begin
            mixed = (cycle * 32'd2654435761) ^ (chain * 32'd40503 + 32'd17);
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'd2246822519;
            return mixed[13];
        end
        return 1'b0;
    endfunction

    logic clk = 1'b0;
    logic csr_clk = 1'b0;
    logic [NUM_CHAINS-1:0] scan_in = '0;
    wire  [NUM_CHAINS-1:0] scan_out;

    // Both clocks at the shift period. csr_clk rises half a period after clk,
    // so a chain that crosses between the two domains loses a bit.
    always #CLK_HALF clk = ~clk;
    initial begin
        #CLK_HALF;
        forever #CLK_HALF csr_clk = ~csr_clk;
    end

    zander_ha dut (
        .clk       (clk),
        .csr_clk   (csr_clk),
        .rst_n     (1'b1),
        .csr_rst_n (1'b1),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int shifts [NUM_CHAINS];
    int checked [NUM_CHAINS];
    int mismatches [NUM_CHAINS];
    int first_mismatch [NUM_CHAINS];
    int walking_one_out [NUM_CHAINS];

    // Sample and drive at the falling edge of each chain's own clock.
    // After shift n the chain output holds the bit driven before shift n - length.
    task automatic shift_edge(bit on_csr_clk);
        int expected_bit;
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            if (CHAIN_ON_CSR_CLK[chain] != on_csr_clk) begin
                continue;
            end
            if (shifts[chain] > 0 && shifts[chain] >= CHAIN_LENGTH[chain]) begin
                expected_bit = stimulus(chain, shifts[chain] - CHAIN_LENGTH[chain]) ^ 1'(CHAIN_INVERTS[chain]);
                checked[chain]++;
                if (scan_out[chain] !== 1'(expected_bit)) begin
                    if (mismatches[chain] == 0) begin
                        first_mismatch[chain] = shifts[chain];
                    end
                    mismatches[chain]++;
                end
            end
            if (shifts[chain] > LONGEST && shifts[chain] <= WALK_END + LONGEST && walking_one_out[chain] < 0
                && scan_out[chain] !== 1'(CHAIN_INVERTS[chain])) begin
                walking_one_out[chain] = shifts[chain] - LONGEST - 2 * chain;
            end
            scan_in[chain] = stimulus(chain, shifts[chain]);
        end
    endtask

    always @(negedge clk) shift_edge(1'b0);
    always @(negedge csr_clk) shift_edge(1'b1);

    always @(posedge clk) begin
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            if (!CHAIN_ON_CSR_CLK[chain]) shifts[chain]++;
        end
    end

    always @(posedge csr_clk) begin
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            if (CHAIN_ON_CSR_CLK[chain]) shifts[chain]++;
        end
    end

    initial begin
        int failed = 0;
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            shifts[chain] = 0;
            checked[chain] = 0;
            mismatches[chain] = 0;
            walking_one_out[chain] = -1;
            scan_in[chain] = stimulus(chain, 0);
        end
        #(2 * CLK_HALF * (TOTAL_CYCLES + 2));
        for (int chain = 0; chain < NUM_CHAINS; chain++) begin
            if (mismatches[chain] == 0 && CHAIN_LENGTH[chain] > 0 && checked[chain] >= TOTAL_CYCLES - CHAIN_LENGTH[chain]) begin
                $display("PASS  shift chain %0d: %0d flops on %0s, %0d bits checked, walking one out after %0d shifts",
                         chain, CHAIN_LENGTH[chain], CHAIN_ON_CSR_CLK[chain] ? "csr_clk" : "clk", checked[chain],
                         walking_one_out[chain]);
            end else begin
                failed++;
                $display("FAIL  shift chain %0d: %0d flops on %0s, %0d of %0d bits wrong from shift %0d, %0s",
                         chain, CHAIN_LENGTH[chain], CHAIN_ON_CSR_CLK[chain] ? "csr_clk" : "clk", mismatches[chain],
                         checked[chain], first_mismatch[chain],
                         walking_one_out[chain] == CHAIN_LENGTH[chain] ? "walking one on time"
                                                                       : "walking one not on time");
            end
        end
        $display("%s  shift: %0d chains, %0d shift cycles, %0d failing", failed ? "FAIL" : "PASS", NUM_CHAINS,
                 TOTAL_CYCLES, failed);
        $finish;
    end

endmodule
