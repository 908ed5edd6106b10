// ============================================================================
// capture_unit.v - triggered block capture of one direction
// ============================================================================
module capture_unit (
    input              clk,
    input              rst,
    input              run,

    input              rec_valid,
    input      [2:0]   rec_lane,
    input      [15:0]  rec_slot,
    input              rec_locked,
    input      [6:0]   rec_phase,
    input      [65:0]  rec_block,

    input              event_valid,
    input      [2:0]   event_lane,
    input              event_marker,
    input              event_lock_loss,
    input      [7:0]   marker_locked,

    input              aux_req,
    input              aux_we,
    input      [10:0]  aux_addr,
    input      [31:0]  aux_wdata,
    output reg         aux_ack,
    output reg         aux_err,
    output reg [31:0]  aux_rdata
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] ARMED = 2'd1;
    localparam [1:0] POST  = 2'd2;
    localparam [1:0] DONE  = 2'd3;

    localparam [12:0] DEPTH = 13'd4096;

    // -----------------------------------------------------------------------
    // Records waiting for their input-side result
    // -----------------------------------------------------------------------
    // The input side answers every record with one event, in record order,
    // a few cycles later. Pairing by order rather than by a fixed delay
    // keeps the unit right whatever that latency is. Each record keeps the
    // cycle count of its push, so a lost event is found after 17 cycles.
    reg  [97:0] waiting [0:15];
    reg  [3:0]  waiting_head;
    reg  [3:0]  waiting_tail;
    reg  [4:0]  waiting_count;
    reg  [4:0]  cycle_count;
    reg         run_q;
    reg         pairing_error;

    wire [97:0] head       = waiting[waiting_tail];
    wire [4:0]  head_age   = cycle_count - head[97:93];
    wire        push       = run && rec_valid;
    wire        pop        = run && event_valid && waiting_count != 5'd0;
    wire        mismatched = run && event_valid && (waiting_count == 5'd0 || head[2:0] != event_lane);
    wire        overflow   = push && waiting_count == 5'd16 && !pop;
    wire        stale      = run && waiting_count != 5'd0 && head_age > 5'd16;
    wire        fault      = mismatched || overflow || stale;

    always @(posedge clk)
        if (push)
            waiting[waiting_head] <= {cycle_count, rec_block, rec_phase, rec_locked, rec_slot, rec_lane};

    // a pairing fault drops every waiting record
    always @(posedge clk) begin
        run_q       <= run;
        cycle_count <= cycle_count + 5'd1;
        if (rst || !run || fault) begin
            waiting_head  <= 4'd0;
            waiting_tail  <= 4'd0;
            waiting_count <= 5'd0;
        end else begin
            if (push)
                waiting_head <= waiting_head + 4'd1;
            if (pop)
                waiting_tail <= waiting_tail + 4'd1;
            waiting_count <= waiting_count + {4'd0, push} - {4'd0, pop};
        end
    end

    // -----------------------------------------------------------------------
    // Paired record
    // -----------------------------------------------------------------------
    reg         paired_valid;
    reg  [2:0]  paired_lane;
    reg  [15:0] paired_slot;
    reg         paired_locked;
    reg  [6:0]  paired_phase;
    reg  [65:0] paired_block;
    reg         paired_marker;
    reg         paired_marker_locked;
    reg         paired_marker_loss;
    reg         paired_block_loss;
    reg         stopped;
    reg         resync;
    reg  [7:0]  was_locked;

    always @(posedge clk) begin
        {paired_block, paired_phase, paired_locked, paired_slot, paired_lane} <= head[92:0];
        paired_marker        <= event_marker;
        paired_marker_locked <= marker_locked[event_lane];
        paired_marker_loss   <= event_lock_loss;
        paired_block_loss    <= was_locked[head[2:0]] && !head[19];
        if (pop)
            was_locked[head[2:0]] <= head[19];
        if (rst || !run || fault)
            was_locked <= 8'd0;
        paired_valid <= pop && !fault && !rst;
        stopped      <= run_q && !run && !rst;
        resync       <= fault && !rst;
    end

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------
    reg  [12:0] pre_count;
    reg  [12:0] post_count;
    reg  [15:0] enable;
    reg  [11:0] read_index;

    reg  [1:0]  state;
    reg  [12:0] armed_allowed;
    reg  [12:0] armed_post;
    reg  [15:0] armed_enable;
    reg         aligned;
    reg         by_hand;
    reg  [12:0] filled;
    reg  [12:0] taken_post;
    reg  [8:0]  group;
    reg  [8:0]  trigger_group;
    reg  [12:0] trigger_index;
    reg  [2:0]  trigger_lane;
    reg  [3:0]  trigger_cause;
    reg  [15:0] trigger_slot;
    reg  [6:0]  trigger_phase;
    reg  [8:0]  last_group;
    reg  [15:0] last_slot;
    reg  [6:0]  last_phase;
    reg  [2:0]  last_lane;
    reg         overfull;
    reg         cut;
    reg         late_trigger;
    reg  [7:0]  lane_started;

    // -----------------------------------------------------------------------
    // Buffer and phase log
    // -----------------------------------------------------------------------
    // Entry {marker locked, tag, locked, epoch, block} at {group, lane}. The
    // slot of an entry follows from its group distance to the trigger entry,
    // and its phase is phase_log[{lane, epoch}]. A relock takes at least 80
    // slots, so a window of 513 slots holds at most eight epochs of a lane
    // and no log word is overwritten while the window uses it.
    reg  [71:0] entries   [0:4095];
    reg  [6:0]  phase_log [0:63];
    reg         write_enable;
    reg  [11:0] write_address;
    reg  [71:0] write_entry;
    reg         log_enable;
    reg  [5:0]  log_address;
    reg  [6:0]  log_phase;
    reg         read_enable;
    reg  [11:0] read_address;
    reg  [71:0] read_entry;

    always @(posedge clk) begin
        if (write_enable)
            entries[write_address] <= write_entry;
        if (read_enable)
            read_entry <= entries[read_address];
    end

    always @(posedge clk)
        if (log_enable)
            phase_log[log_address] <= log_phase;

    // last phase and epoch of each lane, in LUT RAM
    reg  [9:0]  lane_state [0:7];
    wire [9:0]  lane_state_now = lane_state[paired_lane];

    // -----------------------------------------------------------------------
    // Capture control
    // -----------------------------------------------------------------------
    wire [2:0]  lane_now     = paired_lane;
    wire        lane_enabled = armed_enable[8 + lane_now];
    wire        loss_now     = lane_enabled && ((armed_enable[0] && paired_block_loss)
                                             || (armed_enable[1] && paired_marker_loss));
    wire        start_group  = lane_now == 3'd0;
    wire        takes        = paired_valid && (state == ARMED || state == POST) && (aligned || start_group);
    wire        triggers     = takes && state == ARMED && (loss_now || by_hand);
    wire [8:0]  group_now    = start_group ? group + 9'd1 : group;
    wire [11:0] address_now  = {group_now, lane_now};
    wire [12:0] pre_limit    = DEPTH - post_count;
    wire [12:0] pre_allowed  = pre_count < pre_limit ? pre_count : pre_limit;
    wire [12:0] window_count = trigger_index + taken_post;
    wire [6:0]  held_now     = lane_state_now[6:0];
    wire [2:0]  epoch_held   = lane_state_now[9:7];
    wire        new_epoch    = !lane_started[lane_now] || paired_phase != held_now;
    wire [2:0]  epoch_now    = new_epoch ? epoch_held + 3'd1 : epoch_held;
    wire [12:0] stop_count   = filled + {12'd0, overfull && filled != DEPTH};

    // access decode
    reg         access_valid;
    reg         access_we;
    reg  [10:0] access_addr;
    reg  [31:0] access_data;

    wire        is_entry    = access_addr[10];
    wire [2:0]  register_id = access_addr[4:2];
    wire        listed      = access_addr[1:0] == 2'd0 && (is_entry || access_addr[9:5] == 5'd0);
    wire        control     = access_valid && access_we && listed && !is_entry;

    localparam [2:0] R_CTRL      = 3'd0;
    localparam [2:0] R_PRE       = 3'd1;
    localparam [2:0] R_POST      = 3'd2;
    localparam [2:0] R_ENABLE    = 3'd3;
    localparam [2:0] R_COUNT     = 3'd4;
    localparam [2:0] R_TRIGGER   = 3'd5;
    localparam [2:0] R_TRIGGER_T = 3'd6;
    localparam [2:0] R_INDEX     = 3'd7;

    function [12:0] limited;
        input [31:0] value;
        begin
            limited = |value[31:13] || (value[12] && |value[11:0]) ? DEPTH : value[12:0];
        end
    endfunction

    // Register writes take effect one cycle after the decode, which keeps
    // the address decode out of the control paths. The answer comes later.
    reg  [7:0]  host_write;
    reg  [15:0] host_data;
    reg  [12:0] host_limited;

    always @(posedge clk) begin
        host_write   <= control && !rst ? 8'd1 << register_id : 8'd0;
        host_data    <= access_data[15:0];
        host_limited <= limited(access_data);
    end

    wire        arm_write   = host_write[R_CTRL] && host_data[0];
    wire        hand_write  = host_write[R_CTRL] && host_data[1];
    wire        abort_write = host_write[R_CTRL] && host_data[2];

    always @(posedge clk) begin
        write_enable  <= takes && !(triggers && armed_post == 13'd0);
        write_address <= address_now;
        write_entry   <= {paired_marker_locked, paired_marker, paired_locked, epoch_now, paired_block};
        log_enable    <= takes && new_epoch;
        log_address   <= {lane_now, epoch_now};
        log_phase     <= paired_phase;

        if (takes) begin
            aligned                <= 1'b1;
            group                  <= group_now;
            lane_started[lane_now] <= 1'b1;
            lane_state[lane_now]   <= {epoch_now, paired_phase};
        end

        // pre-trigger fill and trigger
        if (takes && state == ARMED) begin
            if (triggers) begin
                by_hand         <= 1'b0;
                trigger_group   <= group_now;
                trigger_index   <= filled;
                trigger_lane    <= lane_now;
                trigger_cause   <= {by_hand, 1'b0, lane_enabled && armed_enable[1] && paired_marker_loss,
                                    lane_enabled && armed_enable[0] && paired_block_loss};
                trigger_slot    <= paired_slot;
                trigger_phase   <= paired_phase;
                taken_post      <= armed_post == 13'd0 ? 13'd0 : 13'd1;
                state           <= armed_post <= 13'd1 ? DONE : POST;
            end else if (filled != armed_allowed) begin
                filled <= filled + 13'd1;
            end else begin
                overfull <= 1'b1;
            end
        end

        // post-trigger fill
        if (takes && state == POST) begin
            taken_post <= taken_post + 13'd1;
            if (taken_post + 13'd1 == armed_post)
                state <= DONE;
        end

        if (takes) begin
            last_group   <= group_now;
            last_slot    <= paired_slot;
            last_phase   <= paired_phase;
            last_lane    <= lane_now;
        end

        // a record that triggers a finished window is only noted
        if (paired_valid && state == DONE && loss_now)
            late_trigger <= 1'b1;

        // A stop ends the window with the last taken record as its trigger
        // entry. Without the stop trigger, and after a pairing fault, the
        // fill starts again, so that no window spans a gap in T.
        if ((stopped || resync) && state == ARMED) begin
            aligned      <= 1'b0;
            lane_started <= 8'd0;
            if (stopped && armed_enable[2] && aligned) begin
                state           <= DONE;
                trigger_group   <= last_group;
                trigger_index   <= stop_count - 13'd1;
                trigger_lane    <= last_lane;
                trigger_cause   <= 4'b0100;
                trigger_slot    <= last_slot;
                trigger_phase   <= last_phase;
                taken_post      <= 13'd1;
            end else begin
                filled   <= 13'd0;
                overfull <= 1'b0;
            end
        end
        if ((stopped || resync) && state == POST) begin
            state <= DONE;
            cut   <= 1'b1;
        end

        // host writes
        if (host_write[R_CTRL]) begin
            if (host_data[5])
                late_trigger <= 1'b0;
            if (host_data[6])
                pairing_error <= 1'b0;
        end
        if (host_write[R_PRE])
            pre_count <= host_limited;
        if (host_write[R_POST])
            post_count <= host_limited;
        if (host_write[R_ENABLE])
            enable <= {host_data[15:8], 5'd0, host_data[2:0]};
        if (host_write[R_INDEX])
            read_index <= host_data[11:0];
        if (hand_write && state == ARMED)
            by_hand <= 1'b1;
        if (arm_write) begin
            state         <= ARMED;
            armed_allowed <= pre_allowed;
            armed_post    <= post_count;
            armed_enable  <= enable;
            aligned       <= 1'b0;
            lane_started  <= 8'd0;
            by_hand       <= hand_write;
            filled        <= 13'd0;
            overfull      <= 1'b0;
            taken_post    <= 13'd0;
            cut           <= 1'b0;
            trigger_index <= 13'd0;
            trigger_lane  <= 3'd0;
            trigger_cause <= 4'd0;
            trigger_slot  <= 16'd0;
            trigger_phase <= 7'd0;
            late_trigger  <= 1'b0;
        end
        if (abort_write && !arm_write) begin
            state   <= IDLE;
            by_hand <= 1'b0;
        end

        if (fault)
            pairing_error <= 1'b1;

        if (rst) begin
            state         <= IDLE;
            write_enable  <= 1'b0;
            pre_count     <= 13'd2048;
            post_count    <= 13'd2048;
            enable        <= 16'hFF07;
            read_index    <= 12'd0;
            armed_allowed <= 13'd0;
            armed_post    <= 13'd0;
            armed_enable  <= 16'd0;
            aligned       <= 1'b0;
            lane_started  <= 8'd0;
            by_hand       <= 1'b0;
            filled        <= 13'd0;
            overfull      <= 1'b0;
            taken_post    <= 13'd0;
            group         <= 9'd0;
            trigger_index <= 13'd0;
            trigger_lane  <= 3'd0;
            trigger_cause <= 4'd0;
            trigger_slot  <= 16'd0;
            trigger_phase <= 7'd0;
            cut           <= 1'b0;
            late_trigger  <= 1'b0;
            pairing_error <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Register access
    // -----------------------------------------------------------------------
    // request, entry address, buffer read, answer
    reg         fetch;
    reg  [2:0]  fetch_lane;
    reg  [15:0] fetch_slot;
    reg         fetch_entry;
    reg         fetch_listed;
    reg         fetch_inside;
    reg  [1:0]  fetch_word;
    reg  [31:0] fetch_value;
    reg         settle;
    reg  [2:0]  settle_lane;
    reg  [15:0] settle_slot;
    reg         settle_entry;
    reg         settle_listed;
    reg         settle_inside;
    reg  [1:0]  settle_word;
    reg  [31:0] settle_value;
    reg  [71:0] held_entry;
    reg         answer;
    reg  [2:0]  answer_lane;
    reg  [15:0] answer_slot;
    reg         answer_entry;
    reg         answer_listed;
    reg         answer_inside;
    reg  [1:0]  answer_word;
    reg  [31:0] answer_value;

    wire [12:0] index_now    = {1'b0, read_index} + {7'd0, access_addr[9:4]};
    wire        inside_now   = state == DONE && index_now < window_count;
    // entry distance from the start of the trigger entry's group, whose low
    // three bits are the lane of the entry
    wire signed [13:0] lane_distance = $signed({11'd0, trigger_lane}) + $signed({1'b0, index_now})
                                       - $signed({1'b0, trigger_index});
    wire signed [13:0] slot_distance = lane_distance >>> 3;

    reg  [31:0] register_value;

    always @* begin
        case (register_id)
            R_CTRL:      register_value = {25'd0, pairing_error, late_trigger, cut, 2'd0, state};
            R_PRE:       register_value = {19'd0, pre_count};
            R_POST:      register_value = {19'd0, post_count};
            R_ENABLE:    register_value = {16'd0, enable};
            R_COUNT:     register_value = state == DONE ? {3'd0, trigger_index, 3'd0, window_count} : 32'd0;
            R_TRIGGER:   register_value = state[1] ? {24'd0, trigger_cause, 1'b0, trigger_lane} : 32'd0;
            R_TRIGGER_T: register_value = state[1] ? {9'd0, trigger_phase, trigger_slot} : 32'd0;
            default:     register_value = {20'd0, read_index};
        endcase
    end

    // the buffer outputs are registered once before the word is selected
    always @(posedge clk) begin
        access_valid <= aux_req && !rst;
        access_we    <= aux_we;
        access_addr  <= aux_addr;
        access_data  <= aux_wdata;

        read_enable  <= access_valid && !access_we && listed && is_entry && inside_now;
        read_address <= {trigger_group + lane_distance[11:3], lane_distance[2:0]};
        fetch        <= access_valid && !rst;
        fetch_lane   <= lane_distance[2:0];
        fetch_slot   <= trigger_slot + {{2{slot_distance[13]}}, slot_distance};
        fetch_entry  <= is_entry && !access_we;
        fetch_listed <= listed;
        fetch_inside <= inside_now;
        fetch_word   <= access_addr[3:2];
        fetch_value  <= access_we ? 32'd0 : register_value;

        settle        <= fetch && !rst;
        settle_lane   <= fetch_lane;
        settle_slot   <= fetch_slot;
        settle_entry  <= fetch_entry;
        settle_listed <= fetch_listed;
        settle_inside <= fetch_inside;
        settle_word   <= fetch_word;
        settle_value  <= fetch_value;

        held_entry <= read_entry;

        answer        <= settle && !rst;
        answer_lane   <= settle_lane;
        answer_slot   <= settle_slot;
        answer_entry  <= settle_entry;
        answer_listed <= settle_listed;
        answer_inside <= settle_inside;
        answer_word   <= settle_word;
        answer_value  <= settle_value;

        aux_ack <= answer && !rst;
        aux_err <= answer && !answer_listed;
        if (!answer || !answer_listed)
            aux_rdata <= 32'd0;
        else if (!answer_entry)
            aux_rdata <= answer_value;
        else if (!answer_inside)
            aux_rdata <= 32'd0;
        else
            case (answer_word)
                2'd0:    aux_rdata <= held_entry[31:0];
                2'd1:    aux_rdata <= held_entry[63:32];
                2'd2:    aux_rdata <= {30'd0, held_entry[65:64]};
                default: aux_rdata <= {answer_slot, 1'b0, phase_log[{answer_lane, held_entry[68:66]}],
                                       1'b1, 1'b0, held_entry[71:69], answer_lane};
            endcase
    end

endmodule
