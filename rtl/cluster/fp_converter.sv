// Eight-lane sample converter from FP32 beats to int32 points.
module fp_converter (
    input  logic         clk,
    input  logic         core_reset,
    input  logic [255:0] samples,
    input  logic [7:0]   step,
    output logic [255:0] points,
    output logic [7:0]   saturated
);

    for (genvar lane = 0; lane < 8; lane++) begin : lanes
        fp_lane converter (
            .clk        (clk),
            .core_reset (core_reset),
            .sample     (samples[32*lane +: 32]),
            .step       (step),
            .point      (points[32*lane +: 32]),
            .saturated  (saturated[lane])
        );
    end

endmodule
