// ============================================================================
// marker_in.v - input marker lock, BIP check and tagging
// ============================================================================
`include "lane_defs.vh"

module marker_in (
    input              clk,
    input              rst,
    input      [15:0]  marker_period,

    input              rec_valid,
    input      [2:0]   rec_lane,
    input      [15:0]  rec_slot,
    input              rec_locked,
    input      [6:0]   rec_phase,
    input      [65:0]  rec_block,

    output reg         bus_valid,
    output reg [2:0]   bus_lane,
    output reg [15:0]  bus_slot,
    output reg         bus_locked,
    output reg [6:0]   bus_phase,
    output reg [65:0]  bus_block,
    output reg         bus_marker,

    output reg [7:0]   block_locked,
    output     [7:0]   marker_locked,
    output reg [55:0]  lane_phase,

    output reg         event_valid,
    output reg [2:0]   event_lane,
    output reg         event_marker,
    output reg         event_bip_error,
    output reg         event_lock_loss,
    output reg [7:0]   event_syndrome
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] LOCKED  = 2'd2;

    // -----------------------------------------------------------------------
    // Block functions
    // -----------------------------------------------------------------------
    function [7:0] block_bip;
        input [65:0] block;
        integer n;
        begin
            block_bip    = 8'd0;
            block_bip[3] = block[0];
            block_bip[4] = block[1];
            for (n = 2; n < 66; n = n + 1)
                block_bip[(n - 2) % 8] = block_bip[(n - 2) % 8] ^ block[n];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: match and block BIP
    // -----------------------------------------------------------------------
    wire rec_match = rec_block[1:0]   == `SYNC_CTRL
                  && rec_block[9:2]   == `MARKER_M0
                  && rec_block[25:18] == `MARKER_M2
                  && rec_block[41:34] == ~`MARKER_M0
                  && rec_block[57:50] == ~`MARKER_M2
                  && rec_block[49:42] == ~rec_block[17:10];

    reg        s1_valid;
    reg [2:0]  s1_lane;
    reg [15:0] s1_slot;
    reg        s1_locked;
    reg [6:0]  s1_phase;
    reg [65:0] s1_block;
    reg        s1_match;
    reg [7:0]  s1_bip;

    reg [15:0] lock_state;
    reg [127:0] expect_slot;
    reg [15:0] miss_count;
    reg [63:0] bip_acc;

    // The lane's state is read with the record, a cycle before its update.
    // That is exact because one lane's records are at least eight cycles
    // apart, which the assertion below checks in simulation.
    reg [1:0]  s1_state;
    reg [15:0] s1_expect;
    reg [1:0]  s1_misses;
    reg [7:0]  s1_bip_acc;
    reg        s1_at_expect;

    always @(posedge clk) begin
        s1_lane   <= rec_lane;
        s1_slot   <= rec_slot;
        s1_locked <= rec_locked;
        s1_phase  <= rec_phase;
        s1_block  <= rec_block;
        s1_match  <= rec_match;
        s1_bip    <= block_bip(rec_block);
        s1_state     <= lock_state[2*rec_lane +: 2];
        s1_expect    <= expect_slot[16*rec_lane +: 16];
        s1_misses    <= miss_count[2*rec_lane +: 2];
        s1_bip_acc   <= bip_acc[8*rec_lane +: 8];
        s1_at_expect <= rec_slot == expect_slot[16*rec_lane +: 16];
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= rec_valid;
    end

    // -----------------------------------------------------------------------
    // Lane state
    // -----------------------------------------------------------------------
`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && rec_valid && s1_valid && rec_lane == s1_lane)
            $error("marker_in: two records of lane %0d in consecutive cycles", rec_lane);
`endif

    wire [1:0]  state_now  = s1_state;
    wire [15:0] expect_now = s1_expect;
    wire [1:0]  misses_now = s1_misses;
    wire [7:0]  bip_now    = s1_bip_acc;
    wire        at_expect  = s1_at_expect;
    wire [15:0] expect_new = s1_slot + marker_period;
    wire [7:0]  syndrome   = s1_block[33:26] ^ bip_now;

    reg [1:0]  state_next;
    reg [15:0] expect_next;
    reg [1:0]  misses_next;
    reg [7:0]  bip_next;
    reg        tag;
    reg        loss;

    always @* begin
        state_next  = state_now;
        expect_next = expect_now;
        misses_next = misses_now;
        bip_next    = bip_now ^ s1_bip;
        tag         = 1'b0;
        loss        = 1'b0;

        if (!s1_locked) begin
            state_next = HUNT;
            loss       = state_now == LOCKED;
        end else begin
            case (state_now)
                HUNT:
                    if (s1_match) begin
                        state_next  = CONFIRM;
                        expect_next = expect_new;
                        bip_next    = s1_bip;
                    end

                CONFIRM:
                    if (at_expect && s1_match) begin
                        state_next  = LOCKED;
                        expect_next = expect_new;
                        misses_next = 2'd0;
                        bip_next    = s1_bip;
                        tag         = 1'b1;
                    end else if (at_expect) begin
                        state_next  = HUNT;
                    end

                default:
                    if (at_expect) begin
                        expect_next = expect_new;
                        if (s1_match) begin
                            misses_next = 2'd0;
                            bip_next    = s1_bip;
                            tag         = 1'b1;
                        end else if (misses_now == 2'd3) begin
                            state_next  = HUNT;
                            loss        = 1'b1;
                        end else begin
                            misses_next = misses_now + 2'd1;
                        end
                    end
            endcase
        end
    end

    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            lock_state   <= 16'd0;
            expect_slot  <= 128'd0;
            miss_count   <= 16'd0;
            bip_acc      <= 64'd0;
            block_locked <= 8'd0;
            lane_phase   <= 56'd0;
        end else if (s1_valid) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (s1_lane == lane[2:0]) begin
                    lock_state[2*lane +: 2]    <= state_next;
                    expect_slot[16*lane +: 16] <= expect_next;
                    miss_count[2*lane +: 2]    <= misses_next;
                    bip_acc[8*lane +: 8]       <= bip_next;
                    block_locked[lane]         <= s1_locked;
                    lane_phase[7*lane +: 7]    <= s1_phase;
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_locked
            assign marker_locked[g] = lock_state[2*g +: 2] == LOCKED;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 2: tagged bus and events
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        bus_lane       <= s1_lane;
        bus_slot       <= s1_slot;
        bus_locked     <= s1_locked;
        bus_phase      <= s1_phase;
        bus_block      <= tag ? {s1_block[65:34], syndrome, s1_block[25:0]} : s1_block;
        bus_marker     <= s1_valid && tag;
        event_lane     <= s1_lane;
        event_marker   <= s1_valid && tag;
        event_syndrome <= syndrome;
        if (rst) begin
            bus_valid       <= 1'b0;
            event_valid     <= 1'b0;
            event_bip_error <= 1'b0;
            event_lock_loss <= 1'b0;
        end else begin
            bus_valid       <= s1_valid;
            event_valid     <= s1_valid;
            event_bip_error <= s1_valid && tag && syndrome != 8'd0;
            event_lock_loss <= s1_valid && loss;
        end
    end

endmodule
