// ============================================================================
// ring_control.v - delay, steps and ramps of one output lane
// ============================================================================
`include "lane_defs.vh"

// abort is the register block's name for the CHANGE_CTRL abort bit
/* verilator lint_off SYMRSVDWORD */
module ring_control (
    input                 clk,
    input                 rst,
    input                 accept,            // arm checked and taken
    input                 accept_ramp,
    input          [15:0] accept_target,
    input                 abort,
    output                busy,
    output         [15:0] target,
    output                divide_want,
    input                 divide_start,
    input                 divide_done,
    input                 offset_load,       // switch done, total follows
    input          [15:0] offset_quot,       // (L + D + O') div 66
    input          [6:0]  offset_rem,
    output         [15:0] delay,
    output         [15:0] quot,              // (L + D + O) div 66
    output         [6:0]  rem,
    output                step_pending,
    output                ramp_pending,
    output                ramp_running,
    output reg            change_done,

    input                 word_start,
    input                 search_hit,
    output                place,             // hit taken, the first change placed
    input          [22:0] place_gap,         // gap_ahead after a hit
    output reg     [22:0] gap_ahead,
    output                ramp_next,
    input          [22:0] start_gap,         // gap_ahead after a start

    output                change_now,        // in the start cycle, with the terms below
    output                change_zero,       // the change lands on bit 0
    output                change_ramp,
    input                 ramp_up,           // for the lane that starts
    input                 ramp_last,
    input          [15:0] change_delay,      // D and L + D + O after the change,
    input          [15:0] change_quot,       // for the lane that starts
    input          [6:0]  change_rem,
    output reg            word_change,
    output reg     [6:0]  word_bit,
    output reg            word_ramp,         // with word_change, one bit and no second read
    output reg            word_up,           // the one-bit change adds a bit of delay
    output reg            word_search
);
/* verilator lint_on SYMRSVDWORD */

    localparam integer LAT_QUOT = `LAT_L / 66;
    localparam integer LAT_REM  = `LAT_L % 66;

    localparam [1:0] CH_IDLE = 2'd0, CH_DIVIDE = 2'd1, CH_SEARCH = 2'd2, CH_SCHEDULED = 2'd3;

    reg  [1:0]  ch_state;
    reg         ch_ramp;
    reg  [15:0] ch_target;
    reg         ramp_started;
    reg         abort_hold;
    reg         div_job;

    reg  [15:0] delay_r;
    reg  [15:0] total_quot;
    reg  [6:0]  total_rem;

    assign delay        = delay_r;
    assign quot         = total_quot;
    assign rem          = total_rem;
    assign busy         = ch_state != CH_IDLE;
    assign target       = ch_target;
    assign divide_want  = ch_state == CH_DIVIDE && !div_job;
    assign step_pending = ch_state != CH_IDLE && !ch_ramp;
    assign ramp_pending = ch_state != CH_IDLE && ch_ramp && !ramp_started;
    assign ramp_running = ch_state != CH_IDLE && ch_ramp && ramp_started;

    // ------------------------------------------------------------------------
    // Word boundary: step and ramp changes
    // ------------------------------------------------------------------------
    // The word's changes are decided in its start cycle. gap_ahead counts
    // the bits from the first bit of the lane's next word to the next
    // change, so no adder lies before the decision.
    reg         ahead_due;
    reg         ahead_fresh;

    // due flag, one cycle behind gap_ahead
    always @(posedge clk)
        ahead_due <= gap_ahead[22:7] == 16'd0 && gap_ahead[6:0] < 7'd66;

    // A gap placed in the cycle before a word start is not due in that word,
    // because a change lies two words after its marker at the earliest.
    wire [6:0]  change_bit = gap_ahead[6:0];
    assign      change_now = word_start && !abort_hold && ch_state == CH_SCHEDULED &&
                             ahead_due && ahead_fresh;

    // A change of one bit is served from the read at the old delay.
    wire        one_bit    = ch_ramp || ramp_last;

    assign      change_zero = change_bit == 7'd0;
    assign      change_ramp = ch_ramp;

    // the hit is placed one cycle after it is found
    reg         hit_r;

    always @(posedge clk)
        hit_r <= !rst && search_hit;

    assign      place      = hit_r && ch_state == CH_SEARCH;
    assign      ramp_next  = change_now && ch_ramp && !ramp_last;

    always @(posedge clk) begin
        if (place)
            gap_ahead <= place_gap;
        else if (word_start)
            gap_ahead <= start_gap;
        ahead_fresh <= !(place || word_start);
    end

    always @(posedge clk) begin
        change_done <= 1'b0;
        if (rst) begin
            ch_state     <= CH_IDLE;
            ch_ramp      <= 1'b0;
            ramp_started <= 1'b0;
            abort_hold   <= 1'b0;
            div_job      <= 1'b0;
            delay_r      <= 16'd0;
            total_quot   <= LAT_QUOT[15:0];
            total_rem    <= LAT_REM[6:0];
        end else begin
            if (abort)
                abort_hold <= 1'b1;

            if (accept) begin
                ch_state       <= accept_ramp ? CH_SEARCH : CH_DIVIDE;
                ch_ramp        <= accept_ramp;
                ch_target      <= accept_target;
                ramp_started   <= 1'b0;
            end

            // Division of the step target. A result whose step was aborted
            // meanwhile is dropped.
            if (divide_start)
                div_job <= 1'b1;
            if (divide_done && div_job) begin
                div_job <= 1'b0;
                if (ch_state == CH_DIVIDE)
                    ch_state <= CH_SEARCH;
            end

            // marker found: place the first change
            if (place)
                ch_state <= CH_SCHEDULED;

            // word boundary
            if (word_start) begin
                if (abort_hold) begin
                    abort_hold <= 1'b0;
                    if (ch_state != CH_IDLE) begin
                        ch_state <= CH_IDLE;
                        div_job  <= 1'b0;
                    end
                end else if (change_now) begin
                    delay_r      <= change_delay;
                    total_quot   <= change_quot;
                    total_rem    <= change_rem;
                    ramp_started <= 1'b1;
                    if (!ch_ramp || ramp_last) begin
                        ch_state    <= CH_IDLE;
                        change_done <= 1'b1;
                    end
                end
            end

            if (offset_load) begin
                total_quot <= offset_quot;
                total_rem  <= offset_rem;
            end
        end
    end

    // flags of the word
    always @(posedge clk) begin
        if (rst)
            word_change <= 1'b0;
        else if (word_start)
            word_change <= change_now && change_bit != 7'd0;
        if (word_start) begin
            word_search <= !abort_hold && ch_state == CH_SEARCH;
            word_bit    <= change_bit;
            word_ramp   <= one_bit;
            word_up     <= ramp_up;
        end
    end

endmodule
