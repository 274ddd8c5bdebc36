`timescale 1ps/1ps

module engine_scan_tb;

    localparam int CHAINS = 4;
    localparam int PERIOD = 10000;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs stay idle with the reset asserted, since only the chains are exercised.
    engine dut (
        .clk             (clk),
        .rst_n           (1'b0),
        .fill_valid      (1'b0),
        .fill_first      (1'b0),
        .fill_data       (256'b0),
        .fill_tile       (16'b0),
        .fill_step       (8'b0),
        .fill_bound      (32'b0),
        .fill_width      (10'b0),
        .fill_reciprocal (28'b0),
        .fill_free       (),
        .result_valid    (),
        .result_data     (),
        .result_request  (),
        .result_grant    (1'b0),
        .result_pause    (1'b0),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    `include "scan_source.svh"

    // SHIFT
    // scan_in and scan_out are recorded a quarter period before each rising edge, so a chain of
    // n flip-flops returns the bit recorded on cycle t on cycle t + n.
    initial begin
        int    cycles;
        string trace_path;
        int    trace;

        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
            $fatal(1, "SCAN FAIL engine bench needs +cycles= and +trace=");
        end
        trace = $fopen(trace_path, "w");
        if (trace == 0) begin
            $fatal(1, "SCAN FAIL cannot write %s", trace_path);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            next_bits();
            #(PERIOD / 4);
            $fwrite(trace, "clk %b %b\n", scan_in, scan_out);
            #(PERIOD / 4) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end
        $fwrite(trace, "end\n");
        $fclose(trace);
        $finish;
    end

endmodule
