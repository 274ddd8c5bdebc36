// The kit models hold their state in sequential primitives, which Verilator updates with
// blocking assignments, so in a zero-delay netlist a flip-flop behind a clock buffer takes the
// value its neighbour has just loaded. These models update with nonblocking assignments and
// keep the kit functions.

module SDFHx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic CLK
);
    always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic CLK
);
    always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic CLK
);
    always_ff @(posedge CLK) QN <= ~D;
endmodule

// The enable is latched while CLK is low, as in the kit cell.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

// The sized gates of the engine's clock tree (flow/engine/clock_pre.tcl), the same function; run.sh writes each Vt flavour.
module ICGx2_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
