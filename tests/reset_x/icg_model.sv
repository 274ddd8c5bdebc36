// Behavioral integrated clock gate for four-state simulation, a low-phase latch and an AND.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
