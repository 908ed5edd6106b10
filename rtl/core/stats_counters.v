// ============================================================================
// stats_counters.v - per-lane 48-bit event counters in block RAM
// ============================================================================
`include "lane_defs.vh"

module stats_counters (
    input              clk,
    input              rst,
    input      [1:0]   held,
    input      [1:0]   clear,

    input              read_req,
    input      [7:0]   read_word,
    output reg         read_valid,
    output reg [47:0]  read_value,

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

    // word {direction, output, lane, kind}; kinds 5 to 7 are not used
    localparam [2:0] K_BLOCKS   = 3'd0;
    localparam [2:0] K_IDLE     = 3'd1;
    localparam [2:0] K_MARKERS  = 3'd2;
    localparam [2:0] K_BIP      = 3'd3;
    localparam [2:0] K_WORDS    = 3'd0;
    localparam [2:0] K_FILL     = 3'd1;
    localparam [2:0] K_REFUSED  = 3'd4;

    // -----------------------------------------------------------------------
    // Idle detection
    // -----------------------------------------------------------------------
    // Each lane keeps the scrambled payload of its last locked record that
    // was not a marker, so the next block can be descrambled on its own.
    // An unlocked record or a reset of the direction makes the history void.
    reg  [1:0]   idle_valid;
    reg  [5:0]   idle_lane;
    reg  [1:0]   idle_found;

    function [63:0] descramble;
        input [57:0] previous;
        input [63:0] payload;
        reg   [121:0] line;
        integer n;
        begin
            line = {payload, previous};
            for (n = 0; n < 64; n = n + 1)
                descramble[n] = line[58 + n] ^ line[19 + n] ^ line[n];
        end
    endfunction

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_idle
            reg  [57:0] history [0:7];
            reg  [7:0]  history_valid;

            wire [65:0] block    = rec_block[66*d +: 66];
            wire [2:0]  lane     = rec_lane[3*d +: 3];
            wire        marker   = block[1:0]   == `SYNC_CTRL
                                && block[9:2]   == `MARKER_M0
                                && block[25:18] == `MARKER_M2
                                && block[41:34] == ~`MARKER_M0
                                && block[57:50] == ~`MARKER_M2
                                && block[49:42] == ~block[17:10];
            wire [63:0] plain    = descramble(history[lane], block[65:2]);
            wire        idle     = block[1:0] == `SYNC_CTRL && !marker && history_valid[lane]
                                && plain == {56'd0, `FILL_TYPE};

            always @(posedge clk) begin
                idle_lane[3*d +: 3] <= rec_lane[3*d +: 3];
                idle_found[d]       <= rec_locked[d] && idle;
                if (rec_valid[d] && rec_locked[d] && !marker)
                    history[lane] <= block[65:8];
                if (rst || held[d]) begin
                    idle_valid[d] <= 1'b0;
                    history_valid <= 8'd0;
                end else begin
                    idle_valid[d] <= rec_valid[d];
                    if (rec_valid[d] && !rec_locked[d])
                        history_valid[lane] <= 1'b0;
                    else if (rec_valid[d] && !marker)
                        history_valid[lane] <= 1'b1;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Events of this cycle, registered
    // -----------------------------------------------------------------------
    reg [1:0]  blocks_valid;
    reg [5:0]  blocks_lane;
    reg [1:0]  event_valid_q;
    reg [5:0]  event_lane_q;
    reg [5:0]  event_kind_q;
    reg [1:0]  tx_valid_q;
    reg [5:0]  tx_lane_q;
    reg [15:0] fill_q;
    reg [15:0] started_q;
    reg [15:0] bip_sent_q;
    reg [31:0] refused_q;

    integer j;

    always @(posedge clk) begin
        blocks_valid  <= rec_valid & rec_locked;
        blocks_lane   <= rec_lane;
        event_valid_q <= event_valid;
        event_lane_q  <= event_lane;
        event_kind_q  <= {event_lock_loss[1], event_bip_error[1], event_marker[1],
                          event_lock_loss[0], event_bip_error[0], event_marker[0]};
        tx_valid_q    <= tx_valid;
        tx_lane_q     <= tx_lane;
        fill_q        <= word_fill;
        started_q     <= marker_started;
        bip_sent_q    <= bip_error_sent;
        for (j = 0; j < 16; j = j + 1)
            refused_q[2*j +: 2] <= {1'b0, change_refused[j]} + {1'b0, position_refused[j]}
                                 + {1'b0, map_refused[j]};
        if (rst) begin
            blocks_valid  <= 2'd0;
            event_valid_q <= 2'd0;
            tx_valid_q    <= 2'd0;
            fill_q        <= 16'd0;
            started_q     <= 16'd0;
            bip_sent_q    <= 16'd0;
            refused_q     <= 32'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Counter RAM and scan
    // -----------------------------------------------------------------------
    // Events collect in tallies. The scan reads one counter per cycle and
    // writes it back with its tally two cycles later, 160 counters in 160
    // cycles. The RAM output is registered before the adder, because its
    // clock-to-output delay and a 48-bit carry do not fit in one cycle. A
    // read stops the scan for three cycles and reads in the third, so that
    // the scan's writes before it have landed and none meets its row. The
    // five-bit tallies hold a lane's records or words over a scan stretched
    // by reads every five cycles.
    reg  [47:0] counts [0:255];
    reg  [47:0] ram_rdata;
    reg  [47:0] ram_held;
    wire [7:0]  ram_raddr;
    wire        ram_re;
    reg         ram_we;
    reg  [7:0]  ram_waddr;
    wire [47:0] ram_wdata;

    integer w;
    initial
        for (w = 0; w < 256; w = w + 1)
            counts[w] = 48'd0;

    always @(posedge clk) begin
        if (ram_we)
            counts[ram_waddr] <= ram_wdata;
        if (ram_re)
            ram_rdata <= counts[ram_raddr];
        ram_held <= ram_rdata;
    end

    reg  [7:0]  scan;
    reg  [1:0]  sweeping;
    reg  [15:0] sweep_origin;
    reg  [3:0]  read_phase;
    reg  [7:0]  read_word_q;
    reg  [4:0]  read_tally;
    reg         read_stale;
    reg         taken;
    reg  [7:0]  taken_word;
    reg         taken_fresh;
    reg  [4:0]  taken_added;
    reg         scan_fresh;
    reg  [4:0]  scan_added;

    wire        scan_go   = !read_req && read_phase[1:0] == 2'b00 && !rst;
    wire [7:0]  scan_next = scan[2:0] == 3'd4 ? {scan[7:3] + 5'd1, 3'd0} : scan + 8'd1;

    assign ram_re    = scan_go || read_phase[1];
    assign ram_raddr = read_phase[1] ? read_word_q : scan;

    function swept;
        input [7:0] counter;
        input [7:0] position;
        input [7:0] origin;
        begin
            swept = (counter - origin) < (position - origin);
        end
    endfunction

    function stale;
        input [7:0] counter;
        begin
            stale = sweeping[counter[7]] && !swept(counter, scan, sweep_origin[8*counter[7] +: 8]);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Tallies
    // -----------------------------------------------------------------------
    integer i;
    integer v;

    // The scan and a read never take a tally in the same cycle, so both use
    // one tally select. It is an AND-OR over a one-hot index, registered a
    // cycle ahead from the next values of read_word_q and scan, which keeps
    // it five LUT levels deep. scan_after holds the word after scan_next, so
    // that no carry chain comes before the index decode.
    reg  [7:0]   scan_after;
    wire [7:0]   index_next = rst ? 8'd0
                            : read_phase[0] ? (read_req ? read_word : read_word_q)
                            : scan_go ? scan_after : scan;
    reg  [255:0] tally_select;

    always @(posedge clk)
        if (rst)
            scan_after <= 8'd1;
        else if (scan_go)
            scan_after <= scan_after[2:0] == 3'd4 ? {scan_after[7:3] + 5'd1, 3'd0} : scan_after + 8'd1;

    // in a scan cycle the index is scan, so a tally also sees the scan reach
    // it through tally_select
    always @(posedge clk)
        for (i = 0; i < 256; i = i + 1)
            tally_select[i] <= index_next == i[7:0];

    wire [2047:0] tallies;

    genvar c;
    generate
        for (c = 0; c < 256; c = c + 1) begin : g_tally
            localparam [7:0]   WORD  = c;
            localparam         OUT   = WORD[6];
            localparam [2:0]   KIND  = WORD[2:0];
            localparam integer SIDE  = c / 128;
            localparam integer LANE  = 8 * SIDE + (c / 8) % 8;
            localparam integer EVENT = 3 * SIDE + (c % 8 >= 2 ? c % 8 - 2 : 0);
            localparam integer WIDTH = KIND <= 3'd1 || (OUT && KIND == K_REFUSED) ? 5 : 2;

            if (KIND <= 3'd4) begin : g_used
                reg  [WIDTH-1:0] tally;
                reg  [1:0]       add;

                always @* begin
                    add = 2'd0;
                    if (!OUT) begin
                        case (KIND)
                            K_BLOCKS:  add = {1'b0, blocks_valid[SIDE] && blocks_lane[3*SIDE +: 3] == WORD[5:3]};
                            K_IDLE:    add = {1'b0, idle_valid[SIDE] && idle_found[SIDE]
                                                    && idle_lane[3*SIDE +: 3] == WORD[5:3]};
                            default:   add = {1'b0, event_valid_q[SIDE] && event_lane_q[3*SIDE +: 3] == WORD[5:3]
                                                    && event_kind_q[EVENT]};
                        endcase
                    end else begin
                        case (KIND)
                            K_WORDS:   add = {1'b0, tx_valid_q[SIDE] && tx_lane_q[3*SIDE +: 3] == WORD[5:3]};
                            K_FILL:    add = {1'b0, fill_q[LANE]};
                            K_MARKERS: add = {1'b0, started_q[LANE]};
                            K_BIP:     add = {1'b0, bip_sent_q[LANE]};
                            default:   add = refused_q[2*LANE +: 2];
                        endcase
                    end
                end

                // a clear wins over an event in its cycle
                always @(posedge clk)
                    if (rst || clear[SIDE])
                        tally <= {WIDTH{1'b0}};
                    else if (scan_go && tally_select[c])
                        tally <= WIDTH'(add);
                    else
                        tally <= tally + WIDTH'(add);

                assign tallies[8*c +: 8] = 8'(tally);
            end else begin : g_unused
                assign tallies[8*c +: 8] = 8'd0;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Scan and read sequence
    // -----------------------------------------------------------------------
    reg  [4:0] tally_now;
    wire       scan_clear = clear[scan[7]];

    always @* begin
        tally_now = 5'd0;
        for (v = 0; v < 256; v = v + 1)
            tally_now = tally_now | (tallies[8*v +: 5] & {5{tally_select[v]}});
    end

    // The scan never writes back in the cycle that sums a read, so the two
    // share one adder.
    wire        sum_fresh = read_phase[3] ? read_stale : scan_fresh;
    wire [4:0]  sum_added = read_phase[3] ? read_tally : scan_added;
    wire [47:0] ram_sum   = (sum_fresh ? 48'd0 : ram_held) + {43'd0, sum_added};

    assign ram_wdata = ram_sum;

    always @(posedge clk) begin
        read_valid <= 1'b0;

        // scan: read, hold the RAM word, write it back with the tally
        taken <= scan_go;
        if (scan_go) begin
            scan        <= scan_next;
            taken_word  <= scan;
            taken_fresh <= stale(scan) || scan_clear;
            taken_added <= scan_clear ? 5'd0 : tally_now;
        end
        ram_we     <= taken;
        ram_waddr  <= taken_word;
        scan_fresh <= taken_fresh;
        scan_added <= taken_added;

        // read: RAM read in phase 1, sum in phase 3; the tally is taken
        // with the RAM read, so the value is exact there
        read_phase <= {read_phase[2:0], read_req};
        if (read_req)
            read_word_q <= read_word;
        if (read_phase[1]) begin
            read_tally <= tally_now;
            read_stale <= stale(read_word_q);
        end
        if (read_phase[3]) begin
            read_valid <= 1'b1;
            read_value <= ram_sum;
        end

        for (w = 0; w < 2; w = w + 1)
            if (clear[w]) begin
                sweeping[w]            <= 1'b1;
                sweep_origin[8*w +: 8] <= scan;
            end else if (scan_go && scan_next == sweep_origin[8*w +: 8]) begin
                sweeping[w] <= 1'b0;
            end

        if (rst) begin
            scan         <= 8'd0;
            taken        <= 1'b0;
            ram_we       <= 1'b0;
            read_phase   <= 4'd0;
            sweeping     <= 2'b11;
            sweep_origin <= 16'd0;
        end
    end

endmodule
