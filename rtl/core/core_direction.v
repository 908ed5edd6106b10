// ============================================================================
// core_direction.v - one direction of the passthrough core
// ============================================================================
`include "lane_defs.vh"

module core_direction #(
    parameter BUS_STAGES = 4,
    parameter READ_LEAD  = 9,
    parameter TICK_DELAY = 3,
    parameter TICK_SPACING = 9
) (
    input              clk,
    input              rst,
    input      [15:0]  marker_period,

    input              rec_valid,
    input      [2:0]   rec_lane,
    input      [15:0]  rec_slot,
    input              rec_locked,
    input      [6:0]   rec_phase,
    input      [65:0]  rec_block,

    output reg         tx_valid,
    output reg [2:0]   tx_lane,
    output reg [15:0]  tx_slot,
    output reg [65:0]  tx_data,

    input      [31:0]  xbar_next,
    input              xbar_arm,
    input      [2:0]   xbar_clear,
    output     [10:0]  xbar_status,
    output     [7:0]   xbar_refused_lanes,
    output     [23:0]  lane_src,

    output     [7:0]   block_locked,
    output     [7:0]   marker_locked,
    output     [55:0]  lane_phase,
    output             event_valid,
    output     [2:0]   event_lane,
    output             event_marker,
    output             event_bip_error,
    output             event_lock_loss,
    output     [7:0]   event_syndrome,

    input      [15:0]  step_delay,
    input      [22:0]  step_pos,
    input      [15:0]  ramp_target,
    input      [15:0]  ramp_interval,
    input      [22:0]  ramp_pos,
    input      [7:0]   arm_step,
    input      [7:0]   arm_ramp,
    input      [7:0]   change_abort,
    input      [7:0]   rewrite_enable,
    input      [63:0]  rewrite_lane,
    input      [255:0] damage_mask,
    input      [15:0]  damage_sync,
    input      [7:0]   damage_arm,
    input      [7:0]   damage_continuous,
    output     [127:0] out_delay,
    output     [159:0] out_offset,
    output     [7:0]   step_pending,
    output     [7:0]   ramp_pending,
    output     [7:0]   ramp_running,
    output     [7:0]   change_refused,
    output     [7:0]   change_done,
    output     [7:0]   damage_pending,
    output     [7:0]   word_fill,
    output     [7:0]   marker_started,
    output     [7:0]   bip_error_sent
);

    localparam META_W = 94;

    // -----------------------------------------------------------------------
    // Marker engine, input side
    // -----------------------------------------------------------------------
    wire         tagged_valid;
    wire [2:0]   tagged_lane;
    wire [15:0]  tagged_slot;
    wire         tagged_locked;
    wire [6:0]   tagged_phase;
    wire [65:0]  tagged_block;
    wire         tagged_marker;

    marker_in markers (
        .clk             (clk),
        .rst             (rst),
        .marker_period   (marker_period),
        .rec_valid       (rec_valid),
        .rec_lane        (rec_lane),
        .rec_slot        (rec_slot),
        .rec_locked      (rec_locked),
        .rec_phase       (rec_phase),
        .rec_block       (rec_block),
        .bus_valid       (tagged_valid),
        .bus_lane        (tagged_lane),
        .bus_slot        (tagged_slot),
        .bus_locked      (tagged_locked),
        .bus_phase       (tagged_phase),
        .bus_block       (tagged_block),
        .bus_marker      (tagged_marker),
        .block_locked    (block_locked),
        .marker_locked   (marker_locked),
        .lane_phase      (lane_phase),
        .event_valid     (event_valid),
        .event_lane      (event_lane),
        .event_marker    (event_marker),
        .event_bip_error (event_bip_error),
        .event_lock_loss (event_lock_loss),
        .event_syndrome  (event_syndrome)
    );

    // -----------------------------------------------------------------------
    // Block bus across the die
    // -----------------------------------------------------------------------
    // Each stage is one register hop on the way from the receive side to the
    // rings beside the transmit bank.
    localparam RECORD_W = 94;

    reg [BUS_STAGES-1:0]          pipe_valid;
    reg [RECORD_W*BUS_STAGES-1:0] pipe_record;

    wire [RECORD_W-1:0] tagged_record = {tagged_marker, tagged_block, tagged_phase,
                                         tagged_locked, tagged_slot, tagged_lane};

    always @(posedge clk) begin
        pipe_record <= {pipe_record[RECORD_W*(BUS_STAGES-1)-1:0], tagged_record};
        if (rst)
            pipe_valid <= {BUS_STAGES{1'b0}};
        else
            pipe_valid <= {pipe_valid[BUS_STAGES-2:0], tagged_valid};
    end

    wire [RECORD_W-1:0] bus_record = pipe_record[RECORD_W*(BUS_STAGES-1) +: RECORD_W];
    wire                bus_valid  = pipe_valid[BUS_STAGES-1];
    wire [2:0]          bus_lane   = bus_record[2:0];
    wire [15:0]         bus_slot   = bus_record[18:3];
    wire                bus_locked = bus_record[19];
    wire [6:0]          bus_phase  = bus_record[26:20];
    wire [65:0]         bus_block  = bus_record[92:27];
    wire                bus_marker = bus_record[93];

    // -----------------------------------------------------------------------
    // Crossbar control
    // -----------------------------------------------------------------------
    wire [7:0]   switch_arm;
    wire [23:0]  switch_src;
    wire [159:0] switch_offset;
    wire [7:0]   switch_busy;
    wire [7:0]   lane_held;
    wire         xbar_pending;
    wire         xbar_accepted;
    wire         xbar_refused;
    wire         xbar_busy;
    wire [2:0]   xbar_lane;
    wire [2:0]   xbar_cause;
    reg  [23:0]  src_back;
    reg  [159:0] offset_back;
    reg  [127:0] delay_back;
    reg  [7:0]   busy_back;
    reg  [7:0]   changing_back;

    xbar_ctrl crossbar (
        .clk              (clk),
        .rst              (rst),
        .marker_period    (marker_period),
        .next_map         (xbar_next),
        .arm              (xbar_arm),
        .clear            (xbar_clear),
        .pending          (xbar_pending),
        .accepted         (xbar_accepted),
        .refused          (xbar_refused),
        .busy_refused     (xbar_busy),
        .refusing_lane    (xbar_lane),
        .cause            (xbar_cause),
        .lane_refused     (xbar_refused_lanes),
        .bus_valid        (tagged_valid),
        .bus_lane         (tagged_lane),
        .bus_slot         (tagged_slot),
        .bus_phase        (tagged_phase),
        .bus_marker       (tagged_marker),
        .marker_locked    (marker_locked),
        .lane_src         (src_back),
        .lane_offset      (offset_back),
        .lane_delay       (delay_back),
        .lane_switch_busy (busy_back),
        .lane_changing    (changing_back),
        .switch_arm       (switch_arm),
        .switch_src       (switch_src),
        .switch_offset    (switch_offset),
        .held             (lane_held)
    );

    assign xbar_status = {xbar_cause, 1'b0, xbar_lane, xbar_busy, xbar_refused,
                          xbar_accepted, xbar_pending};

    // switch requests ride with the bus so they never overtake its records
    reg [8*BUS_STAGES-1:0] arm_pipe;
    reg [23:0]             switch_src_q;
    reg [159:0]            switch_offset_q;
    wire [7:0]             switch_arm_q = arm_pipe[8*(BUS_STAGES-1) +: 8];

    always @(posedge clk) begin
        switch_src_q    <= switch_src;
        switch_offset_q <= switch_offset;
        if (rst)
            arm_pipe <= {8*BUS_STAGES{1'b0}};
        else
            arm_pipe <= {arm_pipe[8*(BUS_STAGES-1)-1:0], switch_arm};
        src_back    <= lane_src;
        offset_back <= out_offset;
        delay_back  <= out_delay;
        busy_back   <= switch_busy;
    end

    // -----------------------------------------------------------------------
    // Output lanes
    // -----------------------------------------------------------------------
    // step and ramp values come with the arm pulses and are shared by the lanes
    reg  [15:0]  step_delay_q;
    reg  [22:0]  step_pos_q;
    reg  [15:0]  ramp_target_q;
    reg  [15:0]  ramp_interval_q;
    reg  [22:0]  ramp_pos_q;
    reg  [7:0]   arm_step_q;
    reg  [7:0]   arm_ramp_q;
    reg  [7:0]   abort_q;
    reg  [7:0]   rewrite_enable_q;
    reg  [63:0]  rewrite_lane_q;
    reg  [255:0] damage_mask_q;
    reg  [15:0]  damage_sync_q;
    reg  [7:0]   damage_arm_q;
    reg  [7:0]   damage_continuous_q;

    always @(posedge clk) begin
        step_delay_q        <= step_delay;
        step_pos_q          <= step_pos;
        ramp_target_q       <= ramp_target;
        ramp_interval_q     <= ramp_interval;
        ramp_pos_q          <= ramp_pos;
        rewrite_enable_q    <= rewrite_enable;
        rewrite_lane_q      <= rewrite_lane;
        damage_mask_q       <= damage_mask;
        damage_sync_q       <= damage_sync;
        damage_continuous_q <= damage_continuous;
        if (rst) begin
            arm_step_q   <= 8'd0;
            arm_ramp_q   <= 8'd0;
            abort_q      <= 8'd0;
            damage_arm_q <= 8'd0;
        end else begin
            arm_step_q   <= arm_step;
            arm_ramp_q   <= arm_ramp;
            abort_q      <= change_abort;
            damage_arm_q <= damage_arm;
        end
    end

    wire         word_valid;
    wire [2:0]   word_lane;
    wire [15:0]  word_slot;
    wire [65:0]  word_data;
    wire [META_W-1:0] word_meta;
    wire         word_has_fill;
    wire [7:0]   arm_busy;

    // A lane counts as changing from the cycle after its arm reaches the
    // core, unless a map holds it, because such an arm is refused.
    always @(posedge clk)
        changing_back <= step_pending | ramp_pending | ramp_running |
                         ((arm_busy | arm_step_q | arm_ramp_q) & ~lane_held);

    ring_engine #(
        .READ_LEAD    (READ_LEAD),
        .TICK_DELAY   (TICK_DELAY),
        .TICK_SPACING (TICK_SPACING)
    ) ring (
        .clk            (clk),
        .rst            (rst),
        .bus_valid      (bus_valid),
        .bus_lane       (bus_lane),
        .bus_slot       (bus_slot),
        .bus_locked     (bus_locked),
        .bus_phase      (bus_phase),
        .bus_block      (bus_block),
        .bus_marker     (bus_marker),
        .switch_arm     (switch_arm_q),
        .switch_src     (switch_src_q),
        .switch_offset  (switch_offset_q),
        .switch_busy    (switch_busy),
        .lane_src       (lane_src),
        .lane_offset    (out_offset),
        .step_delay     (step_delay_q),
        .step_pos       (step_pos_q),
        .ramp_target    (ramp_target_q),
        .ramp_interval  (ramp_interval_q),
        .ramp_pos       (ramp_pos_q),
        .arm_step       (arm_step_q),
        .arm_ramp       (arm_ramp_q),
        .abort          (abort_q),
        .held           (lane_held),
        .delay          (out_delay),
        .step_pending   (step_pending),
        .ramp_pending   (ramp_pending),
        .ramp_running   (ramp_running),
        .arm_busy       (arm_busy),
        .change_refused (change_refused),
        .change_done    (change_done),
        .word_valid     (word_valid),
        .word_lane      (word_lane),
        .word_slot      (word_slot),
        .word_data      (word_data),
        .word_meta      (word_meta),
        .word_fill      (word_has_fill)
    );

    // -----------------------------------------------------------------------
    // Word stage and fill flags
    // -----------------------------------------------------------------------
    // The ring engine's word leaves without a register, so it is registered
    // here before the engine's lane select.
    reg          word_valid_q;
    reg  [2:0]   word_lane_q;
    reg  [15:0]  word_slot_q;
    reg  [65:0]  word_data_q;
    reg  [META_W-1:0] word_meta_q;

    always @(posedge clk) begin
        word_valid_q <= !rst && word_valid;
        word_lane_q  <= word_lane;
        word_slot_q  <= word_slot;
        word_data_q  <= word_data;
        word_meta_q  <= word_meta;
    end

    // The ring engine gives the fill flag two cycles after its word, and the
    // flag runs to the counters of both units, so it is registered here. A
    // fill word is counted three cycles after it leaves the engine.
    reg          word_valid_late;
    reg  [2:0]   word_lane_late;
    reg  [7:0]   word_fill_q;

    always @(posedge clk) begin
        word_valid_late <= !rst && word_valid_q;
        word_lane_late  <= word_lane_q;
    end

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_fill
            always @(posedge clk)
                word_fill_q[j] <= !rst && word_valid_late && word_has_fill && word_lane_late == j[2:0];
        end
    endgenerate

    assign word_fill = word_fill_q;

    // -----------------------------------------------------------------------
    // Output marker engine
    // -----------------------------------------------------------------------
    wire         edited_valid;
    wire [2:0]   edited_lane;
    wire [15:0]  edited_slot;
    wire [65:0]  edited_data;

    marker_engine_out markers_out (
        .clk               (clk),
        .rst               (rst),
        .word_valid        (word_valid_q),
        .word_lane         (word_lane_q),
        .word_slot         (word_slot_q),
        .word_data         (word_data_q),
        .word_meta         (word_meta_q),
        .rewrite_enable    (rewrite_enable_q),
        .rewrite_lane      (rewrite_lane_q),
        .damage_mask       (damage_mask_q),
        .damage_sync       (damage_sync_q),
        .damage_arm        (damage_arm_q),
        .damage_continuous (damage_continuous_q),
        .damage_pending    (damage_pending),
        .marker_started    (marker_started),
        .bip_error_sent    (bip_error_sent),
        .tx_valid          (edited_valid),
        .tx_lane           (edited_lane),
        .tx_slot           (edited_slot),
        .tx_data           (edited_data)
    );

    // -----------------------------------------------------------------------
    // Words toward the shell, one per cycle
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        tx_lane  <= edited_lane;
        tx_slot  <= edited_slot;
        tx_data  <= edited_data;
        tx_valid <= !rst && edited_valid;
    end

endmodule
