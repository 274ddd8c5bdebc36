// Skewed bank and word address of one point within a tile buffer.
module bank_map (
    input  logic [3:0] x,
    input  logic [3:0] y,
    input  logic [2:0] z,
    output logic [3:0] bank,
    output logic [5:0] address,
    output logic       half
);

    assign bank = {1'b0, x[3:1]} + {y[0], 3'b000} + {1'b0, y[3:1]} + {1'b0, z};
    assign address = {z, y[3:1]};
    assign half = x[0];

endmodule
