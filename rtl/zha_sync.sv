// Two-flop synchroniser
module zha_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage0_q;
    logic [WIDTH-1:0] stage1_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage0_q <= '0;
            stage1_q <= '0;
        end else begin
            stage0_q <= d;
            stage1_q <= stage0_q;
        end
    end

    assign q = stage1_q;

endmodule
