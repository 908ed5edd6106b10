// ============================================================================
// stats_sched.v - lane statistics and impairment scheduler
// ============================================================================
`include "lane_defs.vh"

module stats_sched (
    input              clk,
    input              rst,
    input      [1:0]   direction_rst,

    // aux register port, 0x4000 to 0x4FFF
    input              aux_req,
    input              aux_we,
    input      [15:0]  aux_addr,
    input      [31:0]  aux_wdata,
    output reg         aux_ack,
    output             aux_err,
    output     [31:0]  aux_rdata,

    // scheduler write port of the core registers
    output reg         sched_req,
    output reg [15:0]  sched_addr,
    output reg [31:0]  sched_wdata,
    input              sched_done,
    input              sched_lost,

    // records at the core boundary and input side events, index d
    input      [1:0]   rec_valid,
    input      [5:0]   rec_lane,
    input      [1:0]   rec_locked,
    input      [131:0] rec_block,
    input      [1:0]   event_valid,
    input      [5:0]   event_lane,
    input      [1:0]   event_marker,
    input      [1:0]   event_bip_error,
    input      [1:0]   event_lock_loss,

    // output lanes, index 8d + j
    input      [1:0]   tx_valid,
    input      [5:0]   tx_lane,
    input      [15:0]  word_fill,
    input      [15:0]  marker_started,
    input      [15:0]  bip_error_sent,
    input      [15:0]  change_refused,
    input      [15:0]  position_refused,
    input      [15:0]  map_refused
);

    localparam [3:0] R_CTRL      = 4'h0;
    localparam [3:0] R_STATUS    = 4'h1;
    localparam [3:0] R_KEY       = 4'h2;
    localparam [3:0] R_LENGTH    = 4'h3;
    localparam [3:0] R_HEAD      = 4'h4;
    localparam [3:0] R_POSITION  = 4'h5;
    localparam [3:0] R_OVERRIDES = 4'h6;
    localparam [3:0] R_INDEX     = 4'h8;
    localparam [3:0] R_AT        = 4'h9;
    localparam [3:0] R_REG       = 4'hA;
    localparam [3:0] R_DATA      = 4'hB;
    localparam [3:0] R_STATS     = 4'hC;

    wire [1:0] held = {rst || direction_rst[1], rst || direction_rst[0]};

    // -----------------------------------------------------------------------
    // Table RAM, entry {direction, index}
    // -----------------------------------------------------------------------
    reg  [31:0] table_at   [0:511];
    reg  [9:0]  table_reg  [0:511];
    reg  [31:0] table_data [0:511];

    reg  [8:0]  host_entry;
    reg  [2:0]  host_we;
    reg  [31:0] host_wdata;
    reg         host_re;
    wire [8:0]  fetch_entry;
    wire [8:0]  table_raddr;
    wire        table_re;
    reg  [31:0] fetch_at;
    reg  [9:0]  fetch_reg;
    reg  [31:0] fetch_data;

    integer e;
    initial
        for (e = 0; e < 512; e = e + 1) begin
            table_at[e]   = 32'd0;
            table_reg[e]  = 10'd0;
            table_data[e] = 32'd0;
        end

    always @(posedge clk) begin
        if (host_we[0])
            table_at[host_entry] <= host_wdata;
        if (host_we[1])
            table_reg[host_entry] <= host_wdata[11:2];
        if (host_we[2])
            table_data[host_entry] <= host_wdata;
        if (table_re) begin
            fetch_at   <= table_at[table_raddr];
            fetch_reg  <= table_reg[table_raddr];
            fetch_data <= table_data[table_raddr];
        end
    end

    // -----------------------------------------------------------------------
    // Events, registered once
    // -----------------------------------------------------------------------
    reg [1:0] key_valid;
    reg [5:0] key_lane;
    reg [1:0] key_marker;

    always @(posedge clk) begin
        key_valid  <= rst ? 2'd0 : event_valid;
        key_lane   <= event_lane;
        key_marker <= event_marker;
    end

    // -----------------------------------------------------------------------
    // Direction registers and engines
    // -----------------------------------------------------------------------
    reg  [5:0]  key;
    reg  [17:0] length;
    reg  [15:0] index;
    reg  [31:0] overrides;
    reg  [7:0]  flags;           // {write ignored, overridden, refused, completed} per direction
    reg  [1:0]  start;
    reg  [1:0]  stop;
    reg  [1:0]  stats_clear;

    wire [1:0]  fetch_req;
    wire [15:0] fetch_index;
    reg  [1:0]  fetch_grant;
    wire [1:0]  ready;
    wire [19:0] write_reg;
    wire [63:0] write_data;
    reg  [1:0]  issue;
    reg  [1:0]  done;
    reg  [1:0]  lost;
    wire [1:0]  running;
    wire [1:0]  waiting;
    wire [17:0] head;
    wire [31:0] markers;
    wire [31:0] blocks;
    wire [1:0]  completed;
    wire [1:0]  refused;
    wire [1:0]  overridden;

    // one table read per cycle, a host read first, then AB, then BA
    always @* begin
        fetch_grant = 2'b00;
        if (host_re)
            fetch_grant = 2'b00;
        else if (fetch_req[0])
            fetch_grant[0] = 1'b1;
        else if (fetch_req[1])
            fetch_grant[1] = 1'b1;
    end

    assign fetch_entry = fetch_grant[1] ? {1'b1, fetch_index[15:8]} : {1'b0, fetch_index[7:0]};
    assign table_raddr = host_re ? host_entry : fetch_entry;
    assign table_re    = host_re || fetch_grant != 2'b00;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_engine
            stats_engine engine (
                .clk           (clk),
                .rst           (rst),
                .held          (held[g]),
                .start         (start[g]),
                .stop          (stop[g]),
                .key           (key[3*g +: 3]),
                .length        (length[9*g +: 9]),
                .record_valid  (key_valid[g]),
                .record_lane   (key_lane[3*g +: 3]),
                .record_marker (key_marker[g]),
                .fetch_req     (fetch_req[g]),
                .fetch_entry   (fetch_index[8*g +: 8]),
                .fetch_grant   (fetch_grant[g]),
                .fetch_at      (fetch_at),
                .fetch_reg     (fetch_reg),
                .fetch_data    (fetch_data),
                .ready         (ready[g]),
                .write_reg     (write_reg[10*g +: 10]),
                .write_data    (write_data[32*g +: 32]),
                .issue         (issue[g]),
                .done          (done[g]),
                .lost          (lost[g]),
                .running       (running[g]),
                .waiting       (waiting[g]),
                .head          (head[9*g +: 9]),
                .markers       (markers[16*g +: 16]),
                .blocks        (blocks[16*g +: 16]),
                .completed     (completed[g]),
                .refused       (refused[g]),
                .overridden    (overridden[g])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Scheduler write master
    // -----------------------------------------------------------------------
    // One write is outstanding at a time. When both directions are ready,
    // the one not served last goes first. A write that gets no answer in
    // 64 cycles is given up and counted as overridden, so a silent port can
    // never hang a table.
    reg        busy;
    reg        owner;
    reg        last_owner;
    reg [5:0]  silent;
    wire       pick = ready[1] && (!ready[0] || !last_owner);

    always @(posedge clk) begin
        sched_req <= 1'b0;
        issue     <= 2'b00;
        done      <= 2'b00;
        lost      <= 2'b00;

        if (!busy && ready != 2'b00 && issue == 2'b00) begin
            sched_req   <= 1'b1;
            sched_addr  <= pick ? {4'h2, write_reg[19:10], 2'b00} : {4'h1, write_reg[9:0], 2'b00};
            sched_wdata <= pick ? write_data[63:32] : write_data[31:0];
            owner       <= pick;
            last_owner  <= pick;
            busy        <= 1'b1;
            silent      <= 6'd0;
            issue[pick] <= 1'b1;
        end

        if (busy) begin
            silent <= silent + 6'd1;
            if (sched_done || sched_lost || silent == 6'd63) begin
                busy <= 1'b0;
                if (sched_done)
                    done[owner] <= 1'b1;
                else
                    lost[owner] <= 1'b1;
            end
        end

        if (rst) begin
            sched_req  <= 1'b0;
            busy       <= 1'b0;
            last_owner <= 1'b1;
            issue      <= 2'b00;
            done       <= 2'b00;
            lost       <= 2'b00;
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    reg         count_req;
    reg  [7:0]  count_word;
    wire        count_valid;
    wire [47:0] count_value;

    stats_counters counters (
        .clk              (clk),
        .rst              (rst),
        .held             (held),
        .clear            (stats_clear),
        .read_req         (count_req),
        .read_word        (count_word),
        .read_valid       (count_valid),
        .read_value       (count_value),
        .rec_valid        (rec_valid),
        .rec_lane         (rec_lane),
        .rec_locked       (rec_locked),
        .rec_block        (rec_block),
        .event_valid      (event_valid),
        .event_lane       (event_lane),
        .event_marker     (event_marker),
        .event_bip_error  (event_bip_error),
        .event_lock_loss  (event_lock_loss),
        .tx_valid         (tx_valid),
        .tx_lane          (tx_lane),
        .word_fill        (word_fill),
        .marker_started   (marker_started),
        .bip_error_sent   (bip_error_sent),
        .change_refused   (change_refused),
        .position_refused (position_refused),
        .map_refused      (map_refused)
    );

    // -----------------------------------------------------------------------
    // Access decode
    // -----------------------------------------------------------------------
    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_DECODE = 3'd1;
    localparam [2:0] S_TABLE  = 3'd2;
    localparam [2:0] S_COUNT  = 3'd3;
    localparam [2:0] S_ANSWER = 3'd4;
    localparam [2:0] S_FETCH  = 3'd5;
    localparam [2:0] S_PICK   = 3'd6;

    reg  [2:0]  state;
    reg         answer_err;
    reg  [31:0] answer;
    reg  [31:0] table_word;
    reg         access_we;
    reg  [15:0] access_addr;
    reg  [31:0] access_data;

    wire        is_counter = access_addr[11] == 1'b0 && access_addr[5:3] <= 3'd4;
    wire        is_sched   = access_addr[11] == 1'b1 && access_addr[10:9] == 2'b00
                          && access_addr[7:6] == 2'b00 && access_addr[5:2] <= R_STATS
                          && access_addr[5:2] != 4'h7;
    wire        mapped     = access_addr[15:12] == 4'h4 && access_addr[1:0] == 2'b00
                          && (is_counter || is_sched);
    wire        direct_count = !aux_we && aux_addr[15:11] == 5'b01000 && aux_addr[5:3] <= 3'd4
                            && aux_addr[1:0] == 2'b00;
    wire        side       = access_addr[8];
    wire [3:0]  register   = access_addr[5:2];
    wire [7:0]  word       = {access_addr[10:9], access_addr[8:6], access_addr[5:3]};
    wire        high_half  = access_addr[2];
    wire        busy_side  = running[side] || waiting[side];
    wire        locked_reg = register == R_KEY || register == R_LENGTH || register == R_AT
                          || register == R_REG || register == R_DATA;
    wire        ignored    = access_we && is_sched && busy_side && locked_reg;
    wire        writing    = state == S_DECODE && access_we && mapped && is_sched && !ignored;

    // the answer is driven only with its acknowledge, because the aux targets
    // share one OR bus
    assign aux_err   = aux_ack && answer_err;
    assign aux_rdata = aux_ack ? answer : 32'd0;

    // the high word of a counter comes from the value taken at its low read
    reg  [7:0]  kept_word;
    reg  [15:0] kept_high;
    reg         kept_valid;

    reg  [31:0] live;
    wire [7:0]  side_index     = side ? index[15:8] : index[7:0];
    wire [8:0]  length_limited = |access_data[31:9] || (access_data[8] && |access_data[7:0])
                                 ? 9'd256 : access_data[8:0];

    always @* begin
        case (register)
            R_CTRL:      live = {31'd0, running[side]};
            R_STATUS:    live = {28'd0, side ? flags[7:4] : flags[3:0]};
            R_KEY:       live = {29'd0, side ? key[5:3] : key[2:0]};
            R_LENGTH:    live = {23'd0, side ? length[17:9] : length[8:0]};
            R_HEAD:      live = {23'd0, side ? head[17:9] : head[8:0]};
            R_POSITION:  live = side ? {markers[31:16], blocks[31:16]} : {markers[15:0], blocks[15:0]};
            R_OVERRIDES: live = {16'd0, side ? overrides[31:16] : overrides[15:0]};
            R_INDEX:     live = {24'd0, side_index};
            default:     live = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        aux_ack     <= 1'b0;
        count_req   <= 1'b0;
        host_we     <= 3'b000;
        host_re     <= 1'b0;
        start       <= 2'b00;
        stop        <= 2'b00;
        stats_clear <= 2'b00;

        case (state)
            // a counter read goes to the counters at once, because its RAM
            // read waits for the scan
            S_IDLE:
                if (aux_req) begin
                    state       <= direct_count ? S_COUNT : S_DECODE;
                    access_we   <= aux_we;
                    access_addr <= aux_addr;
                    access_data <= aux_wdata;
                    count_req   <= direct_count;
                    count_word  <= {aux_addr[10:9], aux_addr[8:6], aux_addr[5:3]};
                end

            S_DECODE: begin
                state      <= S_ANSWER;
                answer     <= 32'd0;
                host_entry <= {side, side_index};
                host_wdata <= access_data;
                if (mapped && is_sched && !access_we) begin
                    answer <= live;
                    if (register == R_AT || register == R_REG || register == R_DATA) begin
                        host_re <= 1'b1;
                        state   <= S_FETCH;
                    end
                end else if (mapped && is_sched && !ignored) begin
                    case (register)
                        R_CTRL: begin
                            start[side] <= access_data[0];
                            stop[side]  <= access_data[1];
                        end
                        R_KEY:
                            if (side) key[5:3] <= access_data[2:0];
                            else      key[2:0] <= access_data[2:0];
                        R_LENGTH:
                            if (side) length[17:9] <= length_limited;
                            else      length[8:0]  <= length_limited;
                        R_INDEX:
                            if (side) index[15:8] <= access_data[7:0];
                            else      index[7:0]  <= access_data[7:0];
                        R_AT:     host_we[0] <= 1'b1;
                        R_REG:    host_we[1] <= 1'b1;
                        R_DATA: begin
                            host_we[2]         <= 1'b1;
                            if (side) index[15:8] <= side_index + 8'd1;
                            else      index[7:0]  <= side_index + 8'd1;
                        end
                        R_STATS:  stats_clear[side] <= access_data[0];
                        default: ;
                    endcase
                end
            end

            S_FETCH:
                state <= S_TABLE;

            // the block RAM output goes to a register of its own first,
            // because its clock-to-output delay leaves no room for the
            // answer select behind it
            S_TABLE: begin
                state <= S_PICK;
                case (register)
                    R_AT:    table_word <= fetch_at;
                    R_REG:   table_word <= {20'd0, fetch_reg, 2'b00};
                    default: table_word <= fetch_data;
                endcase
            end

            S_PICK: begin
                state  <= S_ANSWER;
                answer <= table_word;
            end

            S_COUNT:
                if (count_valid) begin
                    state      <= S_IDLE;
                    aux_ack    <= 1'b1;
                    answer_err <= 1'b0;
                    if (!high_half) begin
                        answer     <= count_value[31:0];
                        kept_word  <= word;
                        kept_high  <= count_value[47:32];
                        kept_valid <= 1'b1;
                    end else if (kept_valid && kept_word == word) begin
                        answer <= {16'd0, kept_high};
                    end else begin
                        answer <= {16'd0, count_value[47:32]};
                    end
                end

            default: begin
                state      <= S_IDLE;
                aux_ack    <= 1'b1;
                answer_err <= !mapped;
            end
        endcase

        if (rst) begin
            state      <= S_IDLE;
            aux_ack    <= 1'b0;
            answer_err <= 1'b0;
            kept_valid <= 1'b0;
            key        <= 6'd0;
            length     <= 18'd0;
            index      <= 16'd0;
            start      <= 2'b00;
            stop       <= 2'b00;
        end
    end

    // -----------------------------------------------------------------------
    // Status flags and override counts
    // -----------------------------------------------------------------------
    // A flag set in the cycle of its clear stays set, and an override in the
    // cycle of a clearing write of SCHED_OVERRIDES is lost with the clear.
    integer s;

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (writing && side == s[0] && register == R_STATUS)
                flags[4*s +: 4] <= flags[4*s +: 4] & ~access_data[3:0];
            if (completed[s])
                flags[4*s] <= 1'b1;
            if (refused[s])
                flags[4*s + 1] <= 1'b1;
            if (overridden[s])
                flags[4*s + 2] <= 1'b1;
            if (writing && side == s[0] && register == R_OVERRIDES)
                overrides[16*s +: 16] <= 16'd0;
            else if (overridden[s])
                overrides[16*s +: 16] <= overrides[16*s +: 16] + 16'd1;
            if (ignored && state == S_DECODE && side == s[0])
                flags[4*s + 3] <= 1'b1;
        end
        if (rst) begin
            flags     <= 8'd0;
            overrides <= 32'd0;
        end
    end

endmodule
