// ============================================================================
// tb_fourstate.v - four-state start-up run of a device image
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

`ifndef DEVICE
`define DEVICE passthrough_top
`endif
`define FOURSTATE_NAME(name) `"name`"

module tb_fourstate;

    // Limits in microseconds of simulated time
    parameter real RESET_LIMIT_US = 50.0;
    parameter real RUN_LIMIT_US   = 400.0;
    parameter real RUN_HOLD_US    = 20.0;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    reg        ref_clk   = 1'b0;
    reg        usb_clk   = 1'b0;
    reg        usb_rxf_n = 1'b1;
    reg        usb_txe_n = 1'b1;
    wire       rxa_clk, rxb_clk;
    wire [7:0] rxa_data, rxb_data;
    wire       txa_clk, txb_clk;
    wire [7:0] txa_data, txb_data;
    wire [7:0] usb_data;
    wire       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

    `DEVICE dut (
        .rxa_clk    (rxa_clk),
        .rxa_data   (rxa_data),
        .txa_clk    (txa_clk),
        .txa_data   (txa_data),
        .rxb_clk    (rxb_clk),
        .rxb_data   (rxb_data),
        .txb_clk    (txb_clk),
        .txb_data   (txb_data),
        .ref_clk    (ref_clk),
        .usb_clk    (usb_clk),
        .usb_data   (usb_data),
        .usb_rxf_n  (usb_rxf_n),
        .usb_txe_n  (usb_txe_n),
        .usb_rd_n   (usb_rd_n),
        .usb_wr_n   (usb_wr_n),
        .usb_oe_n   (usb_oe_n),
        .usb_siwu_n (usb_siwu_n)
    );

    // ------------------------------------------------------------------------
    // Clocks and endpoints
    // ------------------------------------------------------------------------
    always #20.0 ref_clk = ~ref_clk;
    always #(50.0 / 6.0) usb_clk = ~usb_clk;

    fourstate_endpoint #(.PPM(60.0),  .START(3.1), .LANE_SEED(0)) endpoint_a (.clk(rxa_clk), .data(rxa_data));
    fourstate_endpoint #(.PPM(-40.0), .START(5.7), .LANE_SEED(8)) endpoint_b (.clk(rxb_clk), .data(rxb_data));

    // RXF# stays high, so OE# should never fall. If it does, the chip drives
    // zeros 1 ns later, so the bus is not left floating under a read.
    wire chip_oe_n;

    assign #1.0 chip_oe_n = usb_oe_n;
    assign usb_data = (chip_oe_n === 1'b0) ? 8'h00 : 8'bzzzzzzzz;

    // ------------------------------------------------------------------------
    // Reset progress
    // ------------------------------------------------------------------------
    wire usb_data_oe = dut.shell.usb_data_oe;

    wire in_reset = !(dut.shell.power_rst === 1'b0 && dut.shell.usb_rst === 1'b0 &&
                      dut.core_rst === 1'b0 && dut.shell.host_rst === 1'b0 &&
                      dut.shell.txa_rst === 1'b0 && dut.shell.txb_rst === 1'b0);

    wire [3:0] state_ab = dut.shell.supervisor.direction[0].state;
    wire [3:0] state_ba = dut.shell.supervisor.direction[1].state;
    wire       running  = state_ab === 4'd9 && state_ba === 4'd9;

    reg  checking  = 1'b0;
    real reset_end = -1.0;
    real run_start = -1.0;

    // Core words sent on lane 0 of each direction inside the window
    integer words_txb = 0;
    integer words_txa = 0;

    always @(posedge dut.shell.txb_sclk)
        if (checking && dut.shell.txb.lanes[0].transmitter.take === 1'b1)
            words_txb = words_txb + 1;

    always @(posedge dut.shell.txa_sclk)
        if (checking && dut.shell.txa.lanes[0].transmitter.take === 1'b1)
            words_txa = words_txa + 1;

    // ------------------------------------------------------------------------
    // Output watches
    // ------------------------------------------------------------------------
    fourstate_watch #(.NAME("txa_clk"),     .WIDTH(1)) watch_txa_clk     (.value(txa_clk),     .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("txa_data"),    .WIDTH(8)) watch_txa_data    (.value(txa_data),    .float_ok(8'd0),  .checking(checking));
    fourstate_watch #(.NAME("txb_clk"),     .WIDTH(1)) watch_txb_clk     (.value(txb_clk),     .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("txb_data"),    .WIDTH(8)) watch_txb_data    (.value(txb_data),    .float_ok(8'd0),  .checking(checking));
    fourstate_watch #(.NAME("usb_data"),    .WIDTH(8)) watch_usb_data    (.value(usb_data),    .float_ok({8{usb_data_oe === 1'b0}}),
                                                                          .checking(checking));
    fourstate_watch #(.NAME("usb_data_oe"), .WIDTH(1)) watch_usb_data_oe (.value(usb_data_oe), .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("usb_rd_n"),    .WIDTH(1)) watch_usb_rd_n    (.value(usb_rd_n),    .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("usb_wr_n"),    .WIDTH(1)) watch_usb_wr_n    (.value(usb_wr_n),    .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("usb_oe_n"),    .WIDTH(1)) watch_usb_oe_n    (.value(usb_oe_n),    .float_ok(1'b0),  .checking(checking));
    fourstate_watch #(.NAME("usb_siwu_n"),  .WIDTH(1)) watch_usb_siwu_n  (.value(usb_siwu_n),  .float_ok(1'b0),  .checking(checking));

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer failures;

    initial begin
        failures = 0;
        $display("fourstate: image %s", `FOURSTATE_NAME(`DEVICE));

        fork
            wait (!in_reset);
            #(RESET_LIMIT_US * 1000.0);
        join_any
        disable fork;
        if (in_reset) begin
            $display("FAIL fourstate: reset has not ended after %0.1f us", RESET_LIMIT_US);
            $finish;
        end
        reset_end = $realtime;
        checking  = 1'b1;
        $display("fourstate: reset ends at %0.3f us, supervisor states AB %0d BA %0d",
                 reset_end / 1000.0, state_ab, state_ba);

        fork
            wait (running);
            #(RUN_LIMIT_US * 1000.0 - $realtime);
        join_any
        disable fork;
        if (!running) begin
            $display("FAIL fourstate: supervisor states AB %0d BA %0d, not both in run after %0.1f us",
                     state_ab, state_ba, RUN_LIMIT_US);
            failures = failures + 1;
        end else begin
            run_start = $realtime;
            $display("fourstate: both directions in run at %0.3f us", run_start / 1000.0);
            #(RUN_HOLD_US * 1000.0);
        end

        #0.002;
        checking = 1'b0;
        $display("fourstate: window %0.3f to %0.3f us", reset_end / 1000.0, $realtime / 1000.0);
        $display("fourstate: core words sent on lane 0, txb %0d, txa %0d", words_txb, words_txa);
        report;
        $finish;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    task report;
        begin
            $display("fourstate: %-12s %16s %16s %8s", "output", "first known ns", "last unknown ns",
                     "errors");
            watch_txa_clk.line;
            watch_txa_data.line;
            watch_txb_clk.line;
            watch_txb_data.line;
            watch_usb_data.line;
            watch_usb_data_oe.line;
            watch_usb_rd_n.line;
            watch_usb_wr_n.line;
            watch_usb_oe_n.line;
            watch_usb_siwu_n.line;

            failures = failures + watch_txa_clk.errors + watch_txa_data.errors + watch_txb_clk.errors
                     + watch_txb_data.errors + watch_usb_data.errors + watch_usb_data_oe.errors
                     + watch_usb_rd_n.errors + watch_usb_wr_n.errors + watch_usb_oe_n.errors
                     + watch_usb_siwu_n.errors;
            if (failures == 0)
                $display("PASS fourstate %s", `FOURSTATE_NAME(`DEVICE));
            else
                $display("FAIL fourstate %s: %0d errors", `FOURSTATE_NAME(`DEVICE), failures);
        end
    endtask

endmodule

// ============================================================================
// Unknown value watch on one output
// ============================================================================
module fourstate_watch #(
    parameter NAME  = "",
    parameter WIDTH = 1
) (
    input wire [WIDTH-1:0] value,
    input wire [WIDTH-1:0] float_ok,
    input wire             checking
);

    integer errors       = 0;
    real    first_known  = -1.0;
    real    last_unknown = -1.0;

    function automatic known(input [WIDTH-1:0] bits, input [WIDTH-1:0] float);
        integer n;
        begin
            known = 1'b1;
            for (n = 0; n < WIDTH; n = n + 1)
                if (!(bits[n] === 1'b0 || bits[n] === 1'b1 || (bits[n] === 1'bz && float[n] === 1'b1)))
                    known = 1'b0;
        end
    endfunction

    // A value counts once it has held for 1 ps, so that zero-delay steps
    // inside one time step are not taken for unknowns.
    task automatic settle;
        begin
            #0.001;
            if (known(value, float_ok)) begin
                if (first_known < 0.0)
                    first_known = $realtime;
            end else begin
                last_unknown = $realtime;
                if (checking) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR fourstate: %s = %b at %0.3f us", NAME, value, $realtime / 1000.0);
                end
            end
        end
    endtask

    always @(value or float_ok or checking)
        fork
            settle;
        join_none

    initial
        settle;

    task line;
        begin
            if (last_unknown < 0.0)
                $display("fourstate: %-12s %16.3f %16s %8d", NAME, first_known, "never", errors);
            else if (first_known < 0.0)
                $display("fourstate: %-12s %16s %16.3f %8d", NAME, "never", last_unknown, errors);
            else
                $display("fourstate: %-12s %16.3f %16.3f %8d", NAME, first_known, last_unknown, errors);
        end
    endtask

endmodule

// ============================================================================
// Endpoint sending scrambled idle blocks on eight lanes
// ============================================================================
module fourstate_endpoint #(
    parameter real PPM       = 0.0,
    parameter real START     = 0.0,
    parameter      LANE_SEED = 0
) (
    output reg       clk,
    output reg [7:0] data
);

    // Center-aligned forwarded clock, rising in the middle of even bits.
    // Each lane starts at its own block offset and scrambler state.
    localparam [7:0] IDLE_TYPE = 8'h1E;

    real    bit_ns;
    real    edge_ns;
    integer t;
    integer lane;
    integer position [0:7];
    reg [57:0] history [0:7];
    reg [65:0] block   [0:7];

    function [65:0] idle_block(input [57:0] state);
        reg [121:0] line;
        integer k;
        begin
            line = {64'd0, state};
            for (k = 0; k < 64; k = k + 1)
                line[58 + k] = (k < 8 ? IDLE_TYPE[k % 8] : 1'b0) ^ line[k + 19] ^ line[k];
            idle_block = {line[121:58], 2'b01};
        end
    endfunction

    initial begin
        clk    = 1'b0;
        data   = 8'd0;
        bit_ns = 2.0 / (1.0 + PPM * 1.0e-6);
        for (lane = 0; lane < 8; lane = lane + 1) begin
            position[lane] = (lane * 9 + LANE_SEED) % 66;
            history[lane]  = {58{1'b1}} ^ (58'd1 << (lane + LANE_SEED));
            block[lane]    = idle_block(history[lane]);
            history[lane]  = block[lane][65:8];
        end

        for (t = 0; ; t = t + 1) begin
            edge_ns = START + t * bit_ns;
            #(edge_ns - $realtime);
            for (lane = 0; lane < 8; lane = lane + 1) begin
                data[lane] = block[lane][position[lane]];
                if (position[lane] == 65) begin
                    position[lane] = 0;
                    block[lane]    = idle_block(history[lane]);
                    history[lane]  = block[lane][65:8];
                end else begin
                    position[lane] = position[lane] + 1;
                end
            end

            #(edge_ns + bit_ns / 2.0 - $realtime);
            clk = (t % 2) == 0;
        end
    end

endmodule

`default_nettype wire
