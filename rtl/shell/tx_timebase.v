// ============================================================================
// tx_timebase.v - transmit time base, strobe capture and phase
// ============================================================================
`default_nettype none

// The placement of the phase sample flop is used by synthesis only.
/* verilator lint_off UNUSEDPARAM */
module tx_timebase #(
    parameter integer TB_TRIM          = -60,
    parameter         PHASE_SAMPLE_BEL = "X123/Y92/SLICEA.FF0"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire        tx_sclk,
    input  wire        tx_rst,
    input  wire        pll_clkos,
    input  wire        fallback,

    input  wire        tb_strobe,
    input  wire [31:0] tb_slot,
    input  wire [6:0]  tb_offset,

    output reg         phase_alt,
    output reg         tb_loaded,
    output reg         tb_mismatch,

    output reg  [5:0]  symbol,
    output reg  [15:0] fetch_slot,
    output reg         prefetch,
    output reg         fetch,
    output reg         turn,
    output reg         use_core
);

    // The counter value is the output position of the earliest of the four
    // bits that reach the ODDRX2F inputs three cycles later. Loading happens
    // three tx_sclk edges after a rising-edge capture and two and a half
    // after a falling-edge one, hence the two constants.
    localparam integer LOAD_RISE = TB_TRIM + 24;
    localparam integer LOAD_FALL = TB_TRIM + 22;

    localparam integer RISE_SLOT   = (LOAD_RISE >= 0) ? LOAD_RISE / 66 : -((65 - LOAD_RISE) / 66);
    localparam integer RISE_OFFSET = LOAD_RISE - 66 * RISE_SLOT;
    localparam integer FALL_SLOT   = (LOAD_FALL >= 0) ? LOAD_FALL / 66 : -((65 - LOAD_FALL) / 66);
    localparam integer FALL_OFFSET = LOAD_FALL - 66 * FALL_SLOT;

    // ------------------------------------------------------------------------
    // CLKDIVF phase
    // ------------------------------------------------------------------------
    // CLKOS rises in the middle of the high half of tx_sclk in the usual
    // phase, so it samples tx_sclk high there and low in the other phase.
    // tx_sclk is taken as data on purpose; the sample is static after a
    // restart. The flop is fixed beside the PLL, and the CLKOS phase allows
    // for its CLKOS route and the tx_sclk tree.
    reg       phase_meta;
    reg       phase_sync;
    reg [3:0] settle;
    reg       phase_ready;
    wire      phase_sample;

`ifdef SYNTHESIS
    (* BEL = PHASE_SAMPLE_BEL *)
    FD1S3AX #(.GSR("DISABLED")) phase_sample_reg (.CK(pll_clkos), .D(tx_sclk), .Q(phase_sample));
