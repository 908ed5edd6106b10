// ============================================================================
// xbar_ctrl.v - crossbar map arming, window check and switch
// ============================================================================
`include "lane_defs.vh"

module xbar_ctrl (
    input              clk,
    input              rst,
    input      [15:0]  marker_period,

    input      [31:0]  next_map,
    input              arm,
    input      [2:0]   clear,
    output reg         pending,
    output reg         accepted,
    output reg         refused,
    output reg         busy_refused,
    output reg [2:0]   refusing_lane,
    output reg [2:0]   cause,
    output reg [7:0]   lane_refused,

    input              bus_valid,
    input      [2:0]   bus_lane,
    input      [15:0]  bus_slot,
    input      [6:0]   bus_phase,
    input              bus_marker,
    input      [7:0]   marker_locked,

    input      [23:0]  lane_src,
    input      [159:0] lane_offset,
    input      [127:0] lane_delay,
    input      [7:0]   lane_switch_busy,
    input      [7:0]   lane_changing,

    output reg [7:0]   switch_arm,
    output reg [23:0]  switch_src,
    output reg [159:0] switch_offset,
    output reg [7:0]   held
);

    localparam [2:0] CAUSE_UNLOCKED = 3'd1;
    localparam [2:0] CAUSE_BELOW    = 3'd2;
    localparam [2:0] CAUSE_ABOVE    = 3'd3;
    localparam [2:0] CAUSE_STEPPING = 3'd4;

    // -----------------------------------------------------------------------
    // Last tagged marker of each input lane
    // -----------------------------------------------------------------------
    // Kept in a small LUT RAM with one read port per use. A lane is marker
    // locked only after it tagged a marker, so unwritten entries are never
    // read for a locked lane.
    reg  [22:0] last_marker [0:7];
    wire [2:0]  source_old;
    wire [2:0]  source_new;

    always @(posedge clk)
        if (bus_valid && bus_marker)
            last_marker[bus_lane] <= {bus_slot, bus_phase};

    wire [22:0] marker_old       = last_marker[source_old];
    wire [22:0] marker_new       = last_marker[source_new];
    wire [15:0] bus_lane_slot    = last_marker[bus_lane][22:7];

    // -----------------------------------------------------------------------
    // Reference lane and mid-interval trigger
    // -----------------------------------------------------------------------
    // The reference is the lowest marker-locked lane. A record is tested as
    // the reference's own, so the lane's marker is read by bus_lane and the
    // lock flags do not reach the memory address.
    integer   n;

    wire [7:0]  lanes_below = (8'd1 << bus_lane) - 8'd1;
    wire        is_reference = marker_locked[bus_lane] && (marker_locked & lanes_below) == 8'd0;

    // The trigger is registered, so the check starts one cycle after the
    // record and the marker read, adder and compare end on a flip-flop.
    wire [15:0] half_period = marker_period >> 1;
    wire [15:0] middle      = bus_lane_slot + half_period;
    reg         at_middle;

    always @(posedge clk)
        if (rst)
            at_middle <= 1'b0;
        else
            at_middle <= bus_valid && is_reference && bus_slot == middle;

    // -----------------------------------------------------------------------
    // Lane check, three cycles per output lane
    // -----------------------------------------------------------------------
    // Cycle 0 reads both markers, cycle 1 forms the skew against both window
    // bounds and takes the lane's offset and delay, and cycle 2 adds them up
    // and compares. Each cycle holds one carry chain. The inputs of each lane
    // are picked with a one-hot copy of lane, which keeps the select two LUT
    // levels deep, and map_source follows lane one cycle ahead.
    reg        checking;
    reg [2:0]  lane;
    reg [7:0]  lane_select;
    reg [1:0]  stage;
    reg [31:0] map;
    reg [2:0]  map_source;
    reg [7:0]  changing;

    reg [2:0]  lane_source;
    reg [19:0] lane_offset_now;
    reg [15:0] lane_delay_now;
    integer    k;

    always @* begin
        lane_source     = 3'd0;
        lane_offset_now = 20'd0;
        lane_delay_now  = 16'd0;
        for (k = 0; k < 8; k = k + 1) begin
            lane_source     = lane_source     | (lane_src[3*k +: 3]      & {3{lane_select[k]}});
            lane_offset_now = lane_offset_now | (lane_offset[20*k +: 20] & {20{lane_select[k]}});
            lane_delay_now  = lane_delay_now  | (lane_delay[16*k +: 16]  & {16{lane_select[k]}});
        end
    end

    assign source_old = lane_source;
    assign source_new = map_source;

    // carry-save layer, so that three operands need one carry chain
    function [47:0] save(input [23:0] a, input [23:0] b, input [23:0] c);
        save = {a ^ b ^ c, (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    endfunction

    reg               check_change;
    reg               check_locked;
    reg               check_busy;
    reg               check_stepping;
    reg signed [15:0] slot_diff;
    reg signed [7:0]  phase_diff;
    reg        [19:0] offset_old;
    reg        [23:0] offset_delay;
    reg        [19:0] skew;
    reg        [23:0] skew_low;
    reg        [23:0] skew_high;
    reg               any_failed;
    reg               any_busy;

    // skew as 64 x slot difference + 2 x slot difference + phase difference
    wire [23:0] skew_64    = {{2{slot_diff[15]}}, slot_diff, 6'd0};
    wire [23:0] skew_2     = {{7{slot_diff[15]}}, slot_diff, 1'b0};
    wire [23:0] skew_phase = {{16{phase_diff[7]}}, phase_diff};
    wire [47:0] skew_saved = save(skew_64, skew_2, skew_phase);
    wire [47:0] low_saved  = save(skew_saved[47:24], skew_saved[23:0], -`LAT_S);
    wire [47:0] high_saved = save(skew_saved[47:24], skew_saved[23:0], `DT_MAX);

    // With W = D + O', W < -S when D + O - (skew - S) < 0, and W > DT_MAX when
    // D + O - (skew + DT_MAX) - 1 >= 0. No operand comes near 2^23, so the
    // sign bit of each difference is the outcome and no overflow term is
    // needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] below_sum  = offset_delay - skew_low;
    wire [23:0] above_sum  = offset_delay + ~skew_high;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [19:0] offset_new = offset_old - skew;
    wire        below      = below_sum[23];
    wire        above      = !above_sum[23];

    always @(posedge clk) begin
        check_change <= source_new != source_old;
        check_locked <= marker_locked[source_new] && marker_locked[source_old];
        check_busy   <= lane_switch_busy[lane];
        check_stepping <= lane_changing[lane];
        slot_diff    <= marker_new[22:7] - marker_old[22:7];
        phase_diff   <= {1'b0, marker_new[6:0]} - {1'b0, marker_old[6:0]};
        offset_old   <= lane_offset_now;
        offset_delay <= {{4{lane_offset_now[19]}}, lane_offset_now} + {8'd0, lane_delay_now};
        skew         <= skew_saved[43:24] + skew_saved[19:0];
        skew_low     <= low_saved[47:24] + low_saved[23:0];
        skew_high    <= high_saved[47:24] + high_saved[23:0];
    end

    // -----------------------------------------------------------------------
    // Switches the rings give up
    // -----------------------------------------------------------------------
    // A ring drops an armed switch when neither source shows a marker for
    // 65,536 records: its busy flag falls with the old source kept. That lane
    // is then reported as refused for an unlocked source.
    //
    // The lane's source is compared with the new source taken at the arm,
    // because the evaluation of a map that stays pending rewrites switch_src
    // while the switch before it is still completing.
    reg [7:0]  awaiting;
    reg [7:0]  seen_busy;
    reg [23:0] armed_src;
    reg [7:0]  dropped;
    reg [2:0]  dropped_lane;
    integer    m, q;

    always @* begin
        dropped      = 8'd0;
        dropped_lane = 3'd0;
        for (m = 7; m >= 0; m = m - 1)
            if (awaiting[m] && seen_busy[m] && !lane_switch_busy[m]
                && lane_src[3*m +: 3] != armed_src[3*m +: 3]) begin
                dropped[m]   = 1'b1;
                dropped_lane = m[2:0];
            end
    end

    always @(posedge clk) begin
        if (rst) begin
            awaiting  <= 8'd0;
            seen_busy <= 8'd0;
            armed_src <= 24'd0;
        end else begin
            seen_busy <= (seen_busy | (awaiting & lane_switch_busy)) & ~switch_arm;
            awaiting  <= (awaiting & ~(seen_busy & ~lane_switch_busy)) | switch_arm;
            for (q = 0; q < 8; q = q + 1)
                if (switch_arm[q])
                    armed_src[3*q +: 3] <= switch_src[3*q +: 3];
        end
    end

    // -----------------------------------------------------------------------
    // Lanes held by a map
    // -----------------------------------------------------------------------
    // A lane whose source the pending map changes is held from the arm on,
    // and after acceptance until its switch completes or is given up. Steps
    // and ramps are refused on a held lane.
    reg [7:0] map_changes;

    always @* begin
        for (n = 0; n < 8; n = n + 1)
            map_changes[n] = map[4*n +: 3] != lane_src[3*n +: 3];
    end

    always @(posedge clk)
        if (rst)
            held <= 8'd0;
        else
            held <= (pending ? map_changes : 8'd0) | awaiting | switch_arm;

    // -----------------------------------------------------------------------
    // Arming, outcome and switch
    // -----------------------------------------------------------------------
    wire start     = pending && !checking && at_middle;
    wire step      = checking && stage == 2'd2;
    wire last_step = step && lane == 3'd7;
    integer j;

    always @(posedge clk) begin
        if (rst) begin
            busy_refused  <= 1'b0;
            checking      <= 1'b0;
            lane          <= 3'd0;
            lane_select   <= 8'd1;
            stage         <= 2'd0;
            map           <= 32'h7654_3210;
            map_source    <= 3'd0;
            changing      <= 8'd0;
            any_busy      <= 1'b0;
            switch_src    <= 24'd0;
            switch_offset <= 160'd0;
        end else begin
            if (clear[2])
                busy_refused <= 1'b0;
            if (arm && pending)
                busy_refused <= 1'b1;
            else if (arm)
                map <= next_map;

            if (start) begin
                checking    <= 1'b1;
                lane        <= 3'd0;
                lane_select <= 8'd1;
                map_source  <= map[2:0];
                stage       <= 2'd0;
                changing    <= 8'd0;
                any_busy    <= 1'b0;
            end
            if (checking)
                stage <= stage == 2'd2 ? 2'd0 : stage + 2'd1;
            if (step) begin
                lane        <= lane + 3'd1;
                lane_select <= {lane_select[6:0], lane_select[7]};
                for (j = 0; j < 8; j = j + 1)
                    if (lane == j[2:0]) begin
                        map_source                <= map[4*((j+1)%8) +: 3];
                        changing[j]               <= check_change;
                        switch_src[3*j +: 3]      <= source_new;
                        switch_offset[20*j +: 20] <= offset_new;
                    end
                if (check_change && check_busy)
                    any_busy <= 1'b1;
            end
            if (last_step)
                checking <= 1'b0;
        end
    end

    // The window compare ends in a carry chain late in the cycle. Every
    // register it reaches is computed for each outcome (pass, below, above)
    // and picked by the two sign bits, so only one LUT level follows the
    // chain. The kept wires stop synthesis from merging the compare back.
    reg  [77:0] outcome;
    integer     w;

    always @* begin
        for (w = 0; w < 3; w = w + 1) begin : outcomes
            reg fail, fail_below, fail_above;
            reg next_pending, next_accepted, next_refused, next_failed;
            reg [2:0] next_lane, next_cause;
            reg [7:0] next_refused_lanes, next_arm;

            fail_below = w == 1;
            fail_above = w == 2;
            fail       = check_change && (!check_locked || fail_below || fail_above || check_stepping);

            next_pending       = pending || arm;
            next_accepted      = accepted && !clear[0];
            next_refused       = refused && !clear[1];
            next_failed        = start ? 1'b0 : any_failed;
            next_lane          = refusing_lane;
            next_cause         = cause;
            next_refused_lanes = dropped;
            next_arm           = 8'd0;

            if (dropped != 8'd0) begin
                next_accepted = 1'b0;
                next_refused  = 1'b1;
                next_lane     = dropped_lane;
                next_cause    = CAUSE_UNLOCKED;
            end
            if (step && fail) begin
                next_failed        = 1'b1;
                next_refused_lanes = next_refused_lanes | lane_select;
                if (!any_failed) begin
                    next_lane  = lane;
                    next_cause = !check_locked ? CAUSE_UNLOCKED
                               : fail_below ? CAUSE_BELOW
                               : fail_above ? CAUSE_ABOVE : CAUSE_STEPPING;
                end
            end
            if (last_step) begin
                if (any_failed || fail) begin
                    next_pending = 1'b0;
                    next_refused = 1'b1;
                end else if (!(any_busy || (check_change && check_busy))) begin
                    next_pending  = 1'b0;
                    next_accepted = 1'b1;
                    next_arm      = changing | {check_change, 7'd0};
                end
            end

            outcome[26*w +: 26] = {next_pending, next_accepted, next_refused, next_failed, next_lane, next_cause,
                                   next_refused_lanes, next_arm};
        end
    end

    (* keep *) wire [25:0] outcome_pass  = outcome[25:0];
    (* keep *) wire [25:0] outcome_below = outcome[51:26];
    (* keep *) wire [25:0] outcome_above = outcome[77:52];
    wire [25:0] outcome_now = below ? outcome_below : above ? outcome_above : outcome_pass;

    always @(posedge clk)
        if (rst)
            {pending, accepted, refused, any_failed, refusing_lane, cause, lane_refused, switch_arm} <= 26'd0;
        else
            {pending, accepted, refused, any_failed, refusing_lane, cause, lane_refused, switch_arm} <= outcome_now;

endmodule
