// Reset synchroniser, active-high synchronous reset out
module zha_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out
);

    // No reset of their own: the pin itself clears them within two edges
    logic [1:0] sync_q;

    always_ff @(posedge clk) begin
        sync_q[0] <= rst_in_n;
        sync_q[1] <= sync_q[0];
    end

    // The pin drives the reset directly in test mode so that scan controls it
    assign rst_out = scan_mode ? ~rst_in_n : ~sync_q[1];

endmodule