`else
    reg       phase_sample_reg;

    always @(posedge pll_clkos)
        phase_sample_reg <= tx_sclk;

    assign phase_sample = phase_sample_reg;
`endif

    always @(posedge tx_sclk) begin
        phase_meta <= phase_sample;
        phase_sync <= phase_meta;
    end

    always @(posedge tx_sclk) begin
        if (tx_rst) begin
            settle      <= 4'd0;
            phase_ready <= 1'b0;
            phase_alt   <= 1'b0;
        end else if (!phase_ready) begin
            settle <= settle + 4'd1;
            if (settle == 4'd15) begin
                phase_ready <= 1'b1;
                phase_alt   <= !phase_sync;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Strobe capture
    // ------------------------------------------------------------------------
    // tb_strobe comes from an rx_sclk register beside the bank at a fixed
    // phase to tx_sclk, so it is captured without a synchronizer. It is taken
    // 3 ns after its launch, on the falling edge of tx_sclk in the usual
    // CLKDIVF phase and on the rising edge in the other phase. The early
    // edge leaves 5 ns of hold for a capture clock that arrives late.
    (* keep *) reg        capture_rise_strobe;
    (* keep *) reg [31:0] capture_rise_slot;
    (* keep *) reg [6:0]  capture_rise_offset;
    (* keep *) reg        capture_fall_strobe;
    (* keep *) reg [31:0] capture_fall_slot;
    (* keep *) reg [6:0]  capture_fall_offset;

    always @(posedge tx_sclk) begin
        capture_rise_strobe <= tb_strobe;
        capture_rise_slot   <= tb_slot;
        capture_rise_offset <= tb_offset;
    end

    always @(negedge tx_sclk) begin
        capture_fall_strobe <= tb_strobe;
        capture_fall_slot   <= tb_slot;
        capture_fall_offset <= tb_offset;
    end

    // ------------------------------------------------------------------------
    // Load value
    // ------------------------------------------------------------------------
    // The value path lags the strobe path by up to three cycles, which the
    // link covers by holding the value for many cycles around the strobe.
    reg        strobe_seen;
    reg        strobe_last;
    reg [31:0] seen_slot;
    reg [6:0]  seen_offset;

    always @(posedge tx_sclk) begin
        if (tx_rst) begin
            strobe_seen <= 1'b0;
            strobe_last <= 1'b0;
        end else begin
            strobe_seen <= phase_alt ? capture_rise_strobe : capture_fall_strobe;
            strobe_last <= strobe_seen;
        end
        seen_slot   <= phase_alt ? capture_rise_slot   : capture_fall_slot;
        seen_offset <= phase_alt ? capture_rise_offset : capture_fall_offset;
    end

    // A load waits until load_slot, and load_fetch a cycle behind it, were
    // formed from the capture set and the constant of the final phase_alt.
    // In the other phase the falling-edge set takes the strobe 1 ns before
    // the next launch, with a hold margin that no check covers.
    reg        seen_settled;
    reg        sum_settled;
    reg        load_settled;

    always @(posedge tx_sclk) begin
        if (tx_rst) begin
            seen_settled <= 1'b0;
            sum_settled  <= 1'b0;
            load_settled <= 1'b0;
        end else begin
            seen_settled <= phase_ready;
            sum_settled  <= seen_settled;
            load_settled <= sum_settled;
        end
    end

    wire [31:0] add_slot   = phase_alt ? RISE_SLOT[31:0]  : FALL_SLOT[31:0];
    wire [7:0]  add_offset = phase_alt ? RISE_OFFSET[7:0] : FALL_OFFSET[7:0];

    reg        load_event;
    reg [31:0] sum_slot;
    reg [7:0]  sum_offset;
    reg [31:0] load_slot;
    reg [6:0]  load_offset;
    reg [15:0] load_fetch;

    wire       sum_wrap = sum_offset >= 8'd66;

    always @(posedge tx_sclk) begin
        if (tx_rst)
            load_event <= 1'b0;
        else
            load_event <= strobe_seen && !strobe_last && load_settled && !fallback;
        sum_slot    <= seen_slot + add_slot;
        sum_offset  <= {1'b0, seen_offset} + add_offset;
        load_slot   <= sum_slot + {31'd0, sum_wrap};
        load_offset <= sum_wrap ? sum_offset[6:0] - 7'd66 : sum_offset[6:0];
        load_fetch  <= load_slot[15:0] + ((load_offset >= 7'd60) ? 16'd2 : 16'd1);
    end

    // ------------------------------------------------------------------------
    // Counter
    // ------------------------------------------------------------------------
    // The offset is always even, because the bits leave in pairs on the
    // edges of tx_eclk. An odd load value is reported as a mismatch.
    reg  [31:0] slot;
    reg  [6:0]  offset;

    wire        wraps      = offset >= 7'd62;
    wire [6:0]  offset_run = wraps ? offset - 7'd62 : offset + 7'd4;
    wire        load_odd   = load_offset[0] || load_offset > 7'd65;
    wire        load       = load_event && !tb_loaded && !load_odd;
    wire [6:0]  offset_new = load ? load_offset : offset_run;

    always @(posedge tx_sclk) begin
        if (tx_rst) begin
            slot       <= 32'd0;
            offset     <= 7'd0;
            symbol     <= 6'd0;
            prefetch   <= 1'b0;
            fetch      <= 1'b0;
            turn       <= 1'b0;
            fetch_slot <= 16'd1;
        end else begin
            if (load)
                slot <= load_slot;
            else if (wraps)
                slot <= slot + 32'd1;

            if (load)
                fetch_slot <= load_fetch;
            else if (fetch)
                fetch_slot <= fetch_slot + 16'd1;

            // word m + 1 is fetched at symbol 28 or 29 of word m, two cycles
            // before its first bits are needed, and looked up one cycle earlier
            offset   <= offset_new;
            symbol   <= offset_new[6:1];
            prefetch <= (offset_new == 7'd52) || (offset_new == 7'd54);
            fetch    <= (offset_new == 7'd56) || (offset_new == 7'd58);
            turn     <= offset_new >= 7'd62;
        end
    end

    // ------------------------------------------------------------------------
    // Load and compare
    // ------------------------------------------------------------------------
    // A later strobe is compared one cycle after its event, with the count
    // that the event cycle produced.
    reg        check;
    reg [31:0] check_slot;
    reg [6:0]  check_offset;

    always @(posedge tx_sclk) begin
        if (tx_rst) begin
            check       <= 1'b0;
            tb_loaded   <= 1'b0;
            tb_mismatch <= 1'b0;
            use_core    <= 1'b0;
        end else begin
            check <= load_event && tb_loaded;

            if (fallback)
                tb_loaded <= 1'b0;
            else if (load)
                tb_loaded <= 1'b1;

            // the flag is written every cycle, so its flip-flop has no
            // constant data input that the packer would pair with a driver
            tb_mismatch <= tb_mismatch || (load_event && !tb_loaded && load_odd) ||
                           (check && (slot != check_slot || offset != check_offset));

            use_core <= (tb_loaded || load) && !fallback;
        end
        check_slot   <= load_slot;
        check_offset <= load_offset;
    end

endmodule

`default_nettype wire
