// ============================================================================
// coverage_bench.sv - small design for the coverage report self-test
// ============================================================================
`timescale 1ns/1ps

module coverage_bench;

    reg  clk = 1'b0;
    reg  rst = 1'b0;
    reg  d   = 1'b0;
    wire q;
    wire rst_sync;

    always #5 clk = ~clk;

    cdc_reset_sync reset_sync (.clk(clk), .rst_in(rst), .rst_out(rst_sync));

    cdc_sync_bit sync (.clk(clk), .rst(rst_sync), .d(d), .q(q));

    // +no_reset leaves the reset branches of both units unexercised
    initial begin
        if (!$test$plusargs("no_reset")) begin
            rst = 1'b1;
            #30 rst = 1'b0;
        end
        repeat (20) @(posedge clk) d <= ~d;
        $finish;
    end

endmodule
