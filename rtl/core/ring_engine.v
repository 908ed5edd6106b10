// ============================================================================
// ring_engine.v - ring memory, reader and shifter of one direction
// ============================================================================
`include "lane_defs.vh"

// abort is the register block's name for the CHANGE_CTRL abort bit
/* verilator lint_off SYMRSVDWORD */
module ring_engine #(
    parameter READ_LEAD    = 9,
    parameter TICK_DELAY   = 3,
    parameter TICK_SPACING = 9
) (
    input              clk,
    input              rst,

    input              bus_valid,
    input      [2:0]   bus_lane,
    input      [15:0]  bus_slot,
    input              bus_locked,
    input      [6:0]   bus_phase,
    input      [65:0]  bus_block,
    input              bus_marker,

    input      [7:0]   switch_arm,
    input      [23:0]  switch_src,
    input      [159:0] switch_offset,
    output     [7:0]   switch_busy,
    output     [23:0]  lane_src,
    output     [159:0] lane_offset,

    input      [15:0]  step_delay,
    input      [22:0]  step_pos,
    input      [15:0]  ramp_target,
    input      [15:0]  ramp_interval,
    input      [22:0]  ramp_pos,
    input      [7:0]   arm_step,
    input      [7:0]   arm_ramp,
    input      [7:0]   abort,
    input      [7:0]   held,
    output     [127:0] delay,
    output     [7:0]   step_pending,
    output     [7:0]   ramp_pending,
    output     [7:0]   ramp_running,
    output     [7:0]   arm_busy,
    output     [7:0]   change_refused,
    output     [7:0]   change_done,

    output reg         word_valid,
    output reg [2:0]   word_lane,
    output reg [15:0]  word_slot,
    output reg [65:0]  word_data,
    output reg [93:0]  word_meta,
    output reg         word_fill
);
/* verilator lint_on SYMRSVDWORD */

    // Entry indices are kept to 12 bits for the bounds and the phase log.
    // Every pair compared lies within 2,047 entries of each other.
    localparam EW = 12;

    // one loop index per always block
    integer ni, nj, nw, nx, na, nd, nh, nf, nb, nq, nc, nl, nr, ng, np;

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    reg  [6:0]    held_phase  [0:7];
    reg  [39:0]   log_count;
    reg  [EW-1:0] first_entry [0:7];
    reg  [7:0]    first_known;
    reg  [7:0]    first_active;
    (* ram_style = "distributed" *)
    reg  [EW+6:0] log_mem     [0:127];
    reg  [EW-1:0] held_entry  [0:7];
    reg  [7:0]    held_entry_on;

    reg  [2:0]    src_r   [0:7];
    reg  [4:0]    place_r [0:7];

    // A phase change is not logged while an output lane reading this input
    // has not adopted the oldest change still in the log.
    reg  [7:0]    behind_now;
    reg  [7:0]    behind;
    reg  [7:0]    full_now;
    reg  [7:0]    lane_full;
    // log count of each output lane's source, kept in step with log_count
    // and src_r, which spares a count multiplexer per lane
    reg  [4:0]    source_count [0:7];

    always @* begin
        for (ni = 0; ni < 8; ni = ni + 1)
            behind_now[ni] = source_count[ni] - place_r[ni] == 5'd16;
    end

    always @* begin
        for (nj = 0; nj < 8; nj = nj + 1) begin
            full_now[nj] = 1'b0;
            for (nw = 0; nw < 8; nw = nw + 1)
                if (src_r[nw] == nj[2:0] && behind[nw])
                    full_now[nj] = 1'b1;
        end
    end

    // The flag is two cycles late, while a lane's records come at least eight
    // cycles apart.
    always @(posedge clk) begin
        behind    <= behind_now;
        lane_full <= full_now;
    end

    wire [4:0]    bus_count = log_count[5*bus_lane +: 5];
    wire          log_full  = lane_full[bus_lane];

    // Each lane's held phase is compared on its own, so that only one bit
    // passes the lane multiplexer. A locked record that the full log does not
    // stop rewrites the held phase, with its own value when nothing changed,
    // which keeps the compare off the held phase's enable.
    reg  [7:0]    lane_differs;

    always @*
        for (np = 0; np < 8; np = np + 1)
            lane_differs[np] = bus_phase != held_phase[np];

    wire [6:0]    bus_held      = held_phase[bus_lane];
    wire          phase_taken   = bus_valid && bus_locked && !log_full;
    wire          phase_differs = bus_valid && bus_locked && lane_differs[bus_lane];
    wire          phase_logged  = phase_differs && !log_full;
    wire          record_valid  = bus_locked && !(phase_differs && log_full);
    wire [EW-1:0] bus_entry     = bus_slot[EW-1:0];
    wire [EW-1:0] first_rel     = bus_entry - first_entry[bus_lane];
    wire          first_lapsed  = !first_rel[EW-1] && first_rel[EW-2:10] != 0;

    // The entry of the held phase bounds a lane that switches to this input.
    // It lapses like e_first, so that an old one never wraps the compare.
    wire [EW-1:0] held_rel      = bus_entry - held_entry[bus_lane];
    wire          held_lapsed   = !held_rel[EW-1] && held_rel[EW-2:10] != 0;

    // the record's lane as it stands after the record
    wire [6:0]    after_phase    = phase_taken ? bus_phase : bus_held;
    wire [4:0]    after_count    = bus_count + {4'd0, phase_logged};
    wire [EW-1:0] after_entry    = phase_logged ? bus_entry : held_entry[bus_lane];
    wire          after_entry_on = phase_logged || held_entry_on[bus_lane];

    // the record and its lane after it, once more for the switch watchers
    reg           seen_valid, seen_marker, seen_after_entry_on;
    reg  [2:0]    seen_lane;
    reg  [15:0]   seen_slot;
    reg  [6:0]    seen_phase, seen_after_phase;
    reg  [7:0]    seen_sin;
    reg  [4:0]    seen_after_count;
    reg  [EW-1:0] seen_after_entry;

    always @(posedge clk) begin
        seen_valid          <= !rst && bus_valid;
        seen_lane           <= bus_lane;
        seen_slot           <= bus_slot;
        seen_phase          <= bus_phase;
        seen_marker         <= bus_marker && bus_locked;
        seen_sin            <= bus_block[33:26];
        seen_after_phase    <= after_phase;
        seen_after_count    <= after_count;
        seen_after_entry    <= after_entry;
        seen_after_entry_on <= after_entry_on;
    end

    reg           log_write;
    reg  [2:0]    log_write_lane;
    reg  [EW+6:0] log_write_data;

    reg           write_en;
    reg           write_bank;
    reg  [11:0]   write_addr;
    reg  [71:0]   write_data;

    always @(posedge clk) begin
        write_en   <= !rst && bus_valid;
        write_bank <= bus_slot[0];
        write_addr <= {bus_lane, bus_slot[9:1]};
        write_data <= {3'b000, bus_marker && record_valid, bus_slot[10], record_valid, bus_block};

        // The log entry and its count land one cycle after the record, which
        // takes the write enable of the LUT RAM off the phase compare.
        log_write      <= !rst && phase_logged;
        log_write_lane <= bus_lane;
        log_write_data <= {bus_phase, bus_entry};
        if (log_write)
            log_mem[{log_write_lane, log_count[5*log_write_lane +: 4]}] <= log_write_data;

        if (rst) begin
            for (nx = 0; nx < 8; nx = nx + 1)
                held_phase[nx] <= 7'd0;
            log_count     <= 40'd0;
            first_known   <= 8'd0;
            first_active  <= 8'd0;
            held_entry_on <= 8'd0;
        end else begin
            for (nx = 0; nx < 8; nx = nx + 1)
                if (log_write && log_write_lane == nx[2:0])
                    log_count[5*nx +: 5] <= log_count[5*nx +: 5] + 5'd1;
            if (bus_valid) begin
                if (phase_taken)
                    held_phase[bus_lane] <= bus_phase;
                if (phase_logged) begin
                    held_entry[bus_lane]    <= bus_entry;
                    held_entry_on[bus_lane] <= 1'b1;
                end else if (held_lapsed) begin
                    held_entry_on[bus_lane] <= 1'b0;
                end
                if (!first_known[bus_lane]) begin
                    first_known[bus_lane]  <= 1'b1;
                    first_active[bus_lane] <= 1'b1;
                    first_entry[bus_lane]  <= bus_entry;
                end else if (first_lapsed) begin
                    first_active[bus_lane] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read ticks
    // ------------------------------------------------------------------------
    // Word m = s + READ_LEAD of every lane is read once lane 7's record of
    // slot s has been at the memory for TICK_DELAY cycles. A tick waits for
    // the second reads of the one before it.
    wire [7:0]  two_reads;
    wire [7:0]  two_reads_next;
    reg  [3:0]  seconds_now;

    reg [TICK_DELAY-1:0] due_pipe;
    reg [15:0]           due_slot;
    reg [15:0]           next_slot;
    reg [2:0]            owed;
    reg [4:0]            since;
    reg                  started;
    reg [7:0]            lane_start;
    reg [15:0]           tick_m;

    // The count of second reads is kept as a register beside the lanes'
    // flags, because a sum over the flags lay on the issue path. Starts are
    // one-hot, so one flag changes per cycle.
    wire        second_gained = (lane_start & two_reads_next) != 8'd0;
    wire        second_lost   = (lane_start & two_reads) != 8'd0;

    always @(posedge clk)
        if (rst)
            seconds_now <= 4'd0;
        else
            seconds_now <= seconds_now + {3'd0, second_gained} - {3'd0, second_lost};

    wire        due        = due_pipe[TICK_DELAY-2];

    // A tick with a second read lasts 16 cycles, so that the words of one
    // lane reach the output marker engine at least 8 cycles apart.
    wire        tick_second;
    wire        sw_split_any;
    wire        second_pending;
    // room is registered from the count of second reads one cycle before, so
    // every second read counted costs one cycle more than it needs.
    reg         room;
    // issue_early equals issue outside reset, and the tick counters take it
    // so that the issue terms stay off the room path.
    reg         issue_early;
    wire        issue      = (owed != 3'd0 || due) && room;
    wire [15:0] issue_slot = started ? next_slot : due_slot;
    wire [4:0]  since_next = issue_early ? 5'd1 : since == 5'd31 ? since : since + 5'd1;

    // The issue of the next cycle is also formed a cycle early, as a
    // register, for the reads two starts ahead.
    wire [TICK_DELAY-1:0] due_pipe_next  = {due_pipe[TICK_DELAY-2:0], bus_valid && bus_lane == 3'd7};
    wire [2:0]            owed_next      = owed + {2'd0, due} - {2'd0, issue_early};
    wire                  room_next      = since_next >= 5'(TICK_SPACING) &&
                                           since_next >= 5'd9 + {1'b0, seconds_now} &&
                                           (!tick_second || since_next >= 5'd16);

    always @(posedge clk)
        issue_early <= !rst && (owed_next != 3'd0 || due_pipe_next[TICK_DELAY-2]) && room_next;

    always @(posedge clk) begin
        if (bus_valid && bus_lane == 3'd7)
            due_slot <= bus_slot + READ_LEAD[15:0];
        if (issue)
            tick_m <= issue_slot;
        if (rst) begin
            due_pipe   <= {TICK_DELAY{1'b0}};
            owed       <= 3'd0;
            since      <= 5'd31;
            started    <= 1'b0;
            lane_start <= 8'd0;
            room       <= 1'b1;
        end else begin
            due_pipe   <= due_pipe_next;
            owed       <= owed_next;
            since      <= since_next;
            lane_start <= {lane_start[6:0], issue};
            room       <= room_next;
            if (due && !started) begin
                started   <= 1'b1;
                next_slot <= due_slot;
            end
            if (issue)
                next_slot <= issue_slot + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------
    reg  [19:0]   offset_r [0:7];
    wire [7:0]    search_hit;
    reg  [6:0]    search_offset;
    reg  [2:0]    search_lane;
    wire [8:0]    hit_ahead, hit_ahead_word;
    reg  [7:0]    offset_load;
    wire [127:0]  ctl_quot;
    wire [55:0]   ctl_rem;

    // ------------------------------------------------------------------------
    // Arm checks, shared by the lanes
    // ------------------------------------------------------------------------
    // Arms reach the core one register write at a time, so one check unit
    // serves the eight lanes. An arm that finds it busy is refused.
    localparam [21:0] TOTAL_MAX = `DT_MAX;

    wire [7:0]    arm_any = (arm_step | arm_ramp) & ~abort;
    wire [7:0]    ctl_busy;
    wire [127:0]  ctl_target;

    reg  [2:0]    arm_in;
    always @* begin
        arm_in = 3'd0;
        for (na = 7; na >= 0; na = na - 1)
            if (arm_any[na])
                arm_in = na[2:0];
    end

    reg           arm_seen, arm_sum, arm_judge, arm_check;
    reg  [2:0]    arm_lane;
    reg  [7:0]    arm_hot;
    reg           arm_is_ramp, arm_both;
    reg  [15:0]   arm_target;
    reg  [22:0]   arm_pos;
    reg  [15:0]   arm_interval;
    reg  [7:0]    arm_clash;
    wire [19:0]   arm_offset;
    wire [15:0]   arm_delay;
    reg  [21:0]   arm_total;
    reg           arm_bad, arm_at_goal, arm_short;
    reg  [22:0]   arm_pos_ahead;
    reg  [15:0]   arm_interval_ahead;

    // take, fetch the lane's D and O, add, judge, check
    wire          arm_free = !arm_seen && !arm_sum && !arm_judge && !arm_check;
    wire          arm_take = arm_any != 8'd0 && arm_free;

    always @(posedge clk) begin
        arm_seen  <= !rst && arm_take;
        arm_sum   <= !rst && arm_seen;
        arm_judge <= !rst && arm_sum;
        arm_check <= !rst && arm_judge;
        arm_clash <= rst ? 8'd0 : arm_any & ~(arm_take ? 8'd1 << arm_in : 8'd0);
        if (rst)
            arm_hot <= 8'd0;
        if (arm_take) begin
            arm_lane     <= arm_in;
            arm_hot      <= 8'd1 << arm_in;
            arm_is_ramp  <= !arm_step[arm_in];
            arm_both     <= arm_step[arm_in] && arm_ramp[arm_in];
            arm_target   <= arm_step[arm_in] ? step_delay : ramp_target;
            arm_pos      <= arm_step[arm_in] ? step_pos : ramp_pos;
            arm_interval <= ramp_interval;
        end
        arm_short          <= (arm_pos[22:8] == 15'd0 && arm_pos[7:0] < 8'd132) ||
                              (arm_is_ramp && arm_interval[15:7] == 9'd0 && arm_interval[6:0] < 7'd66);
        arm_pos_ahead      <= arm_pos - 23'd66;
        arm_interval_ahead <= arm_interval - 16'd66;

        // D + O below -128 means bits 21:7 of the sum are not all ones
        arm_total          <= {6'd0, arm_target} + {{2{arm_offset[19]}}, arm_offset};
        arm_at_goal        <= arm_is_ramp && arm_target == arm_delay;
        arm_bad            <= (arm_total[21] && arm_total[20:7] != 14'h3FFF) ||
                              (!arm_total[21] && arm_total > TOTAL_MAX) || arm_short;
    end

    // D and O of the arming lane, copied as in P1
    wire [35:0]   arm_chain [0:8];

    assign arm_chain[0] = 36'd0;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_arm
            reg  [35:0] copy;

            always @(posedge clk)
                copy <= arm_hot[a] ? {offset_r[a], delay[16*a +: 16]} : 36'd0;

            assign arm_chain[a+1] = arm_chain[a] | copy;
        end
    endgenerate

    assign {arm_offset, arm_delay} = arm_chain[8];

    // The lane's busy flag is taken a cycle ahead, in the judge cycle, from
    // the one-hot lane, so the lane controls' state decode stays off the
    // accept flags. Only a change that ends in the check cycle itself is
    // seen as busy one cycle longer, and the arm is then refused.
    reg           arm_lane_busy;

    always @(posedge clk)
        arm_lane_busy <= (ctl_busy & arm_hot) != 8'd0;

    wire          arm_refused = arm_lane_busy || held[arm_lane] || arm_bad;
    reg  [7:0]    arm_accept;
    reg  [7:0]    refused_r;
    reg  [7:0]    goal_done;

    always @(posedge clk) begin
        arm_accept <= 8'd0;
        goal_done  <= 8'd0;
        refused_r  <= rst ? 8'd0 : arm_clash;
        if (!rst && arm_check) begin
            if (arm_refused || arm_both)
                refused_r[arm_lane] <= 1'b1;
            if (!arm_refused && arm_at_goal)
                goal_done[arm_lane] <= 1'b1;
            else if (!arm_refused)
                arm_accept[arm_lane] <= 1'b1;
        end
    end

    // the accepted arm reaches its lane one cycle after the check
    reg           accept_ramp;
    reg  [15:0]   accept_target;
    reg  [22:0]   accept_pos;
    reg  [15:0]   accept_interval;

    always @(posedge clk) begin
        accept_ramp     <= arm_is_ramp;
        accept_target   <= arm_target;
        accept_pos      <= arm_pos_ahead;
        accept_interval <= arm_interval_ahead;
    end

    assign change_refused = refused_r;
    assign arm_busy       = !arm_free ? 8'd1 << arm_lane : 8'd0;

    // ------------------------------------------------------------------------
    // Divider for step targets and switch offsets
    // ------------------------------------------------------------------------
    wire [7:0]    ctl_divide_want;
    wire [7:0]    sw_divide_want;
    wire [7:0]    divide_want = ctl_divide_want | sw_divide_want;
    reg  [7:0]    divide_done;
    reg  [7:0]    commit;
    wire [7:0]    sw_found;
    wire [127:0]  sw_m;
    wire [55:0]   sw_bit;
    wire [23:0]   sw_src;
    wire [159:0]  sw_offset;
    wire [127:0]  sw_quot;
    wire [55:0]   sw_rem;
    wire [55:0]   sw_phase;
    wire [39:0]   sw_place;
    wire [95:0]   sw_start;
    wire [7:0]    sw_start_on;
    wire [63:0]   sw_sin;

    reg  [2:0]    divide_lane;
    reg           divide_job;
    wire          divide_busy;
    wire          divide_end;
    wire [15:0]   divide_quot;
    wire [6:0]    divide_rem;

    // the requests are registered, so a lane's request is seen two cycles
    // after its own change, and the divider rests that long after a result
    reg  [7:0]    want_r, ctl_want_r;
    reg  [1:0]    divide_rest;

    always @(posedge clk) begin
        want_r     <= rst ? 8'd0 : divide_want;
        ctl_want_r <= rst ? 8'd0 : ctl_divide_want;
    end

    always @* begin
        divide_lane = 3'd0;
        for (nd = 7; nd >= 0; nd = nd - 1)
            if (want_r[nd])
                divide_lane = nd[2:0];
    end

    // The lane is taken in one cycle, its operands in the next, their sum in
    // the third, and the division starts in the fourth.
    wire          divide_go   = !divide_job && !divide_busy && divide_rest == 2'd0 &&
                                want_r != 8'd0;
    wire          divide_step = ctl_want_r[divide_lane];
    reg           divide_fetch;
    reg           divide_load;
    wire [15:0]   divide_base;
    wire [19:0]   divide_off;
    reg  [2:0]    divide_for;
    reg  [7:0]    divide_hot;
    reg           divide_kind;

    // L is folded in by one carry-save step, so that a single adder follows
    // the operand copies.
    wire [22:0]   divide_a     = {7'd0, divide_base};
    wire [22:0]   divide_b     = {{3{divide_off[19]}}, divide_off};
    wire [22:0]   divide_l     = 23'(`LAT_L);
    wire [22:0]   divide_sum   = divide_a ^ divide_b ^ divide_l;
    wire [21:0]   divide_carry = divide_a[21:0] & divide_b[21:0] | divide_a[21:0] & divide_l[21:0] |
                                 divide_b[21:0] & divide_l[21:0];
    wire [22:0]   divide_in    = divide_sum + {divide_carry, 1'b0};

    // The sum is registered before the divider takes it, so the operand
    // select and the adder end on a flip-flop and the divider's first step
    // starts from a register.
    reg  [22:0]   divide_in_q;
    reg           divide_start;

    always @(posedge clk) begin
        divide_in_q  <= divide_in;
        divide_start <= !rst && divide_load;
    end

    ring_div66 divider (
        .clk       (clk),
        .rst       (rst),
        .start     (divide_start),
        .dividend  (divide_in_q),
        .busy      (divide_busy),
        .done      (divide_end),
        .quotient  (divide_quot),
        .remainder (divide_rem)
    );

    reg  [7:0]    ctl_divide_done;

    // pick a lane, fetch its operands, start
    always @(posedge clk) begin
        divide_done     <= 8'd0;
        ctl_divide_done <= 8'd0;
        divide_fetch    <= !rst && divide_go;
        divide_load     <= !rst && divide_fetch;
        if (divide_go) begin
            divide_for  <= divide_lane;
            divide_hot  <= 8'd1 << divide_lane;
            divide_kind <= divide_step;
        end
        if (rst) begin
            divide_job  <= 1'b0;
            divide_rest <= 2'd0;
        end else if (divide_go) begin
            divide_job <= 1'b1;
        end else if (divide_end) begin
            divide_job  <= 1'b0;
            divide_rest <= 2'd2;
            if (divide_kind)
                ctl_divide_done[divide_for] <= 1'b1;
            else
                divide_done[divide_for] <= 1'b1;
        end else if (divide_rest != 2'd0) begin
            divide_rest <= divide_rest - 2'd1;
        end
    end

    // operands of the lane, copied as in P1
    wire [35:0]   divide_chain [0:8];

    assign divide_chain[0] = 36'd0;

    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_divide
            reg  [35:0] step_copy, switch_copy;

            always @(posedge clk) begin
                step_copy   <= divide_hot[d] && divide_kind ?
                               {ctl_target[16*d +: 16], offset_r[d]} : 36'd0;
                switch_copy <= divide_hot[d] && !divide_kind ?
                               {delay[16*d +: 16], sw_offset[20*d +: 20]} : 36'd0;
            end

            assign divide_chain[d+1] = divide_chain[d] | step_copy | switch_copy;
        end
    endgenerate

    assign {divide_base, divide_off} = divide_chain[8];

    wire [7:0]    ctl_divide_start = divide_go && divide_step ? 8'd1 << divide_lane : 8'd0;

    reg  [15:0]   divided_quot;
    reg  [6:0]    divided_rem;

    always @(posedge clk) begin
        divided_quot <= divide_quot;
        divided_rem  <= divide_rem;
    end

    wire [7:0]    ctl_done;
    wire [7:0]    ctl_now;
    wire [7:0]    ctl_zero;
    wire [7:0]    ctl_ramp_kind;
    reg           start_up, start_last;
    wire [7:0]    ctl_place;
    wire [183:0]  ctl_gap;
    wire [7:0]    ctl_ramp_next;
    wire [22:0]   place_gap;
    wire [22:0]   start_gap;
    reg  [15:0]   change_delay;
    reg  [15:0]   change_quot;
    reg  [6:0]    change_rem;
    wire [7:0]    ctl_change;
    wire [55:0]   ctl_bit;
    wire [7:0]    ctl_ramp;
    wire [7:0]    ctl_up;
    wire [7:0]    ctl_search;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane
            ring_control control (
                .clk             (clk),
                .rst             (rst),
                .accept          (arm_accept[j]),
                .accept_ramp     (accept_ramp),
                .accept_target   (accept_target),
                .abort           (abort[j]),
                .busy            (ctl_busy[j]),
                .target          (ctl_target[16*j +: 16]),
                .divide_want     (ctl_divide_want[j]),
                .divide_start    (ctl_divide_start[j]),
                .divide_done     (ctl_divide_done[j]),
                .offset_load    (offset_load[j]),
                .offset_quot    (sw_quot[16*j +: 16]),
                .offset_rem     (sw_rem[7*j +: 7]),
                .delay          (delay[16*j +: 16]),
                .quot           (ctl_quot[16*j +: 16]),
                .rem            (ctl_rem[7*j +: 7]),
                .step_pending   (step_pending[j]),
                .ramp_pending   (ramp_pending[j]),
                .ramp_running   (ramp_running[j]),
                .change_done    (ctl_done[j]),
                .word_start     (lane_start[j]),
                .search_hit     (search_hit[j]),
                .place          (ctl_place[j]),
                .place_gap      (place_gap),
                .gap_ahead      (ctl_gap[23*j +: 23]),
                .ramp_next      (ctl_ramp_next[j]),
                .start_gap      (start_gap),
                .change_now     (ctl_now[j]),
                .change_zero    (ctl_zero[j]),
                .change_ramp    (ctl_ramp_kind[j]),
                .ramp_up        (start_up),
                .ramp_last      (start_last),
                .change_delay   (change_delay),
                .change_quot    (change_quot),
                .change_rem     (change_rem),
                .word_change    (ctl_change[j]),
                .word_bit       (ctl_bit[7*j +: 7]),
                .word_ramp      (ctl_ramp[j]),
                .word_up        (ctl_up[j]),
                .word_search    (ctl_search[j])
            );

            ring_switch watcher (
                .clk            (clk),
                .rst            (rst),
                .arm            (switch_arm[j]),
                .arm_src        (switch_src[3*j +: 3]),
                .arm_offset     (switch_offset[20*j +: 20]),
                .divide_want    (sw_divide_want[j]),
                .divide_done    (divide_done[j]),
                .divide_quot    (divided_quot),
                .divide_rem     (divided_rem),
                .src            (src_r[j]),
                .total_quot     (ctl_quot[16*j +: 16]),
                .total_rem      (ctl_rem[7*j +: 7]),
                .bus_valid      (seen_valid),
                .bus_lane       (seen_lane),
                .bus_slot       (seen_slot),
                .bus_phase      (seen_phase),
                .bus_marker     (seen_marker),
                .bus_sin        (seen_sin),
                .after_phase    (seen_after_phase),
                .after_count    (seen_after_count),
                .after_entry    (seen_after_entry),
                .after_entry_on (seen_after_entry_on),
                .commit         (commit[j]),
                .busy           (switch_busy[j]),
                .found          (sw_found[j]),
                .word_m         (sw_m[16*j +: 16]),
                .word_bit       (sw_bit[7*j +: 7]),
                .new_src        (sw_src[3*j +: 3]),
                .new_offset     (sw_offset[20*j +: 20]),
                .new_quot       (sw_quot[16*j +: 16]),
                .new_rem        (sw_rem[7*j +: 7]),
                .new_phase      (sw_phase[7*j +: 7]),
                .new_place      (sw_place[5*j +: 5]),
                .new_start      (sw_start[12*j +: 12]),
                .new_start_on   (sw_start_on[j]),
                .sin            (sw_sin[8*j +: 8])
            );

            assign lane_src[3*j +: 3]     = src_r[j];
            assign lane_offset[20*j +: 20] = offset_r[j];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Change values of the lane that starts next
    // ------------------------------------------------------------------------
    // D and L + D + O after a step or a ramp change are formed once, in the
    // cycle before the lane's start, from the lane's values read one cycle
    // earlier. Around a change these have stood for at least three cycles.
    (* ram_style = "distributed" *)
    reg  [15:0]   target_mem   [0:7];
    (* ram_style = "distributed" *)
    reg  [22:0]   step_mem     [0:7];
    (* ram_style = "distributed" *)
    reg  [22:0]   pos_mem      [0:7];
    (* ram_style = "distributed" *)
    reg  [15:0]   interval_mem [0:7];

    always @(posedge clk) begin
        if (arm_accept != 8'd0) begin
            target_mem[arm_lane]   <= accept_target;
            pos_mem[arm_lane]      <= accept_pos;
            interval_mem[arm_lane] <= accept_interval;
        end
        if (ctl_divide_done != 8'd0)
            step_mem[divide_for] <= {divided_quot, divided_rem};
    end

    // Lane 0 starts after an issue and every other lane after the one
    // before, so the lane two starts ahead is known, except that lane 0 is
    // taken whenever no later lane can be.
    reg  [2:0]    start_after;
    wire [7:0]    start_next  = rst ? 8'd0 : {lane_start[6:0], issue_early};
    wire [2:0]    after_next  = issue_early ? 3'd1 : start_after + 3'd1;
    wire [2:0]    start_lane  = start_after - 3'd1;

    // The lane that follows a start is registered a cycle early, so that
    // only issue_early lies before the lane selects.
    reg  [2:0]    follow_lane;
    reg  [7:0]    follow_hot;
    wire [2:0]    follow_next = start_next[6:0] != 7'd0 ? after_next + 3'd1 : 3'd0;

    always @(posedge clk) begin
        start_after <= after_next;
        follow_lane <= follow_next;
        follow_hot  <= 8'd1 << follow_next;
    end

    wire [2:0]    two_ahead   = issue_early ? 3'd1 : follow_lane;
    wire [7:0]    two_hot     = issue_early ? 8'd2 : follow_hot;

    // D of every lane, for the distance to its ramp target
    (* ram_style = "distributed" *)
    reg  [15:0]   delay_mem [0:7];
    reg  [7:0]    delay_set;

    always @(posedge clk) begin
        if (ctl_now != 8'd0)
            delay_mem[start_lane] <= change_delay;
        if (rst)
            delay_set <= 8'd0;
        else if (ctl_now != 8'd0)
            delay_set[start_lane] <= 1'b1;
    end

    // the lane two starts ahead
    reg  [23:0]   two_values;
    reg           ramp_two;
    reg  [15:0]   target_two, delay_two, quot_two, interval_two;
    reg  [6:0]    rem_two;
    reg  [22:0]   step_two;

    always @* begin
        two_values = 24'd0;
        for (nr = 0; nr < 8; nr = nr + 1)
            two_values = two_values |
                         ({24{two_hot[nr]}} & {ctl_ramp_kind[nr], ctl_quot[16*nr +: 16],
                                               ctl_rem[7*nr +: 7]});
    end

    always @(posedge clk) begin
        {ramp_two, quot_two, rem_two} <= two_values;
        target_two   <= target_mem[two_ahead];
        delay_two    <= delay_set[two_ahead] ? delay_mem[two_ahead] : 16'd0;
        step_two     <= step_mem[two_ahead];
        interval_two <= interval_mem[two_ahead];
    end

    // Target minus D, one bit wider so that any distance keeps its sign.
    // Both ramp directions are formed beside it.
    wire [16:0]   ramp_distance = {1'b0, target_two} - {1'b0, delay_two};
    wire          next_up       = !ramp_distance[16];
    wire          wrap_up       = rem_two == 7'd65;
    wire          wrap_down     = rem_two == 7'd0;

    always @(posedge clk) begin
        start_up   <= next_up;
        start_last <= ramp_distance == 17'd1 || ramp_distance == 17'h1FFFF;
        if (ramp_two) begin
            change_delay <= next_up ? delay_two + 16'd1 : delay_two - 16'd1;
            change_quot  <= next_up ? quot_two + {15'd0, wrap_up} : quot_two - {15'd0, wrap_down};
            change_rem   <= next_up ? (wrap_up ? 7'd0 : rem_two + 7'd1)
                                    : (wrap_down ? 7'd65 : rem_two - 7'd1);
        end else begin
            change_delay <= target_two;
            change_quot  <= step_two[22:7];
            change_rem   <= step_two[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Distance to the next change
    // ------------------------------------------------------------------------
    // A hit places the first change from the arm's position. A start moves
    // the lane's distance on by one word, or by a ramp interval after a ramp
    // change. Both sums for the lane that starts next are formed in the
    // cycle before, from its distance as it will stand at the start.
    // The position is taken with the hit, as an arm in that cycle may
    // write it.
    reg  [22:0]   pos_hit;

    always @(posedge clk)
        pos_hit <= arm_accept[search_lane] ? accept_pos : pos_mem[search_lane];

    assign place_gap = pos_hit + {{14{hit_ahead[8]}}, hit_ahead};

    // A lane placed in the cycle before its start has no change due in that
    // word, so only its sum of one word is needed, and it is formed here
    // directly from the hit.
    wire [22:0]   place_gap_word = pos_hit + {{14{hit_ahead_word[8]}}, hit_ahead_word};
    // The distance is read two starts ahead, and a hit in the cycle after
    // replaces it.
    reg  [22:0]   gap_ahead_two;
    reg  [22:0]   gap_two, place_gap_two;
    reg           place_two;
    reg  [22:0]   gap_plus, gap_minus;

    always @* begin
        gap_ahead_two = 23'd0;
        for (ng = 0; ng < 8; ng = ng + 1)
            gap_ahead_two = gap_ahead_two | ({23{two_hot[ng]}} & ctl_gap[23*ng +: 23]);
    end

    always @(posedge clk) begin
        gap_two       <= gap_ahead_two;
        place_gap_two <= place_gap;
        place_two     <= (two_hot & ctl_place) != 8'd0;
    end

    wire [22:0]   gap_next = place_two ? place_gap_two : gap_two;

    always @(posedge clk) begin
        gap_plus  <= gap_next + {7'd0, interval_two};
        gap_minus <= (start_next & ctl_place) != 8'd0 ? place_gap_word : gap_next - 23'd66;
    end

    assign start_gap = ctl_ramp_next != 8'd0 ? gap_plus : gap_minus;

    assign two_reads      = ctl_change & ~ctl_ramp;
    assign two_reads_next = ctl_now & ~ctl_zero & ~ctl_ramp_kind & {8{!start_last}};
    assign tick_second    = seconds_now != 4'd0 || sw_split_any || second_pending;
    assign change_done    = ctl_done | goal_done;

    // ------------------------------------------------------------------------
    // Reader pipeline
    // ------------------------------------------------------------------------
    // Lane k starts in cycle k of the tick (P0), when its control decides
    // the word's changes. P1 to P4 take the lane state, adopt a phase change
    // and split both reads. P5 loads the read address, the RAM reads in P6
    // and its data is out in P8. The shifter takes P8 to P11, where the word
    // leaves. A second read enters at P5 in a cycle without a first read.
    reg  [6:0]    phase_r       [0:7];
    reg  [EW-1:0] start_entry   [0:7];
    reg  [7:0]    start_active;
    reg  [15:0]   last_entry    [0:7];
    reg  [7:0]    last_known;

    // P1: lane state
    wire [127:0]  sw_ahead;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_ahead
            assign sw_ahead[16*k +: 16] = tick_m - sw_m[16*k +: 16];
        end
    endgenerate

    reg           v1;
    reg  [2:0]    lane1;
    reg  [15:0]   m1;

    always @(posedge clk) begin
        v1    <= !rst && lane_start != 8'd0;
        lane1 <= lane_start[1] ? 3'd1 : lane_start[2] ? 3'd2 : lane_start[3] ? 3'd3 :
                 lane_start[4] ? 3'd4 : lane_start[5] ? 3'd5 : lane_start[6] ? 3'd6 :
                 lane_start[7] ? 3'd7 : 3'd0;
        m1    <= tick_m;
    end

    // The word that holds N of a switch reads the bits before N under the
    // old source and offset, and the bits from N on under the new ones. When
    // N is bit 0 the word is read under the new source alone.
    // Each lane's switch is compared with the tick's word once per cycle.
    reg  [7:0]    sw_due, sw_split;

    always @(posedge clk)
        for (nf = 0; nf < 8; nf = nf + 1) begin
            sw_due[nf]   <= sw_found[nf] && !sw_ahead[16*nf+15];
            sw_split[nf] <= sw_found[nf] && sw_ahead[16*nf +: 16] == 16'd0 &&
                            sw_bit[7*nf +: 7] != 7'd0;
        end

    wire          sw_word1  = sw_due[lane1];
    assign        sw_split_any = sw_split != 8'd0;
    wire          sw_whole1 = sw_due[lane1] && !sw_split[lane1];

    // L + D + O of the lane is copied in P0, the start cycle, and the
    // word's pair is formed in P1. The sources and the log place are copied
    // there too, so that P2 reads the log from registers.
    localparam TW = 36;

    wire [TW-1:0] total_chain [0:8];

    assign total_chain[0] = {TW{1'b0}};

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_total
            reg  [TW-1:0] copy;

            always @(posedge clk)
                copy <= lane_start[k] ?
                        {ctl_now[k], ctl_zero[k], ctl_quot[16*k +: 16], ctl_rem[7*k +: 7],
                         sw_src[3*k +: 3], src_r[k], place_r[k]} : {TW{1'b0}};

            assign total_chain[k+1] = total_chain[k] | copy;
        end
    endgenerate

    wire          now1, zero1;
    wire [15:0]   total_quot1;
    wire [6:0]    total_rem1;
    wire [2:0]    sw_src1, src1;
    wire [4:0]    place1;
    reg  [15:0]   next_quot1;
    reg  [6:0]    next_rem1;

    assign {now1, zero1, total_quot1, total_rem1, sw_src1, src1, place1} = total_chain[8];

    always @(posedge clk) begin
        next_quot1 <= change_quot;
        next_rem1  <= change_rem;
    end

    reg  [15:0]   ctl_a_quot2, ctl_b_quot2;
    reg  [6:0]    ctl_a_rem2, ctl_b_rem2;

    always @(posedge clk) begin
        ctl_a_quot2 <= now1 && zero1 ? next_quot1 : total_quot1;
        ctl_a_rem2  <= now1 && zero1 ? next_rem1 : total_rem1;
        ctl_b_quot2 <= now1 ? next_quot1 : total_quot1;
        ctl_b_rem2  <= now1 ? next_rem1 : total_rem1;
    end

    // P1 copies each lane's values in its own cycle, and P2 takes the one
    // copy that is not zero. That is much cheaper than a lane multiplexer,
    // because a cleared register needs no logic cell.
    localparam PW = 71;

    reg  [7:0]    lane1_hot;
    wire [PW-1:0] pick_chain [0:8];

    always @(posedge clk)
        lane1_hot <= rst ? 8'd0 : lane_start;

    assign pick_chain[0] = {PW{1'b0}};

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_pick
            wire [PW-1:0] values = {sw_bit[7*k +: 7], ctl_bit[7*k +: 7], sw_sin[8*k +: 8],
                                    sw_phase[7*k +: 7], sw_start[12*k +: 12],
                                    sw_quot[16*k +: 16], sw_rem[7*k +: 7], phase_r[k]};
            reg  [PW-1:0] copy;

            always @(posedge clk)
                copy <= lane1_hot[k] ? values : {PW{1'b0}};

            assign pick_chain[k+1] = pick_chain[k] | copy;
        end
    endgenerate

    wire [6:0]    pick_sw_bit, pick_ctl_bit, pick_sw_phase, pick_sw_rem;
    wire [6:0]    pick_phase;
    wire [7:0]    pick_sin;
    wire [EW-1:0] pick_sw_start;
    wire [15:0]   pick_sw_quot;

    assign {pick_sw_bit, pick_ctl_bit, pick_sin, pick_sw_phase, pick_sw_start,
            pick_sw_quot, pick_sw_rem, pick_phase} = pick_chain[8];

    reg           v2;
    reg  [2:0]    lane2, src2, b_src2;
    reg  [4:0]    place2;
    reg  [7:0]    lane2_hot;
    reg  [15:0]   m2;
    reg           change2, ramp2, up2, search2;
    reg  [EW-1:0] start_kept2;
    reg           start_on2, b_start_on2;
    reg           sw2, sw_whole2;

    always @(posedge clk) begin
        v2          <= !rst && v1;
        lane2       <= lane1;
        lane2_hot   <= rst ? 8'd0 : lane1_hot;
        m2          <= m1;
        ramp2       <= ctl_ramp[lane1] && !sw_word1;
        up2         <= ctl_up[lane1];
        search2     <= ctl_search[lane1];
        sw2         <= sw_word1;
        sw_whole2   <= sw_whole1;
        b_start_on2 <= sw_start_on[lane1];
        start_kept2 <= start_entry[lane1];
        src2        <= sw_whole1 ? sw_src1 : src1;
        b_src2      <= sw_word1 ? sw_src1 : src1;
        place2      <= sw_whole1 ? sw_place[5*lane1 +: 5] : place1;
        change2     <= !sw_whole1 && (sw_word1 || ctl_change[lane1]);
        start_on2   <= sw_whole1 ? sw_start_on[lane1] : start_active[lane1];
    end

    wire [6:0]    bit2     = sw2 ? pick_sw_bit : pick_ctl_bit;
    wire [7:0]    sin2     = pick_sin;
    wire [6:0]    b_phase2 = pick_sw_phase;
    wire [EW-1:0] b_start2 = pick_sw_start;
    wire [15:0]   a_quot2  = sw_whole2 ? pick_sw_quot : ctl_a_quot2;
    wire [6:0]    a_rem2   = sw_whole2 ? pick_sw_rem : ctl_a_rem2;
    wire [15:0]   b_quot2  = sw2 ? pick_sw_quot : ctl_b_quot2;
    wire [6:0]    b_rem2   = sw2 ? pick_sw_rem : ctl_b_rem2;
    wire [6:0]    phase2   = sw_whole2 ? pick_sw_phase : pick_phase;
    wire [EW-1:0] start2   = sw_whole2 ? pick_sw_start : start_kept2;

    // P2: next logged change of the source
    wire [EW+6:0] candidate = log_mem[{src2, place2[3:0]}];
    wire          cand_on   = place2 != log_count[5*src2 +: 5];

    reg           v3;
    reg  [2:0]    lane3, src3, b_src3;
    reg  [6:0]    b_phase3;
    reg  [EW-1:0] b_start3;
    reg           b_start_on3, sw3, sw_whole3;
    reg  [7:0]    sin3;
    reg  [15:0]   m3, base_a3, base_b3;
    reg  [6:0]    a_rem3, b_rem3, bit3;
    reg           change3, ramp3, up3, search3;
    reg  [4:0]    place3;
    reg  [6:0]    phase3;
    reg  [EW-1:0] start3;
    reg           start_on3;
    reg  [EW+6:0] cand3;
    reg           cand_on3;

    always @(posedge clk) begin
        v3          <= !rst && v2;
        lane3       <= lane2;
        src3        <= src2;
        b_src3      <= b_src2;
        b_phase3    <= b_phase2;
        b_start3    <= b_start2;
        b_start_on3 <= b_start_on2;
        sw3         <= sw2;
        sw_whole3   <= sw_whole2;
        sin3        <= sin2;
        m3          <= m2;
        base_a3     <= m2 - a_quot2;
        base_b3     <= m2 - b_quot2;
        a_rem3      <= a_rem2;
        b_rem3      <= b_rem2;
        bit3        <= bit2;
        change3     <= change2;
        ramp3       <= ramp2;
        up3         <= up2;
        search3     <= search2;
        place3      <= place2;
        phase3      <= phase2;
        start3      <= start2;
        start_on3   <= start_on2;
        cand3       <= candidate;
        cand_on3    <= cand_on;
    end

    // split and carry of a read under a phase
    function [8:0] split_carry;
        input [6:0] rem;
        input [6:0] phase;
        reg   [7:0] sum;
        reg   [1:0] carry;
        begin
            sum   = {1'b0, rem} + {1'b0, phase};
            carry = sum == 8'd0 ? 2'd0 : sum <= 8'd66 ? 2'd1 : 2'd2;
            // r = 66 * carry - sum, taken modulo 128
            split_carry = {carry, carry == 2'd0 ? 7'd0 : carry == 2'd1 ? 7'd66 - sum[6:0]
                                                                         : 7'd4 - sum[6:0]};
        end
    endfunction

    // P3: adoption of at most one change per word, in the first word whose
    // last input position reaches the change
    wire [EW-1:0] lead3       = base_a3[EW-1:0] - cand3[EW-1:0];
    wire [7:0]    cand_sum    = {1'b0, a_rem3} + {1'b0, cand3[EW+6:EW]};
    wire          adopt       = cand_on3 && !lead3[EW-1] && (lead3 != 0 || cand_sum < 8'd66);

    // The adopted entry bound lapses once the word is 1,024 entries past it.
    wire [EW-1:0] start_rel    = base_a3[EW-1:0] - start3;
    wire          start_lapsed = !start_rel[EW-1] && start_rel[EW-2:10] != 0;

    reg           v4;
    reg  [2:0]    lane4, src4, b_src4;
    reg  [6:0]    b_phase4;
    reg  [EW-1:0] b_start4;
    reg           b_start_on4, sw4, sw_whole4;
    reg  [7:0]    sin4;
    reg  [15:0]   m4, base_a4, base_b4;
    reg  [6:0]    bit4;
    reg           change4, ramp4, up4, search4;
    reg           adopt4, lapsed4, start_was4;
    reg  [4:0]    place_was4;
    reg  [6:0]    phase_was4, phase_cand4;
    reg  [8:0]    split_a_was4, split_a_cand4, split_b_was4, split_b_cand4;
    reg  [EW-1:0] cand4;
    reg  [EW-1:0] start_old4;

    // the adopted change takes effect in P4
    wire [6:0]    phase4     = adopt4 ? phase_cand4 : phase_was4;

    // both splits of both reads, with and without the change adopted
    wire [4:0]    place4     = place_was4 + {4'd0, adopt4};
    wire [EW-1:0] start4     = adopt4 ? cand4 : start_old4;
    wire          start_on4  = adopt4 || (start_was4 && !lapsed4);

    always @(posedge clk) begin
        v4        <= !rst && v3;
        lane4     <= lane3;
        src4      <= src3;
        b_src4      <= b_src3;
        b_phase4    <= b_phase3;
        b_start4    <= b_start3;
        b_start_on4 <= b_start_on3;
        sw4         <= sw3;
        sw_whole4   <= sw_whole3;
        sin4        <= sin3;
        m4        <= m3;
        base_a4   <= base_a3;
        base_b4   <= base_b3;
        bit4      <= bit3;
        change4   <= change3;
        ramp4     <= ramp3;
        up4       <= up3;
        search4   <= search3;
        adopt4     <= adopt;
        lapsed4    <= start_lapsed;
        start_was4 <= start_on3;
        place_was4 <= place3;
        phase_was4    <= phase3;
        phase_cand4   <= cand3[EW+6:EW];
        split_a_was4  <= split_carry(a_rem3, phase3);
        split_a_cand4 <= split_carry(a_rem3, cand3[EW+6:EW]);
        split_b_was4  <= split_carry(b_rem3, sw3 && !sw_whole3 ? b_phase3 : phase3);
        split_b_cand4 <= split_carry(b_rem3, sw3 && !sw_whole3 ? b_phase3 : cand3[EW+6:EW]);
        cand4      <= cand3[EW-1:0];
        start_old4 <= start3;
    end

    // The new source and offset are copied in P2, as in P1, and held in P3.
    // They stay put from the switch's found state until its commit.
    wire [22:0]   switch_chain [0:8];

    assign switch_chain[0] = 23'd0;

    genvar o;
    generate
        for (o = 0; o < 8; o = o + 1) begin : g_switch
            reg  [22:0] copy;

            always @(posedge clk)
                copy <= lane2_hot[o] ? {sw_src[3*o +: 3], sw_offset[20*o +: 20]} : 23'd0;

            assign switch_chain[o+1] = switch_chain[o] | copy;
        end
    endgenerate

    reg  [2:0]    switch_src4;
    reg  [19:0]   switch_offset4;

    always @(posedge clk)
        {switch_src4, switch_offset4} <= switch_chain[8];

    // A switch completes with its word: from the next word on the lane reads
    // its new source with the phase and log place taken at N.
    wire          split_switch = sw4 && !sw_whole4;

    always @(posedge clk) begin
        commit      <= 8'd0;
        offset_load <= 8'd0;
        if (rst) begin
            for (nb = 0; nb < 8; nb = nb + 1) begin
                place_r[nb]  <= 5'd0;
                phase_r[nb]  <= 7'd0;
                src_r[nb]    <= nb[2:0];
                offset_r[nb] <= 20'd0;
            end
            start_active <= 8'd0;
        end else if (v4) begin
            place_r[lane4]      <= split_switch ? sw_place[5*lane4 +: 5] : place4;
            phase_r[lane4]      <= split_switch ? b_phase4 : phase4;
            start_active[lane4] <= split_switch ? b_start_on4 : start_on4;
            if (sw4) begin
                src_r[lane4]       <= switch_src4;
                offset_r[lane4]    <= switch_offset4;
                commit[lane4]      <= 1'b1;
                offset_load[lane4] <= 1'b1;
            end
        end
        if (v4)
            start_entry[lane4] <= split_switch ? b_start4 : start4;
    end

    wire [4:0]    switch_count4 = log_count[5*switch_src4 +: 5] +
                                  {4'd0, log_write && log_write_lane == switch_src4};

    always @(posedge clk)
        for (nc = 0; nc < 8; nc = nc + 1)
            if (rst)
                source_count[nc] <= 5'd0;
            else if (v4 && sw4 && lane4 == nc[2:0])
                source_count[nc] <= switch_count4;
            else if (log_write && log_write_lane == src_r[nc])
                source_count[nc] <= source_count[nc] + 5'd1;

    // P4: split and carry of both reads under the word's phase

    // A change of one bit reads at the lower of both positions, and each
    // side takes the shifted bits from its own offset, 0 or 1.
    wire          low_b4  = change4 && ramp4 && up4;
    wire [8:0]    split_a = adopt4 ? split_a_cand4 : split_a_was4;
    wire [8:0]    split_b = adopt4 ? split_b_cand4 : split_b_was4;
    // only the entry of the next change bounds the reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire [EW+6:0] head    = log_mem[{src4, place4[3:0]}];
    /* verilator lint_on UNUSEDSIGNAL */
    wire          head_on = place4 != log_count[5*src4 +: 5];

    reg           v5;
    reg  [2:0]    lane5, src5, b_src5;
    reg  [EW-1:0] b_start5;
    reg           b_start_on5, sw5, sw_whole5;
    reg  [7:0]    sin5;
    reg  [15:0]   m5, base_r5, base_b5;
    reg  [1:0]    carry_r5, carry_b5;
    reg  [6:0]    r_r5, r_b5, bit5;
    reg           change5, ramp5, up5, search5;
    reg  [EW-1:0] start5;
    reg           start_on5;
    reg  [EW-1:0] head5;
    reg           head_on5;

    always @(posedge clk) begin
        v5        <= !rst && v4;
        lane5     <= lane4;
        src5      <= src4;
        b_src5      <= b_src4;
        b_start5    <= split_switch ? b_start4 : start4;
        b_start_on5 <= split_switch ? b_start_on4 : start_on4;
        sw5         <= split_switch;
        sw_whole5   <= sw_whole4;
        sin5        <= sin4;
        m5        <= m4;
        base_r5   <= low_b4 ? base_b4 : base_a4;
        base_b5   <= base_b4;
        carry_r5  <= low_b4 ? split_b[8:7] : split_a[8:7];
        carry_b5  <= split_b[8:7];
        r_r5      <= low_b4 ? split_b[6:0] : split_a[6:0];
        r_b5      <= split_b[6:0];
        bit5      <= bit4;
        change5   <= change4;
        ramp5     <= ramp4;
        up5       <= up4;
        search5   <= search4;
        start5    <= start4;
        start_on5 <= start_on4;
        head5     <= head[EW-1:0];
        head_on5  <= head_on;
    end

    // P5: entries q and q + 1 and the read address
    //
    // The even bank holds entry q or q + 1 at (q + 1) / 2 and the odd bank
    // at q / 2, so both addresses come straight from the two sums.
    function [15:0] step_of;
        input [1:0] carry;
        step_of = carry == 2'd0 ? 16'd1 : carry == 2'd1 ? 16'd0 : 16'hFFFF;
    endfunction

    wire [15:0]   q_r5      = base_r5 - {14'd0, carry_r5};
    wire [15:0]   q_b5      = base_b5 - {14'd0, carry_b5};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]   q_r_next5 = base_r5 + step_of(carry_r5);
    wire [15:0]   q_b_next5 = base_b5 + step_of(carry_b5);
    /* verilator lint_on UNUSEDSIGNAL */
    wire          single5   = change5 && ramp5;
    wire          two_read5 = change5 && !ramp5;

    // second reads waiting, with what they need from P5 on
    reg  [7:0]    second_wait;
    reg  [11:0]   second_even   [0:7];
    reg  [11:0]   second_odd    [0:7];
    reg  [15:0]   second_q      [0:7];
    reg  [6:0]    second_r      [0:7];
    reg  [1:0]    second_lap    [0:7];
    reg  [15:0]   second_m      [0:7];
    reg  [6:0]    second_bit    [0:7];
    reg  [1:0]    second_region [0:7];
    reg  [7:0]    second_sin    [0:7];
    reg  [7:0]    second_switch;

    reg  [2:0]    second_lane;
    always @* begin
        second_lane = 3'd0;
        for (nq = 7; nq >= 0; nq = nq - 1)
            if (second_wait[nq])
                second_lane = nq[2:0];
    end

    wire          second_go = !v5 && second_wait != 8'd0;
    assign        second_pending = second_wait != 8'd0;

    reg           v6, b6;
    reg  [2:0]    lane6;
    reg  [EW-1:0] b_start6;
    reg           b_start_on6, sw6;
    reg  [1:0]    sin_swap6;
    reg  [7:0]    sin6;
    reg  [15:0]   m6;
    reg  [11:0]   read_even, read_odd;
    reg  [15:0]   q6, q_b6;
    reg  [6:0]    r6, r_b6, bit6;
    reg  [1:0]    lap6;
    reg           change6, single6, up6, search6, two6;
    reg  [EW-1:0] start6, head6;
    reg           start_on6, head_on6;
    reg  [EW-1:0] first6, b_first6;
    reg           known6, b_known6, first_on6, b_first_on6;

    always @(posedge clk) begin
        v6 <= !rst && (v5 || second_go);
        first6      <= first_entry[src5];
        known6      <= first_known[src5];
        first_on6   <= first_active[src5];
        b_first6    <= first_entry[b_src5];
        b_known6    <= first_known[b_src5];
        b_first_on6 <= first_active[b_src5];
        if (v5) begin
            b6        <= 1'b0;
            lane6     <= lane5;
            b_start6  <= b_start5;
            b_start_on6 <= b_start_on5;
            sw6       <= sw5;
            sin_swap6 <= {1'b0, sw_whole5};
            sin6      <= sin5;
            m6        <= m5;
            read_even <= {src5, q_r_next5[9:1]};
            read_odd  <= {src5, q_r5[9:1]};
            q6        <= q_r5;
            q_b6      <= q_b5;
            r6        <= r_r5;
            r_b6      <= r_b5;
            bit6      <= bit5;
            lap6      <= {q_r_next5[10], q_r5[10]};
            change6   <= change5;
            single6   <= single5;
            up6       <= up5;
            search6   <= search5;
            two6      <= two_read5;
            start6    <= start5;
            start_on6 <= start_on5;
            head6     <= head5;
            head_on6  <= head_on5;
        end else begin
            b6        <= 1'b1;
            lane6     <= second_lane;
            sin_swap6 <= {second_switch[second_lane], 1'b0};
            sin6      <= second_sin[second_lane];
            m6        <= second_m[second_lane];
            read_even <= second_even[second_lane];
            read_odd  <= second_odd[second_lane];
            q6        <= second_q[second_lane];
            r6        <= second_r[second_lane];
            bit6      <= second_bit[second_lane];
            lap6      <= second_lap[second_lane];
            change6   <= 1'b1;
            single6   <= 1'b0;
            search6   <= 1'b0;
            two6      <= 1'b1;
        end

        if (v5 && two_read5) begin
            second_even[lane5] <= {b_src5, q_b_next5[9:1]};
            second_odd[lane5]  <= {b_src5, q_b5[9:1]};
            second_sin[lane5]  <= sin5;
            second_switch[lane5] <= sw5;
            second_q[lane5]    <= q_b5;
            second_r[lane5]    <= r_b5;
            second_lap[lane5]  <= {q_b_next5[10], q_b5[10]};
            second_m[lane5]    <= m5;
            second_bit[lane5]  <= bit5;
        end
        if (rst)
            second_wait <= 8'd0;
        else
            second_wait <= (second_wait & ~(second_go ? 8'd1 << second_lane : 8'd0)) |
                           (v5 && two_read5 ? 8'd1 << lane5 : 8'd0);
    end

    wire [71:0]   q_even;
    wire [71:0]   q_odd;

    ring_mem memory (
        .clk        (clk),
        .write      (write_en),
        .write_bank (write_bank),
        .write_addr (write_addr),
        .write_data (write_data),
        .read       (v6),
        .read_even  (read_even),
        .read_odd   (read_odd),
        .q_even     (q_even),
        .q_odd      (q_odd)
    );

    // P6: entry regions of the read, and of a second read to come
    //
    // Entry q + 1 is before a bound when q is at least two before it, and at
    // or past a bound when q is at most one before it.
    function [1:0] region;
        input [EW-1:0] low;
        input          known;
        input          first_on;
        input [EW-1:0] first;
        input          start_on;
        input [EW-1:0] start;
        input          next_on;
        input [EW-1:0] next;
        reg   [EW-1:0] to_first, to_start, to_next;
        reg            outside_low, outside_high;
        begin
            to_first     = low - first;
            to_start     = low - start;
            to_next      = low - next;
            outside_low  = !known || (first_on && to_first[EW-1]) ||
                           (start_on && to_start[EW-1]) || (next_on && !to_next[EW-1]);
            outside_high = !known || (first_on && to_first[EW-1] && to_first != {EW{1'b1}}) ||
                           (start_on && to_start[EW-1] && to_start != {EW{1'b1}}) ||
                           (next_on && (!to_next[EW-1] || to_next == {EW{1'b1}}));
            region       = {outside_high, outside_low};
        end
    endfunction

    wire [1:0] region_r6 = region(q6[EW-1:0], known6, first_on6, first6,
                                  start_on6, start6, head_on6, head6);
    // The second read of a switch word has no later phase change of the new
    // source in view.
    wire [1:0] region_b6 = region(q_b6[EW-1:0], b_known6, b_first_on6, b_first6,
                                  b_start_on6, b_start6, head_on6 && !sw6, head6);

    always @(posedge clk)
        if (v6 && !b6 && two6)
            second_region[lane6] <= region_b6;

    // the read in flight, P7 and P8
    reg  [1:0]    v_rd, b_rd, change_rd, single_rd, up_rd, search_rd, two_rd;
    reg  [5:0]    lane_rd;
    reg  [31:0]   m_rd, q_rd, q_b_rd;
    reg  [1:0]    swap_rd;
    reg  [13:0]   r_rd, r_b_rd, bit_rd;
    reg  [3:0]    region_rd, lap_rd, sin_swap_rd;
    reg  [15:0]   sin_rd;

    // Entry indices in the word meta count per output lane. At a switch the
    // new source's indices are moved on so that its entry at N follows the
    // old source's entry before N, because an equal index would hide the
    // start of the marker at N. The move is formed in P7.
    reg  [15:0]   index_delta [0:7];
    wire [7:0]    last_reach = {1'b0, r6} + {1'b0, bit6} - 8'd1;

    reg           split7, whole7, carry7;
    reg  [15:0]   delta_old7, last7;
    wire [15:0]   delta_new7;

    // A second read right behind its own lane's first read (lane 7 alone in
    // a tick) takes the move from P7, because index_delta is written one
    // cycle too late for it.
    wire          delta_ahead6 = (split7 || whole7) && lane_rd[2:0] == lane6;

    always @(posedge clk) begin
        split7     <= v6 && !b6 && sw6;
        whole7     <= v6 && !b6 && sin_swap6[0];
        carry7     <= last_reach >= 8'd66;
        delta_old7 <= delta_ahead6 ? delta_new7 : index_delta[lane6];
        last7      <= last_entry[lane6];
    end

    wire [15:0]   q7         = q_rd[15:0];
    wire [15:0]   q_b7       = q_b_rd[15:0];
    assign        delta_new7 = whole7 ? last7 + 16'd1 - q7
                             : delta_old7 + q7 + {15'd0, carry7} - q_b7;
    wire [15:0]   delta_a7   = whole7 ? delta_new7 : delta_old7;
    wire [15:0]   delta_b7   = whole7 || split7 ? delta_new7 : delta_old7;

    always @(posedge clk)
        if (rst) begin
            for (nh = 0; nh < 8; nh = nh + 1)
                index_delta[nh] <= 16'd0;
        end else if (split7 || whole7) begin
            index_delta[lane_rd[2:0]] <= delta_new7;
        end

    // P7 and P8: the read in flight
    always @(posedge clk) begin
        v_rd      <= rst ? 2'd0 : {v_rd[0], v6};
        b_rd      <= {b_rd[0], b6};
        lane_rd   <= {lane_rd[2:0], lane6};
        m_rd      <= {m_rd[15:0], m6};
        q_rd      <= {q7 + delta_a7, q6};
        q_b_rd    <= {q_b7 + delta_b7, q_b6};
        swap_rd   <= {swap_rd[0], q6[0]};
        r_rd      <= {r_rd[6:0], r6};
        r_b_rd    <= {r_b_rd[6:0], r_b6};
        bit_rd    <= {bit_rd[6:0], bit6};
        region_rd <= {region_rd[1:0], b6 ? second_region[lane6] : region_r6};
        lap_rd    <= {lap_rd[1:0], lap6};
        sin_swap_rd <= {sin_swap_rd[1:0], sin_swap6};
        sin_rd    <= {sin_rd[7:0], sin6};
        change_rd <= {change_rd[0], change6};
        single_rd <= {single_rd[0], single6};
        up_rd     <= {up_rd[0], up6};
        search_rd <= {search_rd[0], search6};
        two_rd    <= {two_rd[0], two6};
    end

    // P8: fill decision on the RAM outputs
    wire          v8       = v_rd[1];
    wire [15:0]   q8       = q_rd[31:16];
    wire [6:0]    r8       = r_rd[13:7];
    wire [1:0]    region8  = region_rd[3:2];
    wire [1:0]    lap8     = lap_rd[3:2];
    // entry flags and the BIP3 byte are taken here, the block in the shifter
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0]   low8     = swap_rd[1] ? q_odd : q_even;
    wire [71:0]   high8    = swap_rd[1] ? q_even : q_odd;
    /* verilator lint_on UNUSEDSIGNAL */

    wire          fill_low8  = region8[0] || !low8[66] || low8[67] != lap8[0];
    wire          fill_high8 = region8[1] || !high8[66] || high8[67] != lap8[1];
    wire          mark_low8  = low8[68] && !fill_low8;
    wire          mark_high8 = high8[68] && !fill_high8;
    // The marker at N of a switch carries the old source's S_in.
    wire [1:0]    sin_swap8  = sin_swap_rd[3:2];
    wire [7:0]    sin_low8   = !mark_low8 ? 8'h00 : sin_swap8[0] ? sin_rd[15:8] : low8[33:26];
    wire [7:0]    sin_high8  = !mark_high8 ? 8'h00 : sin_swap8[1] ? sin_rd[15:8] : high8[33:26];

    // the read one bit further on, for a change of one bit
    wire          turn8      = r8 == 7'd65;
    wire [42:0]   meta_low8  = {sin_high8, sin_low8, fill_high8, fill_low8,
                                mark_high8, mark_low8, q8, r8};
    wire [42:0]   meta_next8 = turn8 ? {8'h00, sin_high8, 1'b0, fill_high8, 1'b0, mark_high8,
                                        q8 + 16'd1, 7'd0}
                                     : {sin_high8, sin_low8, fill_high8, fill_low8,
                                        mark_high8, mark_low8, q8, r8 + 7'd1};

    reg           fill_low9, fill_high9;
    wire [66:0]   shifted;

    ring_shifter shifter (
        .clk       (clk),
        .even      (q_even[65:0]),
        .odd       (q_odd[65:0]),
        .swap      (swap_rd[1]),
        .shift     (r8),
        .fill_low  (fill_low9),
        .fill_high (fill_high9),
        .bits      (shifted)
    );

    reg           v9, b9, change9, single9, search9, two9, up9;
    reg  [2:0]    lane9;
    reg  [15:0]   m9, q_b9;
    reg  [6:0]    r_b9, bit9;
    reg  [42:0]   meta_a9, meta_b9;
    reg  [15:0]   last9;
    reg           last_known9;

    always @(posedge clk) begin
        v9         <= !rst && v8;
        b9         <= b_rd[1];
        lane9      <= lane_rd[5:3];
        m9         <= m_rd[31:16];
        q_b9       <= q_b_rd[31:16];
        r_b9       <= r_b_rd[13:7];
        bit9       <= bit_rd[13:7];
        change9    <= change_rd[1];
        single9    <= single_rd[1];
        up9        <= up_rd[1];
        search9    <= search_rd[1];
        two9       <= two_rd[1];
        fill_low9  <= fill_low8;
        fill_high9 <= fill_high8;
        last9       <= last_entry[lane_rd[5:3]];
        last_known9 <= last_known[lane_rd[5:3]];
        meta_a9    <= single_rd[1] && up_rd[1] ? meta_next8 : meta_low8;
        meta_b9    <= single_rd[1] && !up_rd[1] ? meta_next8 : meta_low8;
    end

    reg           v10, b10, change10, single10, two10;
    reg  [2:0]    lane10;
    reg  [15:0]   m10;
    reg  [6:0]    bit10;
    reg  [42:0]   meta_a10, meta_b10;
    reg           up10;
    reg  [65:0]   from_b11;

    // P9 and P10: marker search and the entry of the last sent bit
    wire [6:0]    r_a9 = meta_a9[6:0];
    wire [15:0]   q_a9 = meta_a9[22:7];

    reg           look10, same10, mark_low10, mark_high10;
    reg  [6:0]    r_a10;

    always @(posedge clk) begin
        look10      <= !rst && v9 && search9;
        same10      <= last_known9 && last9 == q_a9;
        mark_low10  <= meta_a9[23];
        mark_high10 <= meta_a9[24];
        r_a10       <= r_a9;
    end

    wire          start_zero = mark_low10 && !same10;
    wire          start_high = r_a10 != 7'd0 && mark_high10;

    reg  [7:0]    search_hit_r;
    assign search_hit = search_hit_r;

    always @(posedge clk) begin
        search_hit_r  <= look10 && (start_zero || start_high) ? 8'd1 << lane10 : 8'd0;
        search_lane   <= lane10;
        search_offset <= start_zero ? 7'd0 : 7'd66 - r_a10;
        if (rst)
            last_known <= 8'd0;
        else if (v9 && !b9)
            last_known[lane9] <= 1'b1;
        if (v9 && !b9)
            last_entry[lane9] <= r_b9 == 7'd0 ? q_b9 : q_b9 + 16'd1;
    end

    // The hit names its word, and the words the lane has started since are
    // taken off. It is placed one cycle later, and a word started in that
    // cycle is taken off there. Only the lane with the hit uses the result.
    reg  [1:0]    word_m_last [0:7];
    reg  [8:0]    hit_back, hit_back_word, hit_back_two;

    // The lane's last word as it stands one cycle on is looked up from
    // lane10 a cycle before search_lane, so the lane multiplexer is off the
    // subtract. tick_m moves with issue_early and lane_start with start_next.
    wire [1:0]    tick_m_next   = issue_early ? issue_slot[1:0] : tick_m[1:0];
    wire [1:0]    word_m_now10  = lane_start[lane10] ? tick_m[1:0] : word_m_last[lane10];
    wire [1:0]    word_m_next10 = start_next[lane10] ? tick_m_next : word_m_now10;
    reg  [1:0]    hit_since;

    always @(posedge clk)
        hit_since <= word_m_next10 - m10[1:0];

    wire [8:0]    hit_taken = hit_since == 2'd0 ? 9'd0 : hit_since == 2'd1 ? 9'd66 : 9'd132;
    wire [8:0]    hit_word  = hit_since == 2'd0 ? 9'd66 : hit_since == 2'd1 ? 9'd132 : 9'd198;
    wire [8:0]    hit_two   = hit_since == 2'd0 ? 9'd132 : hit_since == 2'd1 ? 9'd198 : 9'd264;

    // one and two words less, for a start in the cycle of the hit
    always @(posedge clk) begin
        for (nl = 0; nl < 8; nl = nl + 1)
            if (lane_start[nl])
                word_m_last[nl] <= tick_m[1:0];
        hit_back      <= {2'd0, search_offset} - hit_taken;
        hit_back_word <= {2'd0, search_offset} - hit_word;
        hit_back_two  <= {2'd0, search_offset} - hit_two;
    end

    reg           hit_start;

    always @(posedge clk)
        hit_start <= start_next[search_lane];

    assign hit_ahead      = hit_start ? hit_back_word : hit_back;
    assign hit_ahead_word = hit_start ? hit_back_two : hit_back_word;

    always @(posedge clk) begin
        v10      <= !rst && v9;
        b10      <= b9;
        change10 <= change9;
        single10 <= single9;
        two10    <= two9;
        lane10   <= lane9;
        m10      <= m9;
        bit10    <= bit9;
        meta_a10 <= meta_a9;
        meta_b10 <= meta_b9;
        up10     <= up9;
    end

    reg           v11, b11, change11, single11, two11, up11;
    reg  [2:0]    lane11;
    reg  [15:0]   m11;
    reg  [6:0]    bit11;
    reg  [42:0]   meta_a11, meta_b11;

    always @(posedge clk) begin
        v11      <= !rst && v10;
        from_b11 <= b10 || (single10 && change10) ? {66{1'b1}} << bit10 : 66'd0;
        b11      <= b10;
        change11 <= change10;
        single11 <= single10;
        two11    <= two10;
        up11     <= up10;
        lane11   <= lane10;
        m11      <= m10;
        bit11    <= bit10;
        meta_a11 <= meta_a10;
        meta_b11 <= meta_b10;
    end

    // ------------------------------------------------------------------------
    // P11: merge and word out
    // ------------------------------------------------------------------------
    // The first read of a word with a second one waits here for it. The word
    // goes out unregistered, because the output engine registers it first.
    reg  [65:0]   first_bits [0:7];
    reg  [42:0]   first_meta [0:7];

    always @(posedge clk)
        if (v11 && !b11 && two11) begin
            first_bits[lane11] <= shifted[65:0];
            first_meta[lane11] <= meta_a11;
        end

    // A change of one bit takes the lower read's bits from offset 0 and the
    // other side's from offset 1.
    wire [65:0]   bits_low  = shifted[65:0];
    wire [65:0]   bits_next = shifted[66:1];
    wire [65:0]   bits_a    = b11 ? first_bits[lane11] : single11 && up11 ? bits_next : bits_low;
    wire [65:0]   bits_b    = single11 && !up11 ? bits_next : bits_low;
    wire [42:0]   meta_a    = b11 ? first_meta[lane11] : meta_a11;
    wire [42:0]   meta_b    = meta_b11;
    wire          change    = b11 || (single11 && change11);
    wire [65:0]   from_b    = from_b11;

    always @* begin
        word_valid = !rst && v11 && (b11 || !two11);
        word_lane  = lane11;
        word_slot  = m11;
        word_data  = (bits_a & ~from_b) | (bits_b & from_b);
        word_meta  = {change ? bit11 : 7'd0, change, change ? meta_b : meta_a, meta_a};
    end

    // Fill flag of the word, two cycles after the word. Its inputs and the
    // flag are registered, because the flag crosses the die to the counters.
    reg  [8:0]    fill_meta_a;
    reg  [8:0]    fill_meta_b;
    reg           fill_change;
    reg  [6:0]    fill_bit;

    always @(posedge clk) begin
        fill_meta_a <= {meta_a[26:25], meta_a[6:0]};
        fill_meta_b <= {meta_b[26:25], meta_b[6:0]};
        fill_change <= change;
        fill_bit    <= bit11;
    end

    wire [6:0]    r_a       = fill_meta_a[6:0];
    wire [6:0]    r_b       = fill_meta_b[6:0];
    wire [6:0]    end_a     = fill_change ? fill_bit : 7'd66;
    wire [7:0]    reach_a   = {1'b0, r_a} + {1'b0, end_a};
    wire [7:0]    reach_b   = {1'b0, r_b} + {1'b0, fill_bit};
    wire          fill_a    = fill_meta_a[7] || (reach_a > 8'd66 && r_a != 7'd0 && fill_meta_a[8]);
    wire          fill_b    = fill_change && ((reach_b < 8'd66 && fill_meta_b[7]) ||
                                              (r_b != 7'd0 && fill_meta_b[8]));

    always @(posedge clk)
        word_fill <= fill_a || fill_b;

endmodule
