// ============================================================================
// core_generator.v - generator and checker core of both directions
// ============================================================================
`include "lane_defs.vh"

module core_generator #(
    parameter [31:0] BUILD_ID = 32'h0000_0000
) (
    input         core_clk,
    input         core_rst,
    input  [15:0] marker_period,

    input         ab_run,
    input         ab_rec_valid,
    input  [2:0]  ab_rec_lane,
    input  [15:0] ab_rec_slot,
    input         ab_rec_locked,
    input  [6:0]  ab_rec_phase,
    input  [65:0] ab_rec_block,
    output        ab_tx_valid,
    output [2:0]  ab_tx_lane,
    output [15:0] ab_tx_slot,
    output [65:0] ab_tx_data,

    input         ba_run,
    input         ba_rec_valid,
    input  [2:0]  ba_rec_lane,
    input  [15:0] ba_rec_slot,
    input         ba_rec_locked,
    input  [6:0]  ba_rec_phase,
    input  [65:0] ba_rec_block,
    output        ba_tx_valid,
    output [2:0]  ba_tx_lane,
    output [15:0] ba_tx_slot,
    output [65:0] ba_tx_data,

    input         reg_req,
    input         reg_we,
    input  [15:0] reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output        reg_err,
    output [31:0] reg_rdata,

    output [7:0]  image_type,
    output [31:0] build_id,
    output [15:0] latency
);

    // A generated block of slot s takes the ring position of an input block
    // at T = 66 s with phase 0, so its first bit leaves the pins L + IO bits
    // after T = 66 s at D = 0.
    localparam [15:0] GENERATOR_LATENCY = `LAT_L + `LAT_IO;

    assign image_type = 8'd2;
    assign build_id   = BUILD_ID;
    assign latency    = GENERATOR_LATENCY;

    // -----------------------------------------------------------------------
    // Boundary registers
    // -----------------------------------------------------------------------
    // No reset here: core_rst travels through the same single register, so a
    // request in the first cycle after reset release is kept.
    reg        rst_q;
    reg [15:0] marker_period_q;
    reg        req_q;
    reg        we_q;
    reg [15:0] addr_q;
    reg [31:0] wdata_q;
    reg [1:0]  rec_valid_q;
    reg [5:0]  rec_lane_q;
    reg [31:0] rec_slot_q;
    reg [1:0]  rec_locked_q;
    reg [13:0] rec_phase_q;
    reg [131:0] rec_block_q;

    always @(posedge core_clk) begin
        rst_q           <= core_rst;
        marker_period_q <= marker_period;
        req_q           <= reg_req;
        we_q            <= reg_we;
        addr_q          <= reg_addr;
        wdata_q         <= reg_wdata;
        rec_valid_q     <= {ba_rec_valid, ab_rec_valid};
        rec_lane_q      <= {ba_rec_lane, ab_rec_lane};
        rec_slot_q      <= {ba_rec_slot, ab_rec_slot};
        rec_locked_q    <= {ba_rec_locked, ab_rec_locked};
        rec_phase_q     <= {ba_rec_phase, ab_rec_phase};
        rec_block_q     <= {ba_rec_block, ab_rec_block};
    end

    // Reset copies
    // The registers and each direction take their own copies, loaded from the
    // boundary inputs in the same cycle as rst_q, so that no reset net spans
    // the whole core.
    wire       regs_rst;
    wire [1:0] regs_direction_rst;
    wire [1:0] direction_rst;

    reset_copy regs_rst_copy (.clk (core_clk), .d (core_rst), .q (regs_rst));

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_reset
            wire run_in = r == 0 ? ab_run : ba_run;

            reset_copy regs_copy (.clk (core_clk), .d (core_rst || !run_in), .q (regs_direction_rst[r]));
            reset_copy core_copy (.clk (core_clk), .d (core_rst || !run_in), .q (direction_rst[r]));
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------
    // a map is never armed in this image
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  xbar_next;
    wire [1:0]   xbar_arm;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]   xbar_clear;
    wire [21:0]  xbar_status;
    wire [15:0]  xbar_refused_lanes;
    wire [47:0]  lane_src;
    wire [15:0]  block_locked;
    wire [15:0]  marker_locked;
    wire [111:0] lane_phase;
    wire [1:0]   event_valid;
    wire [5:0]   event_lane;
    wire [1:0]   event_marker;
    wire [1:0]   event_bip_error;
    wire [1:0]   event_lock_loss;
    wire [15:0]  event_syndrome;
    wire [31:0]  step_delay;
    wire [45:0]  step_pos;
    wire [31:0]  ramp_target;
    wire [31:0]  ramp_interval;
    wire [45:0]  ramp_pos;
    wire [15:0]  arm_step;
    wire [15:0]  arm_ramp;
    wire [15:0]  change_abort;
    wire [15:0]  rewrite_enable;
    wire [127:0] rewrite_lane;
    wire [511:0] damage_mask;
    wire [31:0]  damage_sync;
    wire [15:0]  damage_arm;
    wire [15:0]  damage_continuous;
    wire [255:0] out_delay;
    wire [319:0] out_offset;
    wire [15:0]  step_pending;
    wire [15:0]  ramp_pending;
    wire [15:0]  ramp_running;
    wire [15:0]  change_refused;
    wire [15:0]  change_done;
    wire [15:0]  damage_pending;
    wire [15:0]  word_fill;
    wire [15:0]  marker_started;

    wire        ack;
    wire        err;
    wire [31:0] rdata;

    wire        aux_req;
    wire        aux_we;
    wire [15:0] aux_addr;
    // every aux register of this image is read-only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] aux_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        aux_ack;
    wire        aux_err;
    wire [31:0] aux_rdata;

    wire        sched_req;
    wire [15:0] sched_addr;
    wire [31:0] sched_wdata;
    // no scheduler and no statistics in this image
    /* verilator lint_off UNUSEDSIGNAL */
    wire        sched_done;
    wire        sched_lost;
    wire [15:0] position_refused;
    wire [15:0] bip_error_sent;
    /* verilator lint_on UNUSEDSIGNAL */

    core_regs registers (
        .clk                (core_clk),
        .rst                (regs_rst),
        .direction_rst      (regs_direction_rst),
        .marker_period      (marker_period_q),
        .req                (req_q),
        .we                 (we_q),
        .addr               (addr_q),
        .wdata              (wdata_q),
        .ack                (ack),
        .err                (err),
        .rdata              (rdata),
        .aux_req            (aux_req),
        .aux_we             (aux_we),
        .aux_addr           (aux_addr),
        .aux_wdata          (aux_wdata),
        .aux_ack            (aux_ack),
        .aux_err            (aux_err),
        .aux_rdata          (aux_rdata),
        .sched_req          (sched_req),
        .sched_addr         (sched_addr),
        .sched_wdata        (sched_wdata),
        .sched_done         (sched_done),
        .sched_lost         (sched_lost),
        .xbar_next          (xbar_next),
        .xbar_arm           (xbar_arm),
        .xbar_clear         (xbar_clear),
        .xbar_status        (xbar_status),
        .xbar_refused_lanes (xbar_refused_lanes),
        .lane_src           (lane_src),
        .block_locked       (block_locked),
        .marker_locked      (marker_locked),
        .lane_phase         (lane_phase),
        .event_valid        (event_valid),
        .event_lane         (event_lane),
        .event_marker       (event_marker),
        .event_bip_error    (event_bip_error),
        .event_lock_loss    (event_lock_loss),
        .event_syndrome     (event_syndrome),
        .step_delay         (step_delay),
        .step_pos           (step_pos),
        .ramp_target        (ramp_target),
        .ramp_interval      (ramp_interval),
        .ramp_pos           (ramp_pos),
        .arm_step           (arm_step),
        .arm_ramp           (arm_ramp),
        .change_abort       (change_abort),
        .rewrite_enable     (rewrite_enable),
        .rewrite_lane       (rewrite_lane),
        .damage_mask        (damage_mask),
        .damage_sync        (damage_sync),
        .damage_arm         (damage_arm),
        .damage_continuous  (damage_continuous),
        .out_delay          (out_delay),
        .out_offset         (out_offset),
        .step_pending       (step_pending),
        .ramp_pending       (ramp_pending),
        .ramp_running       (ramp_running),
        .change_refused     (change_refused),
        .change_done        (change_done),
        .damage_pending     (damage_pending),
        .word_fill          (word_fill),
        .marker_started     (marker_started),
        .position_refused   (position_refused)
    );

    assign reg_ack   = ack;
    assign reg_err   = err;
    assign reg_rdata = rdata;

    // -----------------------------------------------------------------------
    // Directions
    // -----------------------------------------------------------------------
    // Direction d generates toward its transmit side on the slot timing of its
    // own records, and checks the records themselves, which carry the traffic
    // that the far endpoint returns. The input lane registers of the map show
    // the checker, so the marker engine inside the direction core, which only
    // sees generated records, reports nothing.
    wire [1:0]   tx_valid;
    wire [5:0]   tx_lane;
    wire [31:0]  tx_slot;
    wire [131:0] tx_data;
    wire [1:0]   skew_ack;
    wire [1:0]   skew_err;
    wire [63:0]  skew_rdata;

    // aux window: 0x4000 direction AB, 0x4800 direction BA
    wire [1:0]   skew_select = {aux_addr[15:11] == 5'b01001, aux_addr[15:11] == 5'b01000};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  generated_locked;
    wire [15:0]  generated_marker_locked;
    wire [111:0] generated_phase;
    wire [1:0]   generated_event_valid;
    wire [5:0]   generated_event_lane;
    wire [1:0]   generated_event_marker;
    wire [1:0]   generated_event_bip_error;
    wire [1:0]   generated_event_lock_loss;
    wire [15:0]  generated_event_syndrome;
    wire [131:0] checked_block;
    wire [1:0]   checked_locked;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_direction
            wire        gen_valid;
            wire [2:0]  gen_lane;
            wire [15:0] gen_slot;
            wire [6:0]  gen_phase;
            wire [65:0] gen_block;
            wire        gen_marker;

            gen_source #(.DIRECTION(d)) source (
                .clk           (core_clk),
                .rst           (direction_rst[d]),
                .marker_period (marker_period_q),
                .rec_valid     (rec_valid_q[d]),
                .rec_lane      (rec_lane_q[3*d +: 3]),
                .rec_slot      (rec_slot_q[16*d +: 16]),
                .gen_valid     (gen_valid),
                .gen_lane      (gen_lane),
                .gen_slot      (gen_slot),
                .gen_phase     (gen_phase),
                .gen_block     (gen_block),
                .gen_marker    (gen_marker)
            );

            core_direction direction (
                .clk                (core_clk),
                .rst                (direction_rst[d]),
                .marker_period      (marker_period_q),
                .rec_valid          (gen_valid),
                .rec_lane           (gen_lane),
                .rec_slot           (gen_slot),
                .rec_locked         (1'b1),
                .rec_phase          (gen_phase),
                .rec_block          (gen_block),
                .tx_valid           (tx_valid[d]),
                .tx_lane            (tx_lane[3*d +: 3]),
                .tx_slot            (tx_slot[16*d +: 16]),
                .tx_data            (tx_data[66*d +: 66]),
                .xbar_next          (32'h7654_3210),
                .xbar_arm           (1'b0),
                .xbar_clear         (xbar_clear[3*d +: 3]),
                .xbar_status        (xbar_status[11*d +: 11]),
                .xbar_refused_lanes (xbar_refused_lanes[8*d +: 8]),
                .lane_src           (lane_src[24*d +: 24]),
                .block_locked       (generated_locked[8*d +: 8]),
                .marker_locked      (generated_marker_locked[8*d +: 8]),
                .lane_phase         (generated_phase[56*d +: 56]),
                .event_valid        (generated_event_valid[d]),
                .event_lane         (generated_event_lane[3*d +: 3]),
                .event_marker       (generated_event_marker[d]),
                .event_bip_error    (generated_event_bip_error[d]),
                .event_lock_loss    (generated_event_lock_loss[d]),
                .event_syndrome     (generated_event_syndrome[8*d +: 8]),
                .step_delay         (step_delay[16*d +: 16]),
                .step_pos           (step_pos[23*d +: 23]),
                .ramp_target        (ramp_target[16*d +: 16]),
                .ramp_interval      (ramp_interval[16*d +: 16]),
                .ramp_pos           (ramp_pos[23*d +: 23]),
                .arm_step           (arm_step[8*d +: 8]),
                .arm_ramp           (arm_ramp[8*d +: 8]),
                .change_abort       (change_abort[8*d +: 8]),
                .rewrite_enable     (rewrite_enable[8*d +: 8]),
                .rewrite_lane       (rewrite_lane[64*d +: 64]),
                .damage_mask        (damage_mask[256*d +: 256]),
                .damage_sync        (damage_sync[16*d +: 16]),
                .damage_arm         (damage_arm[8*d +: 8]),
                .damage_continuous  (damage_continuous[8*d +: 8]),
                .out_delay          (out_delay[128*d +: 128]),
                .out_offset         (out_offset[160*d +: 160]),
                .step_pending       (step_pending[8*d +: 8]),
                .ramp_pending       (ramp_pending[8*d +: 8]),
                .ramp_running       (ramp_running[8*d +: 8]),
                .change_refused     (change_refused[8*d +: 8]),
                .change_done        (change_done[8*d +: 8]),
                .damage_pending     (damage_pending[8*d +: 8]),
                .word_fill          (word_fill[8*d +: 8]),
                .marker_started     (marker_started[8*d +: 8]),
                .bip_error_sent     (bip_error_sent[8*d +: 8])
            );

            // checker of the returning lanes
            wire        checked_valid;
            wire [2:0]  checked_lane;
            wire [15:0] checked_slot;
            wire [6:0]  checked_phase;
            wire        checked_marker;

            marker_in check (
                .clk             (core_clk),
                .rst             (direction_rst[d]),
                .marker_period   (marker_period_q),
                .rec_valid       (rec_valid_q[d]),
                .rec_lane        (rec_lane_q[3*d +: 3]),
                .rec_slot        (rec_slot_q[16*d +: 16]),
                .rec_locked      (rec_locked_q[d]),
                .rec_phase       (rec_phase_q[7*d +: 7]),
                .rec_block       (rec_block_q[66*d +: 66]),
                .bus_valid       (checked_valid),
                .bus_lane        (checked_lane),
                .bus_slot        (checked_slot),
                .bus_locked      (checked_locked[d]),
                .bus_phase       (checked_phase),
                .bus_block       (checked_block[66*d +: 66]),
                .bus_marker      (checked_marker),
                .block_locked    (block_locked[8*d +: 8]),
                .marker_locked   (marker_locked[8*d +: 8]),
                .lane_phase      (lane_phase[56*d +: 56]),
                .event_valid     (event_valid[d]),
                .event_lane      (event_lane[3*d +: 3]),
                .event_marker    (event_marker[d]),
                .event_bip_error (event_bip_error[d]),
                .event_lock_loss (event_lock_loss[d]),
                .event_syndrome  (event_syndrome[8*d +: 8])
            );

            gen_skew timing (
                .clk           (core_clk),
                .rst           (direction_rst[d]),
                .marker_period (marker_period_q),
                .bus_valid     (checked_valid),
                .bus_lane      (checked_lane),
                .bus_slot      (checked_slot),
                .bus_phase     (checked_phase),
                .bus_marker    (checked_marker),
                .marker_locked (marker_locked[8*d +: 8]),
                .gen_marker    (gen_valid && gen_marker && gen_lane == 3'd0),
                .req           (aux_req && skew_select[d] && !rst_q),
                .we            (aux_we),
                .addr          (aux_addr[10:0]),
                .ack           (skew_ack[d]),
                .err           (skew_err[d]),
                .rdata         (skew_rdata[32*d +: 32])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Aux answers
    // -----------------------------------------------------------------------
    // 0x3000-0x3FFF holds no unit in this image and answers status 2.
    reg other_ack;

    always @(posedge core_clk)
        other_ack <= aux_req && skew_select == 2'b00 && !rst_q;

    assign aux_ack   = |skew_ack || other_ack;
    assign aux_err   = (skew_ack[0] && skew_err[0]) || (skew_ack[1] && skew_err[1]) || other_ack;
    assign aux_rdata = skew_rdata[31:0] | skew_rdata[63:32];

    assign sched_req   = 1'b0;
    assign sched_addr  = 16'd0;
    assign sched_wdata = 32'd0;

    assign ab_tx_valid = tx_valid[0];
    assign ab_tx_lane  = tx_lane[2:0];
    assign ab_tx_slot  = tx_slot[15:0];
    assign ab_tx_data  = tx_data[65:0];
    assign ba_tx_valid = tx_valid[1];
    assign ba_tx_lane  = tx_lane[5:3];
    assign ba_tx_slot  = tx_slot[31:16];
    assign ba_tx_data  = tx_data[131:66];

endmodule
