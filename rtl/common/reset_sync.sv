// Reset synchronizer that aligns both edges of an asynchronous reset to the clock.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    // Both edges pass through the two stages, so the reset reaches ordinary logic and
    // the port gates on a clock edge and is timed like any other register output.
    logic meta_n;
    logic stable_n;

    always_ff @(posedge clk) begin
        meta_n <= rst_n_in;
        stable_n <= meta_n;
    end

    assign rst_out = ~stable_n;

endmodule
