// Sizes and the point tag shared by the engine loop units.
package engine_pkg;

    localparam int BANKS = 16;
    localparam int QUEUE_DEPTH = 12;     // write queue places (entries and head), also the credit limit

    // Travels with a point from the issue stage to the write queue
    typedef struct packed {
        logic       anchor;
        logic       first;
        logic       last;
        logic [3:0] bank;
        logic [5:0] address;
        logic       half;
    } point_tag_t;

endpackage
