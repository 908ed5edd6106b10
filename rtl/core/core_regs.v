// ============================================================================
// core_regs.v - core register map of both directions
// ============================================================================
`include "lane_defs.vh"

module core_regs (
    input              clk,
    input              rst,
    input      [1:0]   direction_rst,
    input      [15:0]  marker_period,

    input              req,
    input              we,
    input      [15:0]  addr,
    input      [31:0]  wdata,
    output reg         ack,
    output reg         err,
    output reg [31:0]  rdata,

    // aux units at 0x3000-0x4FFF
    output reg         aux_req,
    output reg         aux_we,
    output reg [15:0]  aux_addr,
    output reg [31:0]  aux_wdata,
    input              aux_ack,
    input              aux_err,
    input      [31:0]  aux_rdata,

    // scheduler writes to 0x1000-0x2FFF
    input              sched_req,
    input      [15:0]  sched_addr,
    input      [31:0]  sched_wdata,
    output reg         sched_done,
    output reg         sched_lost,

    // crossbar, index d = 0 for AB and 1 for BA; the map is valid with its arm
    output reg [63:0]  xbar_next,
    output reg [1:0]   xbar_arm,
    output reg [5:0]   xbar_clear,
    input      [21:0]  xbar_status,
    input      [15:0]  xbar_refused_lanes,
    input      [47:0]  lane_src,

    // input lanes, index 8d + j
    input      [15:0]  block_locked,
    input      [15:0]  marker_locked,
    input      [111:0] lane_phase,
    input      [1:0]   event_valid,
    input      [5:0]   event_lane,
    input      [1:0]   event_marker,
    input      [1:0]   event_bip_error,
    input      [1:0]   event_lock_loss,
    input      [15:0]  event_syndrome,

    // output lanes; step and ramp values are valid with their arm pulse
    output reg [31:0]  step_delay,
    output reg [45:0]  step_pos,
    output reg [31:0]  ramp_target,
    output reg [31:0]  ramp_interval,
    output reg [45:0]  ramp_pos,
    output reg [15:0]  arm_step,
    output reg [15:0]  arm_ramp,
    output reg [15:0]  change_abort,
    output reg [15:0]  rewrite_enable,
    output reg [127:0] rewrite_lane,
    output reg [511:0] damage_mask,
    output reg [31:0]  damage_sync,
    output reg [15:0]  damage_arm,
    output reg [15:0]  damage_continuous,
    input      [255:0] out_delay,
    input      [319:0] out_offset,
    input      [15:0]  step_pending,
    input      [15:0]  ramp_pending,
    input      [15:0]  ramp_running,
    input      [15:0]  change_refused,
    input      [15:0]  change_done,
    input      [15:0]  damage_pending,
    input      [15:0]  word_fill,
    input      [15:0]  marker_started,
    output     [15:0]  position_refused
);

    // -----------------------------------------------------------------------
    // Register file
    // -----------------------------------------------------------------------
    // One block RAM keeps the written registers and the counters of both
    // directions, word {direction, index}:
    //   0x00            XBAR_NEXT
    //   0x40 + 8j + c   output lane j, c below
    //   0x80 + 8j + t   counter t of input or output lane j, t below
    // The RAM is never cleared. A register not written since its direction
    // left reset reads as its reset value, and a counter reads as zero until
    // the counter scan has passed it once after reset.
    localparam [2:0] C_STEP_POS      = 3'd1;
    localparam [2:0] C_RAMP_INTERVAL = 3'd3;
    localparam [2:0] C_RAMP_POS      = 3'd4;

    localparam [2:0] T_MARKERS_IN    = 3'd0;
    localparam [2:0] T_BIP_ERRORS    = 3'd1;
    localparam [2:0] T_LOCK_LOSSES   = 3'd2;
    localparam [2:0] T_FILL_WORDS    = 3'd3;
    localparam [2:0] T_MARKERS_OUT   = 3'd4;

    // No read ever uses a word that is written in the same cycle, so the
    // bypass that yosys would add after the RAM output is left out.
    (* no_rw_check *)
    reg  [31:0] file [0:511];
    wire [8:0]  file_raddr;
    reg  [5:0]  file_word;       // {direction, word kind, word slot} of file_rdata
    reg  [31:0] file_rdata;
    wire        file_we;
    wire [8:0]  file_waddr;
    wire [31:0] file_wdata;

    always @(posedge clk) begin
        if (file_we)
            file[file_waddr] <= file_wdata;
        file_rdata <= file[file_raddr];
        file_word  <= {file_raddr[8:6], file_raddr[2:0]};
    end

    wire [1:0] held = {rst || direction_rst[1], rst || direction_rst[0]};

    // -----------------------------------------------------------------------
    // Unit status, held at reset values while a direction is in reset
    // -----------------------------------------------------------------------
    reg [21:0]  xbar_status_q;
    reg [47:0]  src_q;
    reg [15:0]  block_locked_q;
    reg [15:0]  marker_locked_q;
    reg [111:0] phase_q;
    reg [255:0] delay_q;
    reg [319:0] offset_q;
    reg [15:0]  step_pending_q;
    reg [15:0]  ramp_pending_q;
    reg [15:0]  ramp_running_q;
    reg [15:0]  damage_pending_q;
    reg [15:0]  lane_block_q;
    reg [15:0]  lane_marker_q;

    reg [15:0]  lane_select;     // one-hot lane of an input or output lane register

    integer i, d;

    always @(posedge clk) begin
        xbar_status_q    <= xbar_status;
        src_q            <= lane_src;
        block_locked_q   <= block_locked;
        marker_locked_q  <= marker_locked;
        for (i = 0; i < 2; i = i + 1)
            if (held[i]) begin
                xbar_status_q[11*i +: 11]  <= 11'd0;
                src_q[24*i +: 24]          <= 24'o76543210;
                block_locked_q[8*i +: 8]   <= 8'd0;
                marker_locked_q[8*i +: 8]  <= 8'd0;
            end
    end

    // Lane status is taken only for the lane of the access and reads zero on
    // the other lanes. The synchronous reset does the gating, so the read
    // side is a plain OR of the lanes.
    always @(posedge clk)
        for (d = 0; d < 16; d = d + 1)
            if (held[d / 8] || !lane_select[d]) begin
                phase_q[7*d +: 7]     <= 7'd0;
                delay_q[16*d +: 16]   <= 16'd0;
                offset_q[20*d +: 20]  <= 20'd0;
                step_pending_q[d]     <= 1'b0;
                ramp_pending_q[d]     <= 1'b0;
                ramp_running_q[d]     <= 1'b0;
                damage_pending_q[d]   <= 1'b0;
                lane_block_q[d]       <= 1'b0;
                lane_marker_q[d]      <= 1'b0;
            end else begin
                phase_q[7*d +: 7]     <= lane_phase[7*d +: 7];
                delay_q[16*d +: 16]   <= out_delay[16*d +: 16];
                offset_q[20*d +: 20]  <= out_offset[20*d +: 20];
                step_pending_q[d]     <= step_pending[d];
                ramp_pending_q[d]     <= ramp_pending[d];
                ramp_running_q[d]     <= ramp_running[d];
                damage_pending_q[d]   <= damage_pending[d];
                lane_block_q[d]       <= block_locked[d];
                lane_marker_q[d]      <= marker_locked[d];
            end

    // -----------------------------------------------------------------------
    // Counter scan
    // -----------------------------------------------------------------------
    // Events collect in small per-counter tallies. The scan reads one
    // counter word per cycle and writes it back with the tally added in the
    // next, 80 counters in 128 cycles. A fill tally of five bits covers a
    // lane's words over a scan stalled by back-to-back register accesses.
    reg [127:0] tally_in;        // marker, BIP error, loss at bits 8(8d+j) + t
    reg [79:0]  tally_fill;      // 5 bits per output lane
    reg [31:0]  tally_started;   // 2 bits per output lane
    reg [7:0]   syndrome_ab [0:7];   // last S_in per input lane, LUT RAM
    reg [7:0]   syndrome_ba [0:7];
    reg [15:0]  syndrome_valid;      // written since the direction left reset

    reg  [6:0]  scan;            // {direction, lane, counter}
    reg  [6:0]  scan_ahead;      // scan + 1, the counter read ahead
    reg  [1:0]  sweeping;        // first pass after a direction left reset
    reg  [13:0] sweep_origin;
    reg  [1:0]  held_q;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_WAIT   = 3'd1;
    localparam [2:0] S_READ   = 3'd2;
    localparam [2:0] S_DATA   = 3'd3;
    localparam [2:0] S_ARM    = 3'd4;
    localparam [2:0] S_ANSWER = 3'd5;

    reg  [2:0]  state;
    reg         direction;
    reg  [7:0]  index;

    wire [2:0]  scan_kind = scan[2:0];

    // scan position as one-hot lane and counter, stepped with the scan
    reg  [15:0] scan_lane_hot;
    reg  [7:0]  scan_kind_hot;

    // The scan and a counter read share one tally mux, because the scan
    // only runs while the sequencer is idle.
    reg  [4:0]  tally_kind;      // one-hot counter of the access
    reg  [15:0] tally_lane;      // lane_select in S_DATA of a read, else the scan lane
    reg  [4:0]  tally_pick;
    reg  [4:0]  tally_amount;
    integer     t;

    always @* begin
        tally_amount = 5'd0;
        for (t = 0; t < 16; t = t + 1)
            if (tally_lane[t])
                tally_amount = tally_amount
                             | {4'd0, tally_pick[T_MARKERS_IN]  & tally_in[8*t + 0]}
                             | {4'd0, tally_pick[T_BIP_ERRORS]  & tally_in[8*t + 1]}
                             | {4'd0, tally_pick[T_LOCK_LOSSES] & tally_in[8*t + 2]}
                             | (tally_pick[T_FILL_WORDS] ? tally_fill[5*t +: 5] : 5'd0)
                             | (tally_pick[T_MARKERS_OUT] ? {3'd0, tally_started[2*t +: 2]} : 5'd0);
    end

    wire [4:0]  scan_amount = tally_amount;
    wire [4:0]  read_tally  = tally_amount;

    // a counter has been swept when the scan passed it since the origin
    function swept;
        input [6:0] counter;
        input [6:0] position;
        input [6:0] origin;
        begin
            swept = (counter - origin) < (position - origin);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Access decode
    // -----------------------------------------------------------------------
    reg  [15:2] access_addr;
    reg  [31:0] access_data;
    reg         access_sched;

    // Host accesses of the aux units bypass the sequencer, so that they
    // never wait for a scheduled write.
    wire        host_aux = req && (addr[15:12] == 4'd3 || addr[15:12] == 4'd4);
    reg         aux_launch;
    reg         aux_busy;
    reg  [3:0]  aux_wait;

    // a host request that has to wait for the sequencer
    reg         host_pending;
    reg  [1:0]  pending_held;
    reg  [1:0]  sched_held;
    reg         host_we;
    reg  [15:0] host_addr;
    reg  [31:0] host_data;
    wire        host_now = (req && !host_aux) || host_pending;

    // scheduler write waiting for the sequencer
    reg         sched_pending;
    reg  [15:0] sched_addr_q;
    reg  [31:0] sched_data_q;
    wire        sched_now = sched_req || sched_pending;

    // A host request goes ahead of a scheduler write that arrives in the
    // same cycle, and a scheduler write that has arrived goes ahead of a host
    // request that arrives later. Only a write arriving in the cycle in
    // which a host write is applied can lose to it. An access can start in
    // S_ANSWER of the one before, or in S_ARM of a scheduled arm, which
    // answers no host. A host access behind a scheduled arm that started one
    // cycle before its request is therefore answered 15 cycles after it.
    //
    // The address is decoded as the access starts and the results are
    // registered with it, so the writes of the next cycle see only flags.
    wire        free        = state == S_IDLE || state == S_ANSWER || (state == S_ARM && access_sched);
    wire        starting    = free && (host_now || sched_now);
    wire        pick_sched  = sched_now && !host_now;
    wire [15:0] start_addr  = !pick_sched ? (req ? addr : host_addr) : sched_pending ? sched_addr_q : sched_addr;
    wire [31:0] start_data  = !pick_sched ? (req ? wdata : host_data) : sched_pending ? sched_data_q : sched_wdata;
    wire        start_we    = pick_sched || (req ? we : host_we);
    wire [1:0]  start_held  = (!pick_sched ? (req ? 2'b00 : pending_held) : sched_pending ? sched_held : 2'b00) | held;

    wire [3:0]  start_window = start_addr[15:12];
    wire        start_dir    = start_window == 4'd2;
    wire        start_global = start_addr[11:4] == 8'h00;
    wire        start_input  = start_addr[11:8] == 4'h1 && start_addr[4] == 1'b0;
    wire        start_output = start_addr[11:9] == 3'd2 && start_addr[5:2] < 4'd14;
    wire        start_mapped = (start_window == 4'd1 || start_window == 4'd2) && start_addr[1:0] == 2'd0
                            && (start_global || start_input || start_output);
    wire [3:0]  start_lane   = {start_dir, start_input ? start_addr[7:5] : start_addr[8:6]};
    wire        start_write  = starting && !rst && start_we && start_mapped && !start_held[start_dir];

    wire [2:0] out_lane   = access_addr[8:6];
    wire [1:0] global_reg = access_addr[3:2];
    wire [1:0] input_reg  = access_addr[3:2];
    wire [3:0] output_reg = access_addr[5:2];

    reg         is_global;
    reg         is_input;
    reg         is_output;
    reg         mapped;
    reg         write_pulse;     // high in S_WAIT of a write that was not held at the start
    reg         kind_flags;      // output lane register of the access, by kind
    reg         kind_change;
    reg         kind_rewrite;
    reg         kind_mask;
    reg         kind_damage;

    // lane write enables, one LUT from the registered decode
    wire [15:0] lane_write   = write_pulse ? lane_select : 16'd0;
    wire [15:0] flags_write  = kind_flags ? lane_write : 16'd0;
    wire [15:0] change_write = kind_change ? lane_write : 16'd0;

    wire        writable = write_pulse && !held[direction];

    // Registers on which a scheduler write loses to a host write applied in
    // its arrival cycle: one output lane block, or XBAR_NEXT and XBAR_CTRL
    // of a direction. Bit 7 marks an address outside both.
    function [7:0] clash_block;
        input [15:2] address;
        begin
            if (address[11:9] == 3'd2)
                clash_block = {1'b0, address[15:12], address[8:6]};
            else if (address[11:4] == 8'h00 && (address[3:2] == 2'd1 || address[3:2] == 2'd2))
                clash_block = {1'b0, address[15:12], 3'd0} | 8'h08;
            else
                clash_block = 8'h80;
        end
    endfunction

    wire       host_applied = state == S_WAIT && !access_sched && writable;
    wire [7:0] sched_block  = clash_block(sched_addr[15:2]);
    wire       sched_clash  = host_applied && sched_req && !sched_block[7]
                           && sched_block == clash_block(access_addr[15:2]);

    localparam [1:0] G_MAP    = 2'd0;
    localparam [1:0] G_NEXT   = 2'd1;
    localparam [1:0] G_CTRL   = 2'd2;
    localparam [1:0] I_STATUS = 2'd0;
    localparam [1:0] I_SYNDROME = 2'd3;

    localparam [3:0] O_DELAY       = 4'd0;
    localparam [3:0] O_OFFSET      = 4'd1;
    localparam [3:0] O_CHANGE_CTRL = 4'd7;
    localparam [3:0] O_REWRITE     = 4'd8;
    localparam [3:0] O_DAMAGE_MASK = 4'd9;
    localparam [3:0] O_DAMAGE_CTRL = 4'd10;
    localparam [3:0] O_FLAGS       = 4'd11;
    localparam [3:0] O_FILL_WORDS  = 4'd12;
    localparam [3:0] O_MARKERS     = 4'd13;

    // word of the register in the file and the kind of value it holds
    wire [1:0] start_input_reg  = start_addr[3:2];
    wire [3:0] start_output_reg = start_addr[5:2];
    wire [2:0] start_out_lane   = start_addr[8:6];
    reg  [7:0] start_index;
    reg        start_in_file;
    reg        start_counter;

    always @* begin
        start_index   = 8'h00;
        start_in_file = 1'b0;
        start_counter = 1'b0;
        if (start_global) begin
            start_in_file = start_addr[3:2] == G_NEXT;
        end else if (start_input) begin
            start_index   = {2'b10, start_addr[7:5], start_input_reg == I_STATUS ? T_MARKERS_IN
                                                                              : {1'b0, start_input_reg}};
            start_in_file = start_input_reg != I_SYNDROME;
            start_counter = start_in_file;
        end else if (start_output_reg == O_FILL_WORDS || start_output_reg == O_MARKERS) begin
            start_index   = {2'b10, start_out_lane, start_output_reg == O_FILL_WORDS ? T_FILL_WORDS
                                                                                     : T_MARKERS_OUT};
            start_in_file = 1'b1;
            start_counter = 1'b1;
        end else if (start_output_reg >= 4'd2 && start_output_reg <= O_DAMAGE_CTRL
                     && start_output_reg != O_CHANGE_CTRL) begin
            start_index   = {2'b01, start_out_lane,
                             start_output_reg < O_CHANGE_CTRL ? start_output_reg[2:0] - 3'd2
                                                              : start_output_reg[2:0] - 3'd3};
            start_in_file = 1'b1;
        end
    end

    // bits a register keeps
    reg [31:0] start_width;

    always @*
        case (start_output_reg)
            4'd2, 4'd4, 4'd5: start_width = 32'h0000_FFFF;
            4'd3, 4'd6:       start_width = 32'h007F_FFFF;
            O_REWRITE:        start_width = 32'h0000_01FF;
            O_DAMAGE_CTRL:    start_width = 32'h0000_0203;
            default:          start_width = start_global ? 32'h7777_7777 : 32'hFFFF_FFFF;
        endcase

    // counters a write clears; IN_STATUS and OUT_MARKERS are read-only
    wire start_clears = (start_input && (start_input_reg == 2'd1 || start_input_reg == 2'd2))
                     || (start_output && start_output_reg == O_FILL_WORDS);

    reg        in_file;
    reg        is_counter;
    reg [31:0] width_mask;
    reg        clears;
    reg [7:0]  clear_kind;       // one-hot counter a write clears
    reg [7:0]  config_kind;      // one-hot configuration word of a lane

    always @(posedge clk) begin
        write_pulse  <= start_write;
        if (starting) begin
            kind_flags   <= start_output && start_output_reg == O_FLAGS;
            kind_change  <= start_output && start_output_reg == O_CHANGE_CTRL;
            kind_rewrite <= start_output && start_output_reg == O_REWRITE;
            kind_mask    <= start_output && start_output_reg == O_DAMAGE_MASK;
            kind_damage  <= start_output && start_output_reg == O_DAMAGE_CTRL;
            tally_kind   <= {start_output && start_output_reg == O_MARKERS,
                             start_output && start_output_reg == O_FILL_WORDS,
                             start_input && start_input_reg == 2'd2,
                             start_input && start_input_reg == 2'd1,
                             start_input && start_input_reg == I_STATUS};
            clear_kind   <= {4'd0, start_output && start_output_reg == O_FILL_WORDS,
                             start_input && start_input_reg == 2'd2,
                             start_input && start_input_reg == 2'd1, 1'b0};
            config_kind  <= start_output ? {start_output_reg == O_DAMAGE_CTRL,
                                            start_output_reg == O_DAMAGE_MASK,
                                            start_output_reg == O_REWRITE,
                                            start_output_reg == 4'd6, start_output_reg == 4'd5,
                                            start_output_reg == 4'd4, start_output_reg == 4'd3,
                                            start_output_reg == 4'd2} : 8'd0;
            direction    <= start_dir;
            lane_select  <= start_input || start_output ? 16'd1 << start_lane : 16'd0;
            is_global    <= start_global;
            is_input     <= start_input;
            is_output    <= start_output;
            mapped       <= start_mapped;
            index        <= start_index;
            in_file      <= start_in_file;
            is_counter   <= start_counter;
            width_mask   <= start_width;
            clears       <= start_clears;
        end
    end

    wire arm_map    = is_global && global_reg == G_CTRL && access_data[0];
    wire arm_change = is_output && output_reg == O_CHANGE_CTRL && access_data[1:0] != 2'd0;
    wire arming     = writable && (arm_map || arm_change);

    // -----------------------------------------------------------------------
    // Value of the word on the RAM output
    // -----------------------------------------------------------------------
    // Written marks of the configuration words, one byte per output lane in
    // LUT RAM. A configuration word is only read for the lane of the access,
    // so the RAM is read and written at that lane. A lane's byte counts only
    // after its first write since the direction left reset.
    reg [7:0]  written_ram [0:15];
    reg [15:0] written_valid;
    reg [1:0]  next_written;

    // Only a host read looks at a counter's swept state, and the scan stands
    // still from S_WAIT to S_DATA, so the comparison is made in S_WAIT. A
    // direction leaving reset at that edge moves the origin to the scan
    // position, where nothing is swept yet.
    reg        counter_swept;

    always @(posedge clk)
        if (state == S_WAIT)
            counter_swept <= !(held_q[direction] && !held[direction])
                          && swept({direction, index[5:0]}, scan, sweep_origin[7*direction +: 7]);

    wire [3:0] written_lane = {direction, out_lane};
    wire [7:0] written_now  = |(written_valid & lane_select) ? written_ram[written_lane] : 8'd0;

    always @(posedge clk)
        if (writable && config_kind != 8'd0)
            written_ram[written_lane] <= written_now | config_kind;

    // The marks are only judged in S_DATA and S_READ, where the lane stands
    // still since S_WAIT, so they are registered with the update of the
    // cycle before. This keeps the lane RAM and the 16-lane reduction off
    // the path from the block RAM output.
    reg  [7:0] written_marks;

    always @(posedge clk)
        written_marks <= held[direction] ? 8'd0 : written_now | (write_pulse ? config_kind : 8'd0);

    wire        word_direction = file_word[5];
    wire [1:0]  word_kind      = file_word[4:3];
    wire [2:0]  word_slot      = file_word[2:0];
    reg         word_written;
    reg  [31:0] word_reset;

    always @* begin
        word_written = 1'b0;
        word_reset   = 32'd0;
        if (word_kind == 2'b00) begin
            word_written = next_written[word_direction];
            word_reset   = 32'h7654_3210;
        end else if (word_kind == 2'b01) begin
            word_written = written_marks[word_slot];
            if (word_slot == C_STEP_POS || word_slot == C_RAMP_POS)
                word_reset = 32'd132;
            else if (word_slot == C_RAMP_INTERVAL)
                word_reset = 32'd66;
        end else begin
            word_written = !held[word_direction]
                        && (!sweeping[word_direction]
                            || counter_swept);
        end
    end

    wire [31:0] word_value = word_written ? file_rdata : word_reset;

    // The RAM word, its tally and the live word are placed and masked in
    // S_DATA and added in S_ANSWER, which keeps the decode and the carry
    // chain in separate cycles. S_WAIT clears them for the accesses that
    // skip S_DATA.
    reg  [31:0] answer_word;
    reg  [4:0]  answer_tally;
    reg  [31:0] answer_live;
    wire        status_word = is_input && input_reg == I_STATUS;
    wire        damage_word = is_output && output_reg == O_DAMAGE_CTRL;
    wire [31:0] answer      = (answer_word + (status_word ? {11'd0, answer_tally, 16'd0}
                                                          : {27'd0, answer_tally})) | answer_live;

    // first position a step or ramp may not name, 66 * P_M, registered: a
    // MARKER_PERIOD write reaches it a cycle later, long before the next
    // access can arm
    reg  [22:0] position_end;

    always @(posedge clk)
        position_end <= {1'b0, marker_period, 6'd0} + {6'd0, marker_period, 1'b0};

    // tally increment in plain logic, which packs smaller than a carry chain
    function [4:0] increment;
        input [4:0] value;
        begin
            increment = {value[4] ^ (&value[3:0]), value[3] ^ (&value[2:0]),
                         value[2] ^ (&value[1:0]), value[1] ^ value[0], !value[0]};
        end
    endfunction

    // -----------------------------------------------------------------------
    // Live words of the addressed lane
    // -----------------------------------------------------------------------
    reg [47:0] out_flags;        // {map refused, refused, fill} per output lane
    reg [15:0] refused_sticky;
    reg [15:0] done_sticky;
    reg [31:0] live;

    wire [31:0] map_word [0:1];

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_map
            assign map_word[0][4*m +: 4] = {1'b0, src_q[3*m +: 3]};
            assign map_word[1][4*m +: 4] = {1'b0, src_q[24 + 3*m +: 3]};
        end
    endgenerate

    // lane values of the access: status is zero on the other lanes, own
    // state is picked with the one-hot lane
    reg [15:0] pick_delay;
    reg [19:0] pick_offset;
    reg [6:0]  pick_phase;
    wire [7:0] syndrome_word  = direction ? syndrome_ba[access_addr[7:5]] : syndrome_ab[access_addr[7:5]];
    wire [7:0] pick_syndrome  = |(syndrome_valid & lane_select) ? syndrome_word : 8'd0;
    reg [12:0] pick_bits;        // flags, sticky bits, pending bits and locks
    integer    p;

    always @* begin
        pick_delay    = 16'd0;
        pick_offset   = 20'd0;
        pick_phase    = 7'd0;
        pick_bits     = 13'd0;
        for (p = 0; p < 16; p = p + 1) begin
            pick_delay  = pick_delay  | delay_q[16*p +: 16];
            pick_offset = pick_offset | offset_q[20*p +: 20];
            pick_phase  = pick_phase  | phase_q[7*p +: 7];
            pick_bits   = pick_bits   | {5'd0, ramp_running_q[p], ramp_pending_q[p], step_pending_q[p],
                                         damage_pending_q[p], lane_marker_q[p], lane_block_q[p], 2'd0};
            if (lane_select[p]) begin
                pick_bits     = pick_bits | {out_flags[3*p +: 3], done_sticky[p], refused_sticky[p],
                                             8'd0};
            end
        end
    end

    always @* begin
        live = 32'd0;
        if (is_global) begin
            case (global_reg)
                G_MAP:   live = map_word[direction];
                G_CTRL:  live = {21'd0, xbar_status_q[11*direction +: 11]};
                default: live = {16'd0, block_locked_q[8*direction +: 8], marker_locked_q[8*direction +: 8]};
            endcase
        end else if (is_input) begin
            if (input_reg == I_STATUS)
                live = {16'd0, 1'b0, pick_phase, 6'd0, pick_bits[3], pick_bits[2]};
            else
                live = {24'd0, pick_syndrome};
        end else begin
            case (output_reg)
                O_DELAY:       live = {16'd0, pick_delay};
                O_OFFSET:      live = {{12{pick_offset[19]}}, pick_offset};
                O_CHANGE_CTRL: live = {27'd0, pick_bits[9:5]};
                O_DAMAGE_CTRL: live = {23'd0, pick_bits[4], 8'd0};
                default:       live = {29'd0, pick_bits[12:10]};
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Access sequencer and counter scan
    // -----------------------------------------------------------------------
    // A request stops the scan and waits one cycle for the scan's write.
    // Arming reads the words the unit samples (XBAR_NEXT, or the five step
    // and ramp words) and hands them over with the pulse.
    reg  [2:0]  reads;
    reg  [31:0] arm_value [0:4];
    reg         scan_write;
    reg         scan_fresh;
    reg  [8:0]  scan_word;
    reg  [4:0]  scan_added;
    reg  [31:0] scan_value;
    wire        scan_go   = state == S_IDLE && !host_now && !sched_now && !rst;
    wire        scan_take = scan_go && scan_kind <= T_MARKERS_OUT;
    wire        step_late = arm_value[1][22:0] >= position_end;
    wire        ramp_late = arm_value[4][22:0] >= position_end;
    wire        aux_done  = aux_busy && (aux_ack || aux_wait == 4'd8);
    integer     side;
    integer     lane;
    wire [8:0]  arm_base  = arm_change ? {direction, 2'b01, out_lane, 3'd0} : {direction, index};

    // One read and one write port. The read port fetches the counter of the
    // next scan step a cycle ahead whenever no access reads, so the RAM word
    // is in scan_value, away from the block RAM output, when the scan adds.
    // Scan writes fall in S_IDLE, the cycle after their step, and an access
    // writes in S_DATA, after its own read in S_WAIT. Nothing therefore
    // writes a counter between its early read and its write-back. The early
    // read in S_DATA can meet a clear of the same counter, but S_ANSWER
    // reads that counter again before the scan resumes.
    wire [6:0]  scan_read = scan_go ? scan_ahead : scan;
    reg         file_write;

    // The tally selects are registered from the next state of the sequencer
    // and of the scan, so the tally mux starts at a flip-flop.
    wire        reading_next = state == S_WAIT && mapped && !arming && !rst;

    always @(posedge clk) begin
        tally_lane <= rst          ? 16'd1
                    : reading_next ? lane_select
                    : scan_go && scan_kind_hot[7] ? {scan_lane_hot[14:0], scan_lane_hot[15]}
                    : scan_lane_hot;
        tally_pick <= rst          ? 5'd1
                    : reading_next ? tally_kind
                    : scan_go      ? {scan_kind_hot[3:0], scan_kind_hot[7]}
                    : scan_kind_hot[4:0];
    end

    assign file_raddr = state == S_READ ? arm_base + {6'd0, reads} + 9'd1
                      : state == S_WAIT ? (arming ? arm_base : {direction, index})
                      : {scan_read[6], 2'b10, scan_read[5:0]};
    assign file_we    = scan_write || file_write;
    assign file_waddr = scan_write ? scan_word : {direction, index};

    // a fresh counter takes the tally alone, selected after the chain
    wire [31:0] scan_sum  = scan_value + {27'd0, scan_added};
    assign file_wdata = scan_write ? (scan_fresh ? {27'd0, scan_added} : scan_sum)
                      : is_counter ? 32'd0 : access_data & width_mask;

    always @(posedge clk) begin
        ack          <= 1'b0;
        aux_req      <= 1'b0;
        sched_done   <= 1'b0;
        sched_lost   <= 1'b0;
        xbar_arm     <= 2'd0;
        xbar_clear   <= 6'd0;
        arm_step     <= 16'd0;
        arm_ramp     <= 16'd0;
        change_abort <= 16'd0;
        damage_arm   <= 16'd0;
        held_q       <= held;

        file_write <= state == S_WAIT && writable && in_file && (clears || !is_counter);

        // scan: take the counter read ahead, write it back with its tally
        scan_write <= scan_take && !held[scan[6]];
        scan_value <= file_rdata;
        if (scan_go) begin
            scan          <= scan_ahead;
            scan_ahead    <= scan_ahead + 7'd1;
            scan_kind_hot <= {scan_kind_hot[6:0], scan_kind_hot[7]};
            if (scan_kind_hot[7])
                scan_lane_hot <= {scan_lane_hot[14:0], scan_lane_hot[15]};
            scan_word  <= {scan[6], 2'b10, scan[5:0]};
            scan_added <= scan_amount;
            scan_fresh <= sweeping[scan[6]] || held_q[scan[6]];
        end
        for (side = 0; side < 2; side = side + 1) begin
            if (held[side]) begin
                sweeping[side] <= 1'b0;
            end else if (held_q[side]) begin
                sweeping[side]            <= 1'b1;
                sweep_origin[7*side +: 7] <= scan;
            end else if (scan_go && scan_ahead == sweep_origin[7*side +: 7]) begin
                sweeping[side] <= 1'b0;
            end
        end

        // abort and one-shot pulses of a write, unless its direction has
        // entered reset since the access started
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (change_write[lane] && access_data[1:0] == 2'd0 && !held[lane / 8])
                change_abort[lane] <= access_data[2];
            if (lane_write[lane] && kind_damage && !held[lane / 8])
                damage_arm[lane] <= access_data[8];
        end

        // host requests and scheduler writes waiting for the sequencer
        // A write requested while its direction is held is discarded even
        // when the direction leaves reset before the write is applied.
        if (host_pending)
            pending_held <= pending_held | held;
        if (sched_pending)
            sched_held <= sched_held | held;
        if (req && !host_aux && !starting) begin
            host_pending <= 1'b1;
            pending_held <= held;
            host_we      <= we;
            host_addr    <= addr;
            host_data    <= wdata;
        end
        if (sched_req) begin
            sched_pending <= 1'b1;
            sched_held    <= held;
            sched_addr_q  <= sched_addr;
            sched_data_q  <= sched_wdata;
        end

        if (starting) begin
            access_addr  <= start_addr[15:2];
            access_data  <= start_data;
            access_sched <= pick_sched;
            if (pick_sched)
                sched_pending <= sched_pending && sched_req;
            else
                host_pending <= 1'b0;
        end

        case (state)
            S_IDLE:
                if (starting)
                    state <= S_WAIT;

            S_WAIT: begin
                state <= !mapped ? S_ANSWER : arming ? S_READ : S_DATA;
                reads <= 3'd0;
                answer_word  <= 32'd0;
                answer_tally <= 5'd0;
                answer_live  <= 32'd0;
                for (side = 0; side < 2; side = side + 1)
                    if (writable && is_global && global_reg == G_CTRL && direction == side[0])
                        xbar_clear[3*side +: 3] <= access_data[3:1];
            end

            S_READ: begin
                reads            <= reads + 3'd1;
                arm_value[reads] <= word_value;
                if (reads == (arm_map ? 3'd0 : 3'd4))
                    state <= S_ARM;
            end

            // a scheduled arm is done here and makes room for the next access
            S_ARM: begin
                state      <= !access_sched ? S_ANSWER : starting ? S_WAIT : S_IDLE;
                sched_done <= access_sched;
                // one enable per direction keeps the hand-over free of muxes
                for (side = 0; side < 2; side = side + 1)
                    if (direction == side[0]) begin
                        if (arm_map) begin
                            xbar_next[32*side +: 32] <= arm_value[0];
                        end else begin
                            step_delay[16*side +: 16]    <= arm_value[0][15:0];
                            step_pos[23*side +: 23]      <= arm_value[1][22:0];
                            ramp_target[16*side +: 16]   <= arm_value[2][15:0];
                            ramp_interval[16*side +: 16] <= arm_value[3][15:0];
                            ramp_pos[23*side +: 23]      <= arm_value[4][22:0];
                        end
                    end
                if (arm_map) begin
                    xbar_arm[direction] <= 1'b1;
                end else begin
                    arm_step     <= access_data[0] && !step_late ? lane_select : 16'd0;
                    arm_ramp     <= access_data[1] && !ramp_late ? lane_select : 16'd0;
                    change_abort <= access_data[2] ? lane_select : 16'd0;
                end
            end

            S_DATA: begin
                state <= S_ANSWER;
                if (!in_file)
                    answer_live <= live;
                else if (status_word) begin
                    answer_word  <= {word_value[15:0], 16'd0};
                    answer_tally <= read_tally;
                    answer_live  <= {16'd0, live[15:0]};
                end else if (is_counter) begin
                    answer_word  <= word_value;
                    answer_tally <= read_tally;
                end else if (damage_word) begin
                    answer_word <= word_value & 32'h0000_0203;
                    answer_live <= live & 32'h0000_0100;
                end else
                    answer_word <= word_value;
            end

            default: begin
                state      <= starting ? S_WAIT : S_IDLE;
                ack        <= !access_sched;
                sched_done <= access_sched;
                if (!access_sched)
                    err <= !mapped;
            end
        endcase

        // aux access, answered within 8 cycles, otherwise status 2
        aux_launch <= host_aux;
        if (host_aux) begin
            aux_we    <= we;
            aux_addr  <= addr;
            aux_wdata <= wdata;
        end
        if (aux_launch) begin
            aux_req  <= 1'b1;
            aux_busy <= 1'b1;
            aux_wait <= 4'd0;
        end else if (aux_busy) begin
            aux_wait <= aux_wait + 4'd1;
        end
        if (aux_done) begin
            aux_busy <= 1'b0;
            ack      <= 1'b1;
            err      <= !aux_ack || aux_err;
        end

        // read data, with the error case of the aux port as a clear
        if (aux_done && !(aux_ack && !aux_err))
            rdata <= 32'd0;
        else if (aux_done)
            rdata <= aux_rdata;
        else if (state == S_ANSWER && !access_sched)
            rdata <= answer;

        // a scheduler write that loses to the host is dropped
        if (sched_clash) begin
            sched_pending <= 1'b0;
            sched_lost    <= 1'b1;
        end

        if (rst) begin
            state         <= S_IDLE;
            scan          <= 7'd0;
            scan_ahead    <= 7'd1;
            scan_lane_hot <= 16'd1;
            scan_kind_hot <= 8'd1;
            scan_write    <= 1'b0;
            ack           <= 1'b0;
            err           <= 1'b0;
            sweeping      <= 2'b00;
            aux_req       <= 1'b0;
            aux_launch    <= 1'b0;
            aux_busy      <= 1'b0;
            host_pending  <= 1'b0;
            sched_pending <= 1'b0;
            sched_done    <= 1'b0;
            sched_lost    <= 1'b0;
            access_sched  <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Tallies, sticky flags, written marks, unit configuration
    // -----------------------------------------------------------------------
    reg [1:0]  event_valid_q;
    reg [5:0]  event_lane_q;
    reg [5:0]  event_kind_q;
    reg [15:0] event_syndrome_q;
    reg [15:0] word_fill_q;
    reg [15:0] marker_started_q;
    reg [15:0] change_refused_q;
    reg [15:0] change_done_q;
    reg [15:0] xbar_refused_q;
    reg [15:0] position_refused_q;   // sets the sticky bits a cycle after S_ARM

    wire       changing = writable;
    wire       refusing = state == S_ARM && arm_change
                       && ((access_data[0] && step_late) || (access_data[1] && ramp_late));

    assign position_refused = refusing ? lane_select : 16'd0;

    integer    j, n, e;

    always @(posedge clk) begin
        if (event_valid_q[0] && event_kind_q[0])
            syndrome_ab[event_lane_q[2:0]] <= event_syndrome_q[7:0];
        if (event_valid_q[1] && event_kind_q[3])
            syndrome_ba[event_lane_q[5:3]] <= event_syndrome_q[15:8];
    end

    always @(posedge clk) begin
        event_valid_q      <= event_valid;
        event_lane_q       <= event_lane;
        event_kind_q       <= {event_lock_loss[1], event_bip_error[1], event_marker[1],
                               event_lock_loss[0], event_bip_error[0], event_marker[0]};
        event_syndrome_q   <= event_syndrome;
        word_fill_q        <= word_fill;
        marker_started_q   <= marker_started;
        change_refused_q   <= change_refused;
        change_done_q      <= change_done;
        xbar_refused_q     <= xbar_refused_lanes;
        position_refused_q <= position_refused;

        if (changing && in_file && !is_counter && index == 8'h00)
            next_written[direction] <= 1'b1;
        for (j = 0; j < 16; j = j + 1)
            if (held[j / 8])
                written_valid[j] <= 1'b0;
            else if (lane_write[j] && config_kind != 8'd0)
                written_valid[j] <= 1'b1;

        for (j = 0; j < 16; j = j + 1) begin

            // input tallies: a clearing write wins over an event, the scan
            // keeps an event that comes with it
            for (n = 0; n < 3; n = n + 1)
                if (lane_write[j] && clear_kind[n])
                    tally_in[8*j + n] <= 1'b0;
                else if (event_valid_q[j / 8] && event_lane_q[3*(j / 8) +: 3] == j[2:0]
                         && event_kind_q[3*(j / 8) + n])
                    tally_in[8*j + n] <= 1'b1;
                else if (scan_go && scan_lane_hot[j] && scan_kind_hot[n])
                    tally_in[8*j + n] <= 1'b0;
            if (event_valid_q[j / 8] && event_lane_q[3*(j / 8) +: 3] == j[2:0] && event_kind_q[3*(j / 8)])
                syndrome_valid[j] <= 1'b1;

            // output tallies
            if (lane_write[j] && clear_kind[T_FILL_WORDS])
                tally_fill[5*j +: 5] <= 5'd0;
            else if (scan_go && scan_lane_hot[j] && scan_kind_hot[T_FILL_WORDS])
                tally_fill[5*j +: 5] <= {4'd0, word_fill_q[j]};
            else if (word_fill_q[j])
                tally_fill[5*j +: 5] <= increment(tally_fill[5*j +: 5]);
            if (lane_write[j] && clear_kind[T_MARKERS_OUT])
                tally_started[2*j +: 2] <= 2'd0;
            else if (scan_go && scan_lane_hot[j] && scan_kind_hot[T_MARKERS_OUT])
                tally_started[2*j +: 2] <= {1'b0, marker_started_q[j]};
            else if (marker_started_q[j])
                tally_started[2*j +: 2] <= tally_started[2*j +: 2] + 2'd1;

            // sticky flags: a new event wins over a clear in the same cycle
            if (flags_write[j])
                out_flags[3*j +: 3] <= out_flags[3*j +: 3] & ~access_data[2:0];
            if (change_write[j] && access_data[3])
                refused_sticky[j] <= 1'b0;
            if (change_write[j] && access_data[4])
                done_sticky[j] <= 1'b0;
            if (word_fill_q[j])
                out_flags[3*j] <= 1'b1;
            if (change_refused_q[j] || position_refused_q[j]) begin
                out_flags[3*j + 1] <= 1'b1;
                refused_sticky[j]  <= 1'b1;
            end
            if (xbar_refused_q[j])
                out_flags[3*j + 2] <= 1'b1;
            if (change_done_q[j])
                done_sticky[j] <= 1'b1;

            // marker_out configuration
            if (lane_write[j] && kind_rewrite) begin
                rewrite_enable[j]      <= access_data[8];
                rewrite_lane[8*j +: 8] <= access_data[7:0];
            end
            if (lane_write[j] && kind_mask)
                damage_mask[32*j +: 32] <= access_data;
            if (lane_write[j] && kind_damage) begin
                damage_sync[2*j +: 2] <= access_data[1:0];
                damage_continuous[j]  <= access_data[9];
            end

            if (held[j / 8]) begin
                tally_in[8*j +: 8]      <= 8'd0;
                tally_fill[5*j +: 5]    <= 5'd0;
                tally_started[2*j +: 2] <= 2'd0;
                syndrome_valid[j]       <= 1'b0;
                out_flags[3*j +: 3]     <= 3'd0;
                refused_sticky[j]       <= 1'b0;
                done_sticky[j]          <= 1'b0;
                rewrite_enable[j]       <= 1'b0;
                rewrite_lane[8*j +: 8]  <= 8'd0;
                damage_mask[32*j +: 32] <= 32'd0;
                damage_sync[2*j +: 2]   <= 2'd0;
                damage_continuous[j]    <= 1'b0;
            end
        end

        for (e = 0; e < 2; e = e + 1)
            if (held[e]) begin
                next_written[e] <= 1'b0;
            end
    end

endmodule
