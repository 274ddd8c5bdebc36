`timescale 1ps/1ps

module cluster_scan_tb;

    localparam int CHAINS = 17;
    localparam int PERIOD = 10000;

    logic              clk = 1'b0;
    logic              csr_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs stay idle with both resets asserted, since only the chains are exercised.
    cluster dut (
        .clk       (clk),
        .rst_n     (1'b0),
        .in_valid  (1'b0),
        .in_first  (1'b0),
        .in_data   (256'b0),
        .in_ready  (),
        .out_valid (),
        .out_first (),
        .out_data  (),
        .out_ready (1'b0),
        .csr_clk   (csr_clk),
        .csr_rst_n (1'b0),
        .csr_req   (1'b0),
        .csr_write (1'b0),
        .csr_addr  (4'b0),
        .csr_wdata (32'b0),
        .csr_ack   (),
        .csr_rdata (),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    `include "scan_source.svh"

    // SHIFT
    // Each clock shifts alone while the other one stays low, so a flip-flop on the wrong clock
    // breaks its chain. scan_in and scan_out are recorded a quarter period before each rising edge.
    int trace;

    task automatic shift(input string clock, input int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            next_bits();
            #(PERIOD / 4);
            $fwrite(trace, "%s %b %b\n", clock, scan_in, scan_out);
            #(PERIOD / 4);
            if (clock == "clk") clk = 1'b1;
            else csr_clk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            csr_clk = 1'b0;
        end
    endtask

    initial begin
        int    clk_cycles;
        int    csr_cycles;
        string trace_path;

        if (!$value$plusargs("clk_cycles=%d", clk_cycles) || !$value$plusargs("csr_cycles=%d", csr_cycles)
                || !$value$plusargs("trace=%s", trace_path)) begin
            $fatal(1, "SCAN FAIL cluster bench needs +clk_cycles=, +csr_cycles= and +trace=");
        end
        trace = $fopen(trace_path, "w");
        if (trace == 0) begin
            $fatal(1, "SCAN FAIL cannot write %s", trace_path);
        end

        shift("clk", clk_cycles);
        shift("csr_clk", csr_cycles);
        $fwrite(trace, "end\n");
        $fclose(trace);
        $finish;
    end

endmodule
