// ============================================================================
// gen_skew.v - marker arrival times and lane skew of one direction
// ============================================================================
`include "lane_defs.vh"

module gen_skew (
    input              clk,
    input              rst,
    input      [15:0]  marker_period,

    // tagged records from the checker's marker engine
    input              bus_valid,
    input      [2:0]   bus_lane,
    input      [15:0]  bus_slot,
    input      [6:0]   bus_phase,
    input              bus_marker,
    input      [7:0]   marker_locked,

    // generated markers
    input              gen_marker,

    // register window of the direction, offset from its base
    input              req,
    input              we,
    input      [10:0]  addr,
    output reg         ack,
    output reg         err,
    output reg [31:0]  rdata
);

    // -----------------------------------------------------------------------
    // Extended slot
    // -----------------------------------------------------------------------
    // Slots arrive in order, so a slot below the last one is a wrap of the
    // 16-bit count. Times are kept modulo 2^26 bits. A lane is compared only
    // while lane 0 is LOCKED, so lane 0's last tagged marker is at most four
    // intervals old, a true difference stays within 4.5 marker intervals
    // (below 2^25 bits) and the modular one is exact.
    reg [8:0]  epoch;
    reg [15:0] last_slot;

    wire [8:0] epoch_now = bus_slot < last_slot ? epoch + 9'd1 : epoch;

    always @(posedge clk) begin
        if (rst) begin
            epoch     <= 9'd0;
            last_slot <= 16'd0;
        end else if (bus_valid) begin
            epoch     <= epoch_now;
            last_slot <= bus_slot;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: arrival time of a tagged marker
    // -----------------------------------------------------------------------
    wire [24:0] slot_ext = {epoch_now, bus_slot};

    reg         s1_marker;
    reg [2:0]   s1_lane;
    reg [15:0]  s1_slot;
    reg [6:0]   s1_phase;
    reg [25:0]  s1_time;

    always @(posedge clk) begin
        s1_lane  <= bus_lane;
        s1_slot  <= bus_slot;
        s1_phase <= bus_phase;
        s1_time  <= {slot_ext[19:0], 6'd0} + {slot_ext, 1'b0} + {19'd0, bus_phase};
        if (rst)
            s1_marker <= 1'b0;
        else
            s1_marker <= bus_valid && bus_marker;
    end

    // -----------------------------------------------------------------------
    // Stage 2: skew against lane 0
    // -----------------------------------------------------------------------
    // A lane's marker is compared with the last marker of lane 0. When lane 0
    // has not yet sent the marker of the same index, or missed it, its last
    // one is a whole interval older and the difference is folded back by one
    // interval. A difference outside (-H, 3H] means lane 0 missed two markers
    // or more, and the lane keeps its last skew without a new measurement.
    // Lane 0 stops being the reference as soon as it leaves LOCKED, through a
    // block lock loss as well as a fourth miss, and after a reset it is none
    // until its first tagged marker. Otherwise an open lane 0 would be taken
    // as a reference of ever older markers, which the 2^26 wrap brings back
    // into the window after 62 intervals at P_M = 16,384.
    reg  [25:0] reference;
    reg         reference_seen;

    // Half an interval in bits, 33 x P_M, registered: the period changes
    // only by a register write, and its adder stays off the window compare.
    reg  [22:0] half;
    wire [23:0] interval = {half, 1'b0};

    always @(posedge clk)
        half <= {2'd0, marker_period, 5'd0} + {7'd0, marker_period};
    wire signed [25:0] difference = $signed(s1_time - reference);

    reg               s2_marker;
    reg  [2:0]        s2_lane;
    reg               s2_compared;
    reg  signed [25:0] s2_difference;

    always @(posedge clk) begin
        s2_lane       <= s1_lane;
        s2_difference <= difference;
        s2_compared   <= reference_seen && s1_lane != 3'd0;
        if (rst) begin
            s2_marker      <= 1'b0;
            reference      <= 26'd0;
            reference_seen <= 1'b0;
        end else begin
            s2_marker <= s1_marker;
            if (s1_marker && s1_lane == 3'd0) begin
                reference      <= s1_time;
                reference_seen <= 1'b1;
            end else if (!marker_locked[0]) begin
                reference_seen <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: fold and keep
    // -----------------------------------------------------------------------
    reg  signed [25:0] limit_s;
    wire signed [25:0] half_s    = $signed({3'd0, half});

    always @(posedge clk)
        limit_s <= $signed({2'd0, half, 1'b0}) + half_s;
    wire               in_window = s2_difference > -half_s && s2_difference <= limit_s;
    wire signed [25:0] folded    = s2_difference > half_s ? s2_difference - $signed({2'd0, interval})
                                                          : s2_difference;

    reg  [25:0] skew         [0:7];
    reg  [15:0] measurements [0:7];
    reg  [22:0] position     [0:7];
    reg  [7:0]  skew_valid;
    reg  [15:0] generated;

    integer n;

    always @(posedge clk) begin
        if (rst) begin
            for (n = 0; n < 8; n = n + 1) begin
                skew[n]         <= 26'd0;
                measurements[n] <= 16'd0;
                position[n]     <= 23'd0;
            end
            skew_valid <= 8'd0;
            generated  <= 16'd0;
        end else begin
            if (gen_marker)
                generated <= generated + 16'd1;

            if (s1_marker)
                position[s1_lane] <= {s1_phase, s1_slot};

            if (s2_marker && (s2_lane == 3'd0 || (s2_compared && in_window))) begin
                skew[s2_lane]         <= s2_lane == 3'd0 ? 26'd0 : folded;
                skew_valid[s2_lane]   <= 1'b1;
                measurements[s2_lane] <= measurements[s2_lane] + 16'd1;
            end

            // a lane without marker lock, or lane 0 without it, has no skew
            for (n = 0; n < 8; n = n + 1)
                if (!marker_locked[n] || !marker_locked[0])
                    skew_valid[n] <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------
    // 0x000 SKEW_VALID, 0x004 GEN_MARKERS, lane i at 0x100 + 0x10 i:
    // SKEW, SKEW_COUNT, MARKER_POS. Every register is read-only.
    wire [2:0] lane_index = addr[6:4];
    wire       is_global  = addr[10:3] == 8'd0;
    wire       is_lane    = addr[10:7] == 4'd2 && addr[3:2] != 2'd3;
    wire       mapped     = addr[1:0] == 2'd0 && (is_global || is_lane);

    reg [31:0] value;

    always @* begin
        value = 32'd0;
        if (is_global)
            value = addr[2] ? {16'd0, generated} : {24'd0, skew_valid};
        else
            case (addr[3:2])
                2'd0:    value = {{6{skew[lane_index][25]}}, skew[lane_index]};
                2'd1:    value = {16'd0, measurements[lane_index]};
                default: value = {9'd0, position[lane_index]};
            endcase
    end

    // writes are acknowledged and ignored
    always @(posedge clk) begin
        rdata <= req && !we && mapped ? value : 32'd0;
        err   <= !mapped;
        ack   <= req;
    end

endmodule
