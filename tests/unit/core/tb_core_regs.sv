// ============================================================================
// tb_core_regs.sv - core register map testbench
// ============================================================================
`timescale 1ns/1ps
`include "lane_defs.vh"

module tb_core_regs;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst;
    reg  [1:0]   direction_rst;
    reg  [15:0]  marker_period;
    reg          req;
    reg          we;
    reg  [15:0]  addr;
    reg  [31:0]  wdata;
    wire         ack;
    wire         err;
    wire [31:0]  rdata;
    wire         aux_req;
    wire         aux_we;
    wire [15:0]  aux_addr;
    wire [31:0]  aux_wdata;
    wire         aux_ack;
    wire         aux_err;
    wire [31:0]  aux_rdata;
    wire [63:0]  xbar_next;
    wire [1:0]   xbar_arm;
    wire [5:0]   xbar_clear;
    reg  [21:0]  xbar_status;
    reg  [15:0]  xbar_refused_lanes;
    reg  [47:0]  lane_src;
    reg  [15:0]  block_locked;
    reg  [15:0]  marker_locked;
    reg  [111:0] lane_phase;
    reg  [1:0]   event_valid;
    reg  [5:0]   event_lane;
    reg  [1:0]   event_marker;
    reg  [1:0]   event_bip_error;
    reg  [1:0]   event_lock_loss;
    reg  [15:0]  event_syndrome;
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
    reg  [255:0] out_delay;
    reg  [319:0] out_offset;
    reg  [15:0]  step_pending;
    reg  [15:0]  ramp_pending;
    reg  [15:0]  ramp_running;
    reg  [15:0]  change_refused;
    reg  [15:0]  change_done;
    reg  [15:0]  damage_pending;
    reg  [15:0]  word_fill;
    reg  [15:0]  marker_started;
    reg          sched_req;
    reg  [15:0]  sched_addr;
    reg  [31:0]  sched_wdata;
    wire         sched_done;
    wire         sched_lost;

    core_regs dut (
        .clk                (clk),
        .rst                (rst),
        .direction_rst      (direction_rst),
        .marker_period      (marker_period),
        .req                (req),
        .we                 (we),
        .addr               (addr),
        .wdata              (wdata),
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
        .marker_started     (marker_started)
    );

    integer errors = 0;

    // -----------------------------------------------------------------------
    // Aux unit
    // -----------------------------------------------------------------------
    // The unit answers aux_delay cycles after the cycle of its request, and
    // never when aux_delay is 0. It reads back its address in both halves.
    localparam integer AUX_LONGEST = 8;

    integer    aux_delay;
    integer    aux_requests;
    reg [15:0] aux_sent = 16'd0;
    reg [31:0] aux_data = 32'd0;

    assign aux_ack   = aux_delay > 0 && aux_sent[aux_delay - 1];
    assign aux_err   = 1'b0;
    assign aux_rdata = aux_ack ? aux_data : 32'd0;

    always @(posedge clk) begin
        if (!rst && aux_req) begin
            aux_requests = aux_requests + 1;
            aux_data <= {~aux_addr, aux_addr};
        end
        aux_sent <= {aux_sent[14:0], !rst && aux_req};
    end

    // -----------------------------------------------------------------------
    // Pulse counters on the unit side
    // -----------------------------------------------------------------------
    integer xbar_arms [0:1];
    integer step_arms, ramp_arms, aborts, damage_arms, pulse_width_errors;
    integer longest;
    reg [1:0]  xbar_arm_last;
    reg [15:0] step_last;
    reg [93:0]  armed_values;   // {ramp_pos, ramp_interval, ramp_target, step_pos, step_delay}
    reg [31:0]  armed_map;

    always @(posedge clk) begin
        if (!rst) begin
            if (xbar_arm[0]) xbar_arms[0] = xbar_arms[0] + 1;
            if (xbar_arm[1]) xbar_arms[1] = xbar_arms[1] + 1;
            step_arms   = step_arms + $countones(arm_step);
            ramp_arms   = ramp_arms + $countones(arm_ramp);
            aborts      = aborts + $countones(change_abort);
            damage_arms = damage_arms + $countones(damage_arm);
            if ((xbar_arm & xbar_arm_last) != 0 || (arm_step & step_last) != 0)
                pulse_width_errors = pulse_width_errors + 1;
            if (arm_step[15:8] != 0 || arm_ramp[15:8] != 0)
                armed_values = {ramp_pos[45:23], ramp_interval[31:16], ramp_target[31:16],
                                step_pos[45:23], step_delay[31:16]};
            else if (arm_step != 0 || arm_ramp != 0)
                armed_values = {ramp_pos[22:0], ramp_interval[15:0], ramp_target[15:0],
                                step_pos[22:0], step_delay[15:0]};
            if (xbar_arm[1])
                armed_map = xbar_next[63:32];
            else if (xbar_arm[0])
                armed_map = xbar_next[31:0];
        end
        xbar_arm_last <= xbar_arm;
        step_last     <= arm_step;
    end

    // scheduler answers, and every change of a REWRITE value in the order
    // the writes took effect, as {lane, enable, lane number}
    integer    sched_answers, sched_drops;
    integer    rewrites;
    reg [12:0] rewrite_log [0:7];
    reg [143:0] rewrite_last;
    integer    watch;

    always @(posedge clk) begin
        if (!rst) begin
            if (sched_done) sched_answers = sched_answers + 1;
            if (sched_lost) sched_drops = sched_drops + 1;
            for (watch = 0; watch < 16; watch = watch + 1)
                if ({rewrite_enable[watch], rewrite_lane[8*watch +: 8]} !== rewrite_last[9*watch +: 9]) begin
                    if (rewrites < 8)
                        rewrite_log[rewrites] = {watch[3:0], rewrite_enable[watch], rewrite_lane[8*watch +: 8]};
                    rewrites = rewrites + 1;
                end
        end
        for (watch = 0; watch < 16; watch = watch + 1)
            rewrite_last[9*watch +: 9] <= {rewrite_enable[watch], rewrite_lane[8*watch +: 8]};
    end

    // -----------------------------------------------------------------------
    // Bus access
    // -----------------------------------------------------------------------
    // The core top registers reg_req once ahead of core_regs and drives
    // reg_ack straight from it, so the 16 cycles of the register port are 15
    // here.
    localparam integer PORT_BOUND = 16;
    localparam integer BOUNDARY   = 1;
    localparam integer HOST_BOUND = PORT_BOUND - BOUNDARY;

    reg [31:0] read_value;
    reg        read_err;

    task automatic access(input reg write, input [15:0] address, input [31:0] value);
        integer wait_cycles;
        begin
            @(negedge clk);
            req   = 1'b1;
            we    = write;
            addr  = address;
            wdata = value;
            @(negedge clk);
            req   = 1'b0;
            wait_cycles = 1;
            while (!ack && wait_cycles < 20) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!ack || wait_cycles > HOST_BOUND) begin
                $display("FAIL access %h: ack after %0d cycles", address, wait_cycles);
                errors = errors + 1;
            end
            if (wait_cycles > longest)
                longest = wait_cycles;
            read_value = rdata;
            read_err   = err;
            @(negedge clk);
            if (ack) begin
                $display("FAIL access %h: ack longer than one cycle", address);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_read(input [15:0] address, input [31:0] value);
        begin
            access(1'b0, address, 32'd0);
            if (read_err || read_value !== value) begin
                $display("FAIL read %h: %h err %b, expected %h", address, read_value, read_err, value);
                errors = errors + 1;
            end
        end
    endtask

    task automatic write(input [15:0] address, input [31:0] value);
        begin
            access(1'b1, address, value);
            if (read_err) begin
                $display("FAIL write %h answered reg_err", address);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_unmapped(input reg write_access, input [15:0] address);
        begin
            access(write_access, address, 32'hFFFF_FFFF);
            if (!read_err) begin
                $display("FAIL %h is not answered with reg_err", address);
                errors = errors + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Register model
    // -----------------------------------------------------------------------
    // Configuration registers: offset in the lane block, reset, writable bits.
    function automatic [31:0] config_reset(input integer reg_offset);
        case (reg_offset)
            8'h0C, 8'h18: config_reset = 32'd132;
            8'h14:        config_reset = 32'd66;
            default:      config_reset = 32'd0;
        endcase
    endfunction

    function automatic [31:0] config_bits(input integer reg_offset);
        case (reg_offset)
            8'h08, 8'h10, 8'h14: config_bits = 32'h0000_FFFF;
            8'h0C, 8'h18:        config_bits = 32'h007F_FFFF;
            8'h20:               config_bits = 32'h0000_01FF;
            8'h24:               config_bits = 32'hFFFF_FFFF;
            8'h28:               config_bits = 32'h0000_0203;
            default:             config_bits = 32'h0000_0000;
        endcase
    endfunction

    // value of every status input that reaches a register, per direction
    task automatic drive_status(input integer seed);
        integer d, j;
        begin
            for (d = 0; d < 2; d = d + 1) begin
                xbar_status[11*d +: 11] = 11'($urandom(seed + d)) & 11'h77F;
                lane_src[24*d +: 24]    = $urandom;
                block_locked[8*d +: 8]  = $urandom;
                marker_locked[8*d +: 8] = $urandom;
                lane_phase[56*d +: 56]  = {$urandom, $urandom};
                step_pending[8*d +: 8]  = $urandom;
                ramp_pending[8*d +: 8]  = $urandom;
                ramp_running[8*d +: 8]  = $urandom;
                damage_pending[8*d +: 8] = $urandom;
                for (j = 0; j < 8; j = j + 1) begin
                    out_delay[16*(8*d + j) +: 16]  = $urandom;
                    out_offset[20*(8*d + j) +: 20] = $urandom;
                end
            end
        end
    endtask

    function automatic [31:0] status_value(input integer d, input integer reg_offset,
                                           input integer j);
        reg [19:0] offset;
        begin
            offset = out_offset[20*(8*d + j) +: 20];
            case (reg_offset)
                12'h000: status_value = {1'b0, lane_src[24*d + 21 +: 3], 1'b0, lane_src[24*d + 18 +: 3],
                                         1'b0, lane_src[24*d + 15 +: 3], 1'b0, lane_src[24*d + 12 +: 3],
                                         1'b0, lane_src[24*d + 9 +: 3],  1'b0, lane_src[24*d + 6 +: 3],
                                         1'b0, lane_src[24*d + 3 +: 3],  1'b0, lane_src[24*d +: 3]};
                12'h008: status_value = {21'd0, xbar_status[11*d +: 11]};
                12'h00C: status_value = {16'd0, block_locked[8*d +: 8], marker_locked[8*d +: 8]};
                12'h100: status_value = {16'd0, 1'b0, lane_phase[56*d + 7*j +: 7], 6'd0,
                                         marker_locked[8*d + j], block_locked[8*d + j]};
                12'h400: status_value = {16'd0, out_delay[16*(8*d + j) +: 16]};
                12'h404: status_value = {{12{offset[19]}}, offset};
                12'h41C: status_value = {29'd0, ramp_running[8*d + j], ramp_pending[8*d + j],
                                         step_pending[8*d + j]};
                default: status_value = 32'd0;
            endcase
        end
    endfunction

    // expected value of every mapped address while nothing was written
    task automatic check_all(input integer d, input integer in_reset);
        integer j, k;
        reg [15:0] base;
        begin
            base = d == 0 ? 16'h1000 : 16'h2000;
            expect_read(base + 16'h000, in_reset ? 32'h7654_3210 : status_value(d, 12'h000, 0));
            expect_read(base + 16'h004, 32'h7654_3210);
            expect_read(base + 16'h008, in_reset ? 32'd0 : status_value(d, 12'h008, 0));
            expect_read(base + 16'h00C, in_reset ? 32'd0 : status_value(d, 12'h00C, 0));
            for (j = 0; j < 8; j = j + 1) begin
                expect_read(base + 16'h100 + 16'(32 * j), in_reset ? 32'd0 : status_value(d, 12'h100, j));
                expect_read(base + 16'h104 + 16'(32 * j), 32'd0);
                expect_read(base + 16'h108 + 16'(32 * j), 32'd0);
                expect_read(base + 16'h10C + 16'(32 * j), 32'd0);
                expect_read(base + 16'h400 + 16'(64 * j), in_reset ? 32'd0 : status_value(d, 12'h400, j));
                expect_read(base + 16'h404 + 16'(64 * j), in_reset ? 32'd0 : status_value(d, 12'h404, j));
                for (k = 8'h08; k <= 8'h18; k = k + 4)
                    expect_read(base + 16'h400 + 16'(64 * j + k), config_reset(k));
                expect_read(base + 16'h41C + 16'(64 * j), in_reset ? 32'd0 : status_value(d, 12'h41C, j));
                expect_read(base + 16'h420 + 16'(64 * j), 32'd0);
                expect_read(base + 16'h424 + 16'(64 * j), 32'd0);
                expect_read(base + 16'h428 + 16'(64 * j), in_reset ? 32'd0
                            : {22'd0, 1'b0, damage_pending[8*d + j], 8'd0});
                expect_read(base + 16'h42C + 16'(64 * j), 32'd0);
                expect_read(base + 16'h430 + 16'(64 * j), 32'd0);
                expect_read(base + 16'h434 + 16'(64 * j), 32'd0);
            end
        end
    endtask

    // events of one lane come at most once per marker period
    task automatic pulse_event(input integer d, input integer lane, input reg marker,
                               input reg bip_error, input reg loss, input [7:0] syndrome);
        begin
            repeat (150) @(negedge clk);
            event_valid[d]        = 1'b1;
            event_lane[3*d +: 3]  = lane[2:0];
            event_marker[d]       = marker;
            event_bip_error[d]    = bip_error;
            event_lock_loss[d]    = loss;
            event_syndrome[8*d +: 8] = syndrome;
            @(negedge clk);
            event_valid[d]        = 1'b0;
            event_marker[d]       = 1'b0;
            event_bip_error[d]    = 1'b0;
            event_lock_loss[d]    = 1'b0;
        end
    endtask

    // one-cycle pulse on lane n of a unit output: 0 refused, 1 done, 2 fill,
    // 3 marker started, 4 map refused
    task automatic pulse_lane(input integer kind, input integer n);
        begin
            @(negedge clk);
            case (kind)
                0: change_refused[n]     = 1'b1;
                1: change_done[n]        = 1'b1;
                2: word_fill[n]          = 1'b1;
                3: marker_started[n]     = 1'b1;
                default: xbar_refused_lanes[n] = 1'b1;
            endcase
            @(negedge clk);
            change_refused     = 16'd0;
            change_done        = 16'd0;
            word_fill          = 16'd0;
            marker_started     = 16'd0;
            xbar_refused_lanes = 16'd0;
        end
    endtask

    // -----------------------------------------------------------------------
    // Counter stress on direction AB
    // -----------------------------------------------------------------------
    // Per lane j of AB: 5j + 0 marker count, + 1 BIP errors, + 2 lock losses,
    // + 3 fill words, + 4 output markers. Input events of one kind on one
    // lane stay a marker period apart, as the marker engine makes them.
    integer expected_count [0:39];
    integer last_event     [0:31];   // 3 input kinds per lane, then output markers

    task automatic stress_counters(input integer cycles);
        integer c, lane, kind;
        begin
            for (c = 0; c < 32; c = c + 1)
                last_event[c] = -1000;
            for (c = 0; c < cycles; c = c + 1) begin
                @(negedge clk);
                event_valid = 2'b00;
                event_marker = 2'b00;
                event_bip_error = 2'b00;
                event_lock_loss = 2'b00;
                word_fill = 16'd0;
                marker_started = 16'd0;
                lane = $urandom % 8;
                kind = $urandom % 3;
                if (($urandom % 4) == 0 && c - last_event[3*lane + kind] > 300) begin
                    last_event[3*lane + kind] = c;
                    event_valid[0]   = 1'b1;
                    event_lane[2:0]  = lane[2:0];
                    event_marker[0]  = kind == 0;
                    event_bip_error[0] = kind == 1;
                    event_lock_loss[0] = kind == 2;
                    expected_count[5*lane + kind] = expected_count[5*lane + kind] + 1;
                end
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (($urandom % 10) == 0 && c % 8 == lane) begin
                        word_fill[lane] = 1'b1;
                        expected_count[5*lane + 3] = expected_count[5*lane + 3] + 1;
                    end
                    if (($urandom % 100) == 0 && c - last_event[24 + lane] > 100) begin
                        last_event[24 + lane] = c;
                        marker_started[lane] = 1'b1;
                        expected_count[5*lane + 4] = expected_count[5*lane + 4] + 1;
                    end
                end
                // register reads in between stall the scan
                if (c % 97 == 13) begin
                    @(negedge clk);
                    event_valid = 2'b00;
                    word_fill = 16'd0;
                    marker_started = 16'd0;
                    access(1'b0, 16'h1008, 32'd0);
                end
            end
            @(negedge clk);
            event_valid = 2'b00;
            event_marker = 2'b00;
            event_bip_error = 2'b00;
            event_lock_loss = 2'b00;
            word_fill = 16'd0;
            marker_started = 16'd0;
            repeat (4) @(negedge clk);
        end
    endtask

    // -----------------------------------------------------------------------
    // Counter reads at every scan position
    // -----------------------------------------------------------------------
    // The scan position is sampled from the design in the cycle of each
    // request, so the test can show that every position was met.
    reg [127:0] scan_seen;
    reg         scan_probe = 1'b0;

    always @(posedge clk)
        if (scan_probe && req)
            scan_seen[dut.scan] <= 1'b1;

    task automatic read_every_phase;
        integer gap, misses;
        begin
            scan_seen  = 128'd0;
            scan_probe = 1'b1;
            gap = 0;
            while (scan_seen != {128{1'b1}} && gap < 600) begin
                @(negedge clk);
                word_fill[2] = 1'b1;
                expected_count[5*2 + 3] = expected_count[5*2 + 3] + 1;
                @(negedge clk);
                word_fill[2] = 1'b0;
                repeat (gap % 5) @(negedge clk);
                expect_read(16'h1430 + 16'(64 * 2), 32'(expected_count[5*2 + 3]));
                gap = gap + 1;
            end
            scan_probe = 1'b0;
            misses = 128 - $countones(scan_seen);
            if (misses != 0) begin
                $display("FAIL counter reads met %0d scan positions of 128", 128 - misses);
                errors = errors + 1;
            end
        end
    endtask

    task automatic check_counters;
        integer lane;
        reg [31:0] value;
        begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                access(1'b0, 16'h1100 + 16'(32 * lane), 32'd0);
                value = read_value >> 16;
                if (value !== 32'(expected_count[5*lane] & 16'hFFFF)) begin
                    $display("FAIL lane %0d marker count %0d, expected %0d", lane, value, expected_count[5*lane]);
                    errors = errors + 1;
                end
                expect_read(16'h1104 + 16'(32 * lane), 32'(expected_count[5*lane + 1]));
                expect_read(16'h1108 + 16'(32 * lane), 32'(expected_count[5*lane + 2]));
                expect_read(16'h1430 + 16'(64 * lane), 32'(expected_count[5*lane + 3]));
                expect_read(16'h1434 + 16'(64 * lane), 32'(expected_count[5*lane + 4]));
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Host access and scheduled write meeting
    // -----------------------------------------------------------------------
    // The scheduled write arrives lead cycles after the host request, or
    // before it when lead is negative. An idle sequencer applies a host write
    // in the cycle after its request, so lead = 1 is the one arrival in the
    // cycle of the host write. CYCLES_* are the listed cycles at the core
    // ports.
    localparam integer LEAD_FIRST   = -12;
    localparam integer LEAD_LAST    = 12;
    localparam integer MEET_EXTRA   = 6;
    localparam integer CYCLES_PLAIN = 5;
    localparam integer CYCLES_MAP   = 6;
    localparam integer CYCLES_ARM   = 10;
    localparam integer PLAIN_MOST   = CYCLES_PLAIN - BOUNDARY + MEET_EXTRA;
    localparam integer MAP_MOST     = CYCLES_MAP - BOUNDARY + MEET_EXTRA;
    localparam integer ARM_MOST     = CYCLES_ARM - BOUNDARY + MEET_EXTRA;

    // effect ids: 0 to 15 step arm of output lane n, 16 to 31 ramp arm,
    // 32 and 33 map arm of a direction, 34 to 49 REWRITE change, 50 aux request
    localparam integer EFFECTS    = 51;
    localparam integer EFFECT_AUX = 50;

    // cycle of an answer or effect that did not come, below every lead
    localparam integer NEVER      = -1000;

    integer     host_cycles;
    integer     sched_cycles;
    integer     sched_effect_cycle;
    integer     host_longest;
    integer     meetings;
    integer     meeting_drops;
    integer     effect_first [0:EFFECTS-1];
    integer     effect_count [0:EFFECTS-1];
    reg [143:0] rewrite_seen;
    reg [48:0]  aux_seen;

    function automatic integer effect_of(input reg write, input [15:0] address, input [31:0] value);
        integer lane;
        begin
            lane = 8 * (address[15:12] == 4'd2) + address[8:6];
            if (address[15:12] == 4'd3 || address[15:12] == 4'd4)
                effect_of = EFFECT_AUX;
            else if (!write)
                effect_of = -1;
            else if (address[11:0] == 12'h008 && value[0])
                effect_of = 32 + (address[15:12] == 4'd2);
            else if (address[11:9] == 3'b010 && address[5:0] == 6'h1C && value[0])
                effect_of = lane;
            else if (address[11:9] == 3'b010 && address[5:0] == 6'h1C && value[1])
                effect_of = 16 + lane;
            else if (address[11:9] == 3'b010 && address[5:0] == 6'h20)
                effect_of = 34 + lane;
            else
                effect_of = -1;
        end
    endfunction

    task automatic note_effect(input integer id, input integer cycle);
        begin
            if (effect_count[id] == 0)
                effect_first[id] = cycle;
            effect_count[id] = effect_count[id] + 1;
        end
    endtask

    // One host access against one scheduled write; host_address 0 or
    // sched_address 0 sends none. The host answer must come within most
    // cycles, or in exactly most when exactly is set.
    task automatic meet(input reg host_write, input [15:0] host_address, input [31:0] host_value,
                        input [15:0] sched_address, input [31:0] sched_value,
                        input integer lead, input reg dropped, input reg host_err,
                        input integer most, input reg exactly);
        integer c, n, t, host_effect, sched_effect, sent, host_sent;
        integer answers_before, drops_before, arms_before, aux_before, arms_expected;
        begin
            repeat (20) @(negedge clk);
            sent         = sched_address != 16'd0;
            host_sent    = host_address != 16'd0;
            host_effect  = host_sent ? effect_of(host_write, host_address, host_value) : -1;
            sched_effect = sent ? effect_of(1'b1, sched_address, sched_value) : -1;
            for (n = 0; n < EFFECTS; n = n + 1) begin
                effect_first[n] = 0;
                effect_count[n] = 0;
            end
            for (n = 0; n < 16; n = n + 1)
                rewrite_seen[9*n +: 9] = {rewrite_enable[n], rewrite_lane[8*n +: 8]};
            answers_before = sched_answers;
            drops_before   = sched_drops;
            arms_before    = step_arms + ramp_arms + xbar_arms[0] + xbar_arms[1];
            aux_before     = aux_requests;
            rewrites       = 0;
            host_cycles    = -1;
            sched_cycles   = NEVER;
            read_err       = 1'b0;
            read_value     = 32'd0;
            aux_seen       = 49'd0;

            // drive both sides, then note every answer and effect
            for (c = lead < 0 ? lead : 0; c <= 40; c = c + 1) begin
                req         = host_sent && c == 0;
                we          = host_write;
                addr        = host_address;
                wdata       = host_value;
                sched_req   = sent && c == lead;
                sched_addr  = sched_address;
                sched_wdata = sched_value;
                @(negedge clk);
                t = c + 1;
                if (ack && host_cycles < 0) begin
                    host_cycles = t;
                    read_err    = err;
                    read_value  = rdata;
                end
                if ((sched_done || sched_lost) && sched_cycles == NEVER)
                    sched_cycles = t;
                for (n = 0; n < 16; n = n + 1) begin
                    if (arm_step[n])
                        note_effect(n, t);
                    if (arm_ramp[n])
                        note_effect(16 + n, t);
                    if ({rewrite_enable[n], rewrite_lane[8*n +: 8]} !== rewrite_seen[9*n +: 9])
                        note_effect(34 + n, t);
                    rewrite_seen[9*n +: 9] = {rewrite_enable[n], rewrite_lane[8*n +: 8]};
                end
                if (xbar_arm[0])
                    note_effect(32, t);
                if (xbar_arm[1])
                    note_effect(33, t);
                if (aux_req) begin
                    note_effect(EFFECT_AUX, t);
                    aux_seen = {aux_we, aux_addr, aux_wdata};
                end
            end
            req       = 1'b0;
            sched_req = 1'b0;
            repeat (10) @(negedge clk);
            meetings      = meetings + 1;
            meeting_drops = meeting_drops + sched_drops - drops_before;
            if (host_cycles > host_longest)
                host_longest = host_cycles;
            sched_effect_cycle = sched_effect >= 0 && effect_count[sched_effect] > 0
                               ? effect_first[sched_effect] : NEVER;

            // host answer
            if (!host_sent && host_cycles >= 0) begin
                $display("FAIL meet %h lead %0d: ack in cycle %0d without a host access",
                         sched_address, lead, host_cycles);
                errors = errors + 1;
            end
            if (host_sent && (host_cycles < 0 || host_cycles > HOST_BOUND
                || (exactly ? host_cycles != most : host_cycles > most) || read_err !== host_err)) begin
                $display("FAIL meet %h %h lead %0d: host ack after %0d cycles, err %b, expected %0s%0d, err %b",
                         host_address, sched_address, lead, host_cycles, read_err,
                         exactly ? "exactly " : "at most ", most, host_err);
                errors = errors + 1;
            end

            // scheduled answer
            if (sched_answers + sched_drops - answers_before - drops_before != sent
                || (sched_drops - drops_before == 1) != dropped) begin
                $display("FAIL meet %h %h lead %0d: %0d done, %0d dropped, expected %0s",
                         host_address, sched_address, lead, sched_answers - answers_before,
                         sched_drops - drops_before, !sent ? "none" : dropped ? "a drop" : "done");
                errors = errors + 1;
            end

            // every effect once, and no other
            for (n = 0; n < EFFECTS; n = n + 1)
                if (effect_count[n] != (n == host_effect) + (n == sched_effect && !dropped)) begin
                    $display("FAIL meet %h %h lead %0d: effect %0d seen %0d times, first in cycle %0d",
                             host_address, sched_address, lead, n, effect_count[n], effect_first[n]);
                    errors = errors + 1;
                end
            arms_expected = (host_effect >= 0 && host_effect < 34)
                          + (sched_effect >= 0 && sched_effect < 34 && !dropped);
            if (step_arms + ramp_arms + xbar_arms[0] + xbar_arms[1] - arms_before != arms_expected
                || aux_requests - aux_before != (host_effect == EFFECT_AUX)) begin
                $display("FAIL meet %h %h lead %0d: %0d arm pulses, %0d aux requests, expected %0d and %0d",
                         host_address, sched_address, lead,
                         step_arms + ramp_arms + xbar_arms[0] + xbar_arms[1] - arms_before,
                         aux_requests - aux_before, arms_expected, host_effect == EFFECT_AUX);
                errors = errors + 1;
            end
            if (host_effect == EFFECT_AUX
                && aux_seen !== {host_write, host_address, host_write ? host_value : aux_seen[31:0]}) begin
                $display("FAIL meet %h %h lead %0d: aux request %h", host_address, sched_address, lead, aux_seen);
                errors = errors + 1;
            end

            // order against a core register access: an earlier arrival goes
            // first, a later one after the host answer
            if (sent && !dropped && sched_effect >= 0 && sched_effect != host_effect && host_cycles >= 0
                && host_effect != EFFECT_AUX && effect_count[sched_effect] == 1
                && (host_effect < 0 || effect_count[host_effect] == 1)) begin
                if (lead < 0
                    && (effect_first[sched_effect] >= host_cycles
                        || (host_effect >= 0 && effect_first[sched_effect] >= effect_first[host_effect]))) begin
                    $display("FAIL meet %h %h lead %0d: scheduled write in cycle %0d, host effect %0d, ack %0d, expected the scheduled write first",
                             host_address, sched_address, lead, effect_first[sched_effect],
                             host_effect >= 0 ? effect_first[host_effect] : -1, host_cycles);
                    errors = errors + 1;
                end
                if (lead >= 0
                    && (effect_first[sched_effect] < host_cycles
                        || (host_effect >= 0 && effect_first[host_effect] >= effect_first[sched_effect]))) begin
                    $display("FAIL meet %h %h lead %0d: scheduled write in cycle %0d, host effect %0d, ack %0d, expected the host access first",
                             host_address, sched_address, lead, effect_first[sched_effect],
                             host_effect >= 0 ? effect_first[host_effect] : -1, host_cycles);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // A host aux access against one scheduled write. The aux access must be
    // answered in exactly most cycles, and the scheduled write must take
    // effect and be done in exactly the cycles of the same write sent alone
    // at the same lead. The write alone goes first with alone_value, so that
    // a REWRITE changes in both runs.
    integer aux_meetings;

    task automatic meet_aux(input reg host_write, input [15:0] host_address, input [31:0] host_value,
                            input [15:0] sched_address, input [31:0] alone_value, input [31:0] sched_value,
                            input integer lead, input reg host_err, input integer most);
        integer alone_effect, alone_cycles;
        begin
            meet(1'b0, 16'd0, 32'd0, sched_address, alone_value, lead, 1'b0, 1'b0, 0, 1'b0);
            alone_effect = sched_effect_cycle;
            alone_cycles = sched_cycles;
            meet(host_write, host_address, host_value, sched_address, sched_value, lead, 1'b0, host_err,
                 most, 1'b1);
            aux_meetings = aux_meetings + 1;
            if (alone_effect == NEVER || alone_cycles == NEVER || sched_effect_cycle != alone_effect
                || sched_cycles != alone_cycles) begin
                $display("FAIL meet %h %h lead %0d: scheduled write in cycle %0d, done in %0d, alone in %0d and %0d",
                         host_address, sched_address, lead, sched_effect_cycle, sched_cycles,
                         alone_effect, alone_cycles);
                errors = errors + 1;
            end
        end
    endtask

    // REWRITE changes seen in the last meeting, first and second
    task automatic expect_rewrites(input [127:0] name, input integer lead, input integer count,
                                   input [12:0] first, input [12:0] second);
        begin
            if (rewrites != count || (count > 0 && rewrite_log[0] !== first)
                || (count > 1 && rewrite_log[1] !== second)) begin
                $display("FAIL %0s lead %0d: %0d REWRITE changes %h %h, expected %0d %h %h", name, lead,
                         rewrites, rewrite_log[0], rewrite_log[1], count, first, second);
                errors = errors + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Pair sweep
    // -----------------------------------------------------------------------
    // Scheduled kinds: 0 step arm, 1 ramp arm, 2 map arm, 3 REWRITE, all on
    // AB output lane 5 or the AB map. Host kinds: 0 step arm, 1 ramp arm,
    // 2 map arm, 3 read, 4 REWRITE, 5 aux access, on AB output lane 6, the
    // BA map, a read of lane 5 REWRITE and the AB scheduler block. No pair
    // shares a lane block or a map, so no drop hides a wait.
    function automatic [15:0] sched_address_of(input integer kind);
        case (kind)
            0, 1:    sched_address_of = 16'h155C;
            2:       sched_address_of = 16'h1008;
            default: sched_address_of = 16'h1560;
        endcase
    endfunction

    function automatic [15:0] host_address_of(input integer kind);
        case (kind)
            0, 1:    host_address_of = 16'h159C;
            2:       host_address_of = 16'h2008;
            3:       host_address_of = 16'h1560;
            4:       host_address_of = 16'h15A0;
            default: host_address_of = 16'h4800;
        endcase
    endfunction

    function automatic [31:0] arm_value(input integer kind, input integer order);
        case (kind)
            0, 2:    arm_value = 32'h0000_0001;
            1:       arm_value = 32'h0000_0002;
            default: arm_value = {23'd0, 1'b1, 8'(order)};
        endcase
    endfunction

    function automatic integer host_most(input integer kind);
        case (kind)
            0, 1:    host_most = ARM_MOST;
            2:       host_most = MAP_MOST;
            default: host_most = PLAIN_MOST;
        endcase
    endfunction

    integer host_kind_longest [0:5];

    task automatic sweep_pairs(inout integer order);
        integer sched_kind, host_kind, lead, aux_cycles, timeout_cycles;
        reg [31:0] host_value, sched_value;
        reg [8:0]  lane_five;
        reg [15:0] block;
        begin
            for (host_kind = 0; host_kind < 6; host_kind = host_kind + 1)
                host_kind_longest[host_kind] = 0;

            // quiet unit status and valid arm values on the lanes met
            step_pending = 16'd0;
            ramp_pending = 16'd0;
            ramp_running = 16'd0;
            xbar_status  = 22'd0;
            lane_src     = {2{24'o76543210}};
            out_delay    = 256'd0;
            out_offset   = 320'd0;
            write(16'h1004, 32'h7654_3210);
            write(16'h2004, 32'h7654_3210);
            for (block = 16'h1540; block <= 16'h1580; block = block + 16'h40) begin
                write(block + 16'h08, 32'd66);
                write(block + 16'h0C, 32'd200);
                write(block + 16'h10, 32'd66);
                write(block + 16'h14, 32'd66);
                write(block + 16'h18, 32'd200);
            end

            // each host kind alone, in its listed cycles
            for (host_kind = 0; host_kind < 5; host_kind = host_kind + 1) begin
                order = order + 1;
                meet(host_kind != 3, host_address_of(host_kind), arm_value(host_kind, order), 16'd0, 32'd0,
                     0, 1'b0, 1'b0, host_most(host_kind) - MEET_EXTRA, 1'b1);
            end

            // aux answers up to the longest delay, the longest taken as reference
            for (aux_delay = 1; aux_delay <= AUX_LONGEST; aux_delay = aux_delay + 1) begin
                meet(1'b0, 16'h4800 + 16'(4 * aux_delay), 32'd0, 16'd0, 32'd0, 0, 1'b0, 1'b0, HOST_BOUND, 1'b0);
                if (read_value !== {~(16'h4800 + 16'(4 * aux_delay)), 16'h4800 + 16'(4 * aux_delay)}) begin
                    $display("FAIL aux read after %0d cycles: %h", aux_delay, read_value);
                    errors = errors + 1;
                end
            end
            aux_delay  = AUX_LONGEST;
            meet(1'b0, host_address_of(5), 32'd0, 16'd0, 32'd0, 0, 1'b0, 1'b0, HOST_BOUND, 1'b0);
            aux_cycles = host_cycles;

            // every pair at every lead
            for (sched_kind = 0; sched_kind < 4; sched_kind = sched_kind + 1)
                for (host_kind = 0; host_kind < 6; host_kind = host_kind + 1)
                    for (lead = LEAD_FIRST; lead <= LEAD_LAST; lead = lead + 1) begin
                        order       = order + 1;
                        host_value  = arm_value(host_kind, order);
                        sched_value = arm_value(sched_kind, order + 128);
                        lane_five   = {rewrite_enable[5], rewrite_lane[40 +: 8]};
                        if (host_kind == 5) begin
                            order = order + 1;
                            meet_aux(1'b0, host_address_of(5), host_value, sched_address_of(sched_kind),
                                     sched_value, arm_value(sched_kind, order + 128), lead, 1'b0, aux_cycles);
                        end else
                            meet(host_kind != 3, host_address_of(host_kind), host_value,
                                 sched_address_of(sched_kind), sched_value, lead, 1'b0, 1'b0,
                                 host_most(host_kind), 1'b0);
                        if (host_kind == 3 && read_value !== {23'd0, sched_kind == 3 && lead < 0
                                                              ? sched_value[8:0] : lane_five}) begin
                            $display("FAIL meet 1560 %h lead %0d: read %h, REWRITE before %h",
                                     sched_address_of(sched_kind), lead, read_value, lane_five);
                            errors = errors + 1;
                        end
                        if (host_kind == 5 && read_value !== {~host_address_of(5), host_address_of(5)}) begin
                            $display("FAIL meet 4800 %h lead %0d: aux read %h",
                                     sched_address_of(sched_kind), lead, read_value);
                            errors = errors + 1;
                        end
                        if (host_cycles > host_kind_longest[host_kind])
                            host_kind_longest[host_kind] = host_cycles;
                    end

            // an aux unit that never answers, with and without a meeting
            aux_delay = 0;
            meet(1'b1, 16'h4804, 32'h0000_00A5, 16'd0, 32'd0, 0, 1'b0, 1'b1, HOST_BOUND, 1'b0);
            timeout_cycles = host_cycles;
            for (sched_kind = 0; sched_kind < 4; sched_kind = sched_kind + 1)
                for (lead = LEAD_FIRST; lead <= LEAD_LAST; lead = lead + 1) begin
                    order = order + 2;
                    meet_aux(1'b1, 16'h4804, 32'h0000_00A5, sched_address_of(sched_kind),
                             arm_value(sched_kind, order - 1), arm_value(sched_kind, order), lead, 1'b1,
                             timeout_cycles);
                end

            $display("longest host answer at the core ports: step arm %0d, ramp arm %0d, map arm %0d, read %0d, write %0d, aux %0d cycles (bound %0d)",
                     host_kind_longest[0] + BOUNDARY, host_kind_longest[1] + BOUNDARY,
                     host_kind_longest[2] + BOUNDARY, host_kind_longest[3] + BOUNDARY,
                     host_kind_longest[4] + BOUNDARY, host_kind_longest[5] + BOUNDARY, PORT_BOUND);
            $display("aux access %0d cycles at the core ports with an answer after %0d, time-out %0d, %0d aux meetings",
                     aux_cycles + BOUNDARY, AUX_LONGEST, timeout_cycles + BOUNDARY, aux_meetings);
        end
    endtask

    // -----------------------------------------------------------------------
    // Drops and the order of writes
    // -----------------------------------------------------------------------
    task automatic sweep_meetings;
        integer lead, order;
        reg [8:0] host_value, sched_value;
        begin
            order = 0;
            sweep_pairs(order);

            // same register: a drop at lead 1, otherwise arrival order with
            // the host request first in a shared cycle
            for (lead = LEAD_FIRST; lead <= LEAD_LAST; lead = lead + 1) begin
                order       = order + 1;
                host_value  = {1'b1, 8'(4 * order)};
                sched_value = {1'b1, 8'(4 * order + 1)};
                meet(1'b1, 16'h1560, {23'd0, host_value}, 16'h1560, {23'd0, sched_value},
                     lead, lead == 1, 1'b0, PLAIN_MOST, 1'b0);
                if (lead < 0)
                    expect_rewrites("same register", lead, 2, {4'd5, sched_value}, {4'd5, host_value});
                else if (lead == 1)
                    expect_rewrites("same register", lead, 1, {4'd5, host_value}, 13'd0);
                else
                    expect_rewrites("same register", lead, 2, {4'd5, host_value}, {4'd5, sched_value});
                expect_read(16'h1560, {23'd0, lead < 0 || lead == 1 ? host_value : sched_value});
            end

            // another output lane: never dropped
            for (lead = LEAD_FIRST; lead <= LEAD_LAST; lead = lead + 1) begin
                order       = order + 1;
                host_value  = {1'b1, 8'(4 * order + 2)};
                sched_value = {1'b1, 8'(4 * order + 3)};
                meet(1'b1, 16'h15A0, {23'd0, host_value}, 16'h1560, {23'd0, sched_value},
                     lead, 1'b0, 1'b0, PLAIN_MOST, 1'b0);
                if (lead < 0)
                    expect_rewrites("other lane", lead, 2, {4'd5, sched_value}, {4'd6, host_value});
                else
                    expect_rewrites("other lane", lead, 2, {4'd6, host_value}, {4'd5, sched_value});
            end

            // one lane block or one map on both sides: a drop at lead 1
            for (lead = LEAD_FIRST; lead <= LEAD_LAST; lead = lead + 1) begin
                order = order + 1;
                meet(1'b1, 16'h155C, 32'h0000_0001, 16'h1560, {23'd0, 1'b1, 8'(order)},
                     lead, lead == 1, 1'b0, ARM_MOST, 1'b0);
                meet(1'b1, 16'h155C, 32'h0000_0002, 16'h1560, {23'd0, 1'b0, 8'(order)},
                     lead, lead == 1, 1'b0, ARM_MOST, 1'b0);
                meet(1'b1, 16'h1560, {23'd0, 1'b1, 8'(order)}, 16'h155C, 32'h0000_0001,
                     lead, lead == 1, 1'b0, PLAIN_MOST, 1'b0);
                meet(1'b1, 16'h1560, {23'd0, 1'b0, 8'(order)}, 16'h155C, 32'h0000_0002,
                     lead, lead == 1, 1'b0, PLAIN_MOST, 1'b0);
                meet(1'b1, 16'h1004, 32'h7654_3210, 16'h1008, 32'h0000_0001,
                     lead, lead == 1, 1'b0, PLAIN_MOST, 1'b0);
            end
            meet(1'b1, 16'h155C, 32'h0000_0002, 16'h155C, 32'h0000_0001, 1, 1'b1, 1'b0, ARM_MOST, 1'b0);
            meet(1'b1, 16'h155C, 32'h0000_0001, 16'h155C, 32'h0000_0002, 1, 1'b1, 1'b0, ARM_MOST, 1'b0);
            meet(1'b1, 16'h1008, 32'h0000_0001, 16'h1008, 32'h0000_0001, 1, 1'b1, 1'b0, MAP_MOST, 1'b0);

            // the rest of the rule in the cycle of the host write
            order       = order + 1;
            sched_value = {1'b1, 8'(4 * order)};
            meet(1'b1, 16'h156C, 32'h0000_0007, 16'h1560, {23'd0, sched_value}, 1, 1'b1, 1'b0, PLAIN_MOST, 1'b0);
            expect_rewrites("same lane block", 1, 0, 13'd0, 13'd0);
            meet(1'b1, 16'h2560, {23'd0, sched_value}, 16'h1560, {23'd0, sched_value}, 1, 1'b0, 1'b0, PLAIN_MOST, 1'b0);
            expect_rewrites("other direction", 1, 2, {4'd13, sched_value}, {4'd5, sched_value});
            meet(1'b1, 16'h1008, 32'h0000_000E, 16'h1004, 32'h7654_3201, 1, 1'b1, 1'b0, PLAIN_MOST, 1'b0);
            meet(1'b1, 16'h1004, 32'h7654_3012, 16'h1004, 32'h7654_3201, 1, 1'b1, 1'b0, PLAIN_MOST, 1'b0);
            expect_read(16'h1004, 32'h7654_3012);
            meet(1'b1, 16'h1000, 32'h0000_0000, 16'h1004, 32'h7654_3201, 1, 1'b0, 1'b0, PLAIN_MOST, 1'b0);
            meet(1'b1, 16'h100C, 32'h0000_0000, 16'h1004, 32'h7654_3210, 1, 1'b0, 1'b0, PLAIN_MOST, 1'b0);
            expect_read(16'h1004, 32'h7654_3210);
            meet(1'b1, 16'h2004, 32'h7654_3201, 16'h1004, 32'h7654_3201, 1, 1'b0, 1'b0, PLAIN_MOST, 1'b0);
            meet(1'b1, 16'h1148, 32'h0000_0000, 16'h1144, 32'h0000_0000, 1, 1'b0, 1'b0, PLAIN_MOST, 1'b0);

            $display("meetings %0d, scheduled writes dropped %0d, longest host answer %0d cycles at the core ports",
                     meetings, meeting_drops, host_longest + BOUNDARY);
        end
    endtask

    // -----------------------------------------------------------------------
    // Scenarios
    // -----------------------------------------------------------------------
    integer d, j, k, n;
    reg [15:0] base, lane_base;
    reg [31:0] value, expected;

    initial begin
        rst = 1'b1;
        direction_rst = 2'b11;
        marker_period = 16'd16384;
        req = 1'b0;
        we = 1'b0;
        addr = 16'd0;
        wdata = 32'd0;
        xbar_status = 0;
        xbar_refused_lanes = 0;
        lane_src = 0;
        block_locked = 0;
        marker_locked = 0;
        lane_phase = 0;
        event_valid = 0;
        event_lane = 0;
        event_marker = 0;
        event_bip_error = 0;
        event_lock_loss = 0;
        event_syndrome = 0;
        out_delay = 0;
        out_offset = 0;
        step_pending = 0;
        ramp_pending = 0;
        ramp_running = 0;
        change_refused = 0;
        change_done = 0;
        damage_pending = 0;
        word_fill = 0;
        marker_started = 0;
        sched_req = 1'b0;
        sched_addr = 16'd0;
        sched_wdata = 32'd0;
        aux_delay = 0;
        aux_requests = 0;
        sched_answers = 0;
        sched_drops = 0;
        rewrites = 0;
        rewrite_last = 144'd0;
        host_longest = 0;
        meetings = 0;
        aux_meetings = 0;
        meeting_drops = 0;
        xbar_arms[0] = 0;
        xbar_arms[1] = 0;
        step_arms = 0;
        ramp_arms = 0;
        aborts = 0;
        damage_arms = 0;
        pulse_width_errors = 0;
        longest = 0;
        drive_status(7);
        repeat (3) @(negedge clk);
        rst = 1'b0;

        // both directions held: reset values, writes dropped
        for (d = 0; d < 2; d = d + 1) begin
            base = d == 0 ? 16'h1000 : 16'h2000;
            write(base + 16'h004, 32'h0123_4567);
            write(base + 16'h408, 32'h0000_1234);
            write(base + 16'h008, 32'h0000_0001);
            check_all(d, 1);
        end
        if (xbar_arms[0] + xbar_arms[1] != 0) begin
            $display("FAIL arm pulse while held");
            errors = errors + 1;
        end

        // running: every register at its reset or status value
        direction_rst = 2'b00;
        repeat (3) @(negedge clk);
        for (d = 0; d < 2; d = d + 1)
            check_all(d, 0);

        // holes, misaligned and foreign windows
        expect_unmapped(0, 16'h0FFC);
        expect_unmapped(0, 16'h1010);
        expect_unmapped(1, 16'h10FC);
        expect_unmapped(0, 16'h1110);
        expect_unmapped(0, 16'h11FC);
        expect_unmapped(0, 16'h1200);
        expect_unmapped(0, 16'h13FC);
        expect_unmapped(0, 16'h1438);
        expect_unmapped(1, 16'h147C);
        expect_unmapped(0, 16'h1600);
        expect_unmapped(0, 16'h1FFC);
        expect_unmapped(0, 16'h1002);
        expect_unmapped(0, 16'h2111);
        expect_unmapped(0, 16'h3000);
        expect_unmapped(1, 16'hF400);

        // configuration registers: write, read back, per lane and direction
        for (d = 0; d < 2; d = d + 1) begin
            base = d == 0 ? 16'h1000 : 16'h2000;
            value = $urandom;
            write(base + 16'h004, value);
            expect_read(base + 16'h004, value & 32'h7777_7777);
            for (j = 0; j < 8; j = j + 1) begin
                lane_base = base + 16'h400 + 16'(64 * j);
                for (k = 8'h08; k <= 8'h28; k = k + 4) begin
                    if (k == 8'h1C) continue;
                    value = $urandom;
                    if (k == 8'h28) value[8] = 1'b0;
                    write(lane_base + 16'(k), value);
                    expected = value & config_bits(k);
                    if (k == 8'h28) expected[8] = damage_pending[8*d + j];
                    expect_read(lane_base + 16'(k), expected);
                end
            end
        end

        // values reach the units, step and ramp values with the arm
        write(16'h2400 + 16'(64 * 3) + 16'h08, 32'h0000_BEEF);
        write(16'h2400 + 16'(64 * 3) + 16'h0C, 32'h0001_2345);
        write(16'h2400 + 16'(64 * 3) + 16'h10, 32'h0000_1111);
        write(16'h2400 + 16'(64 * 3) + 16'h14, 32'h0000_2222);
        write(16'h2400 + 16'(64 * 3) + 16'h18, 32'h0001_3333);
        write(16'h2400 + 16'(64 * 3) + 16'h20, 32'h0000_01A5);
        write(16'h2400 + 16'(64 * 3) + 16'h24, 32'hDEAD_BEEF);
        write(16'h2400 + 16'(64 * 3) + 16'h28, 32'h0000_0202);
        write(16'h2400 + 16'(64 * 3) + 16'h1C, 32'h0000_0001);
        n = 11;
        if (armed_values !== {23'h1_3333, 16'h2222, 16'h1111, 23'h1_2345, 16'hBEEF}
            || rewrite_enable[n] !== 1'b1
            || rewrite_lane[8*n +: 8] !== 8'hA5 || damage_mask[32*n +: 32] !== 32'hDEAD_BEEF
            || damage_sync[2*n +: 2] !== 2'b10 || damage_continuous[n] !== 1'b1) begin
            $display("FAIL configuration outputs of lane 11: armed %h", armed_values);
            errors = errors + 1;
        end
        write(16'h2004, 32'h1234_5670);
        write(16'h2008, 32'h0000_0001);
        if (armed_map !== 32'h1234_5670) begin
            $display("FAIL map handed over %h", armed_map);
            errors = errors + 1;
        end
        step_arms = 0;
        xbar_arms[0] = 0;
        xbar_arms[1] = 0;

        // read-only registers ignore writes
        for (d = 0; d < 2; d = d + 1) begin
            base = d == 0 ? 16'h1000 : 16'h2000;
            write(base + 16'h000, 32'h0);
            write(base + 16'h00C, 32'hFFFF_FFFF);
            write(base + 16'h100, 32'hFFFF_FFFF);
            write(base + 16'h10C, 32'hFFFF_FFFF);
            write(base + 16'h400, 32'hFFFF_FFFF);
            write(base + 16'h404, 32'hFFFF_FFFF);
            write(base + 16'h434, 32'hFFFF_FFFF);
            expect_read(base + 16'h000, status_value(d, 12'h000, 0));
            expect_read(base + 16'h00C, status_value(d, 12'h00C, 0));
            expect_read(base + 16'h100, status_value(d, 12'h100, 0));
            expect_read(base + 16'h400, status_value(d, 12'h400, 0));
            expect_read(base + 16'h404, status_value(d, 12'h404, 0));
            expect_read(base + 16'h434, 32'd0);
        end

        // live status follows the units
        drive_status(99);
        repeat (3) @(negedge clk);
        for (d = 0; d < 2; d = d + 1) begin
            base = d == 0 ? 16'h1000 : 16'h2000;
            expect_read(base + 16'h000, status_value(d, 12'h000, 0));
            expect_read(base + 16'h008, status_value(d, 12'h008, 0));
            for (j = 0; j < 8; j = j + 1) begin
                expect_read(base + 16'h100 + 16'(32 * j), status_value(d, 12'h100, j));
                expect_read(base + 16'h404 + 16'(64 * j), status_value(d, 12'h404, j));
                expect_read(base + 16'h41C + 16'(64 * j), status_value(d, 12'h41C, j));
            end
        end

        // arm pulses, one cycle each, and the crossbar clears
        write(16'h1008, 32'h0000_0001);
        write(16'h2008, 32'h0000_0001);
        write(16'h1008, 32'h0000_000E);
        if (xbar_arms[0] != 1 || xbar_arms[1] != 1) begin
            $display("FAIL xbar arms %0d %0d", xbar_arms[0], xbar_arms[1]);
            errors = errors + 1;
        end
        write(16'h2400 + 16'h0C, 32'd200);
        write(16'h2400 + 16'h18, 32'd200);
        write(16'h241C, 32'h0000_0001);
        write(16'h241C, 32'h0000_0002);
        write(16'h241C, 32'h0000_0004);
        write(16'h2428, 32'h0000_0100);
        if (step_arms != 1 || ramp_arms != 1 || aborts != 1 || damage_arms != 1 || pulse_width_errors != 0) begin
            $display("FAIL unit pulses: step %0d ramp %0d abort %0d damage %0d width errors %0d",
                     step_arms, ramp_arms, aborts, damage_arms, pulse_width_errors);
            errors = errors + 1;
        end

        // a position beyond 66 * P_M - 1 is refused without a pulse
        marker_period = 16'd128;
        write(16'h1400 + 16'h0C, 32'd8447);
        write(16'h1400 + 16'h18, 32'd8448);
        write(16'h141C, 32'h0000_0001);
        write(16'h141C, 32'h0000_0002);
        if (step_arms != 2 || ramp_arms != 1) begin
            $display("FAIL position limit: step %0d ramp %0d", step_arms, ramp_arms);
            errors = errors + 1;
        end
        expect_read(16'h141C, 32'h08 | status_value(0, 12'h41C, 0));
        expect_read(16'h142C, 32'h0000_0002);
        write(16'h141C, 32'h0000_0008);
        write(16'h142C, 32'h0000_0002);
        expect_read(16'h141C, status_value(0, 12'h41C, 0));
        expect_read(16'h142C, 32'd0);
        marker_period = 16'd16384;

        // sticky flags and their clears
        pulse_lane(0, 8 + 5);
        pulse_lane(1, 8 + 5);
        pulse_lane(2, 8 + 5);
        pulse_lane(4, 8 + 5);
        repeat (2) @(negedge clk);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h1C, 32'h18 | status_value(1, 12'h41C, 5));
        expect_read(16'h2400 + 16'(64 * 5) + 16'h2C, 32'h0000_0007);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd1);
        write(16'h2400 + 16'(64 * 5) + 16'h2C, 32'h0000_0005);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h2C, 32'h0000_0002);
        write(16'h2400 + 16'(64 * 5) + 16'h1C, 32'h0000_0010);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h1C, 32'h08 | status_value(1, 12'h41C, 5));
        expect_read(16'h1400 + 16'(64 * 5) + 16'h2C, 32'd0);

        // counters and their clears
        for (n = 0; n < 5; n = n + 1)
            pulse_lane(2, 8 + 5);
        for (n = 0; n < 3; n = n + 1)
            pulse_lane(3, 6);
        pulse_event(0, 2, 1, 0, 0, 8'h00);
        pulse_event(0, 2, 1, 1, 0, 8'h5A);
        pulse_event(0, 2, 1, 1, 0, 8'h3C);
        pulse_event(0, 2, 0, 0, 1, 8'hFF);
        pulse_event(1, 7, 1, 0, 0, 8'h00);
        repeat (3) @(negedge clk);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd6);
        expect_read(16'h1400 + 16'(64 * 6) + 16'h34, 32'd3);
        expect_read(16'h1100 + 16'(32 * 2), 32'h0003_0000 | (status_value(0, 12'h100, 2) & 32'h0000_FFFF));
        expect_read(16'h1104 + 16'(32 * 2), 32'd2);
        expect_read(16'h1108 + 16'(32 * 2), 32'd1);
        expect_read(16'h110C + 16'(32 * 2), 32'h0000_003C);
        expect_read(16'h2100 + 16'(32 * 7), 32'h0001_0000 | (status_value(1, 12'h100, 7) & 32'h0000_FFFF));
        write(16'h2400 + 16'(64 * 5) + 16'h30, 32'd0);
        write(16'h1104 + 16'(32 * 2), 32'hFFFF_FFFF);
        write(16'h1108 + 16'(32 * 2), 32'd0);
        write(16'h1434 + 16'(64 * 6), 32'd0);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd0);
        expect_read(16'h1104 + 16'(32 * 2), 32'd0);
        expect_read(16'h1108 + 16'(32 * 2), 32'd0);
        expect_read(16'h1434 + 16'(64 * 6), 32'd3);

        // run low on one direction only; stale counters in the RAM stay hidden
        for (n = 0; n < 3; n = n + 1)
            pulse_lane(2, 8 + 5);
        repeat (300) @(negedge clk);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd3);
        direction_rst = 2'b10;
        repeat (3) @(negedge clk);
        check_all(1, 1);
        expect_read(16'h1104 + 16'(32 * 2), 32'd0);
        expect_read(16'h1434 + 16'(64 * 6), 32'd3);
        expect_read(16'h1400 + 16'h0C, 32'd8447);
        direction_rst = 2'b00;
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd0);
        repeat (300) @(negedge clk);
        check_all(1, 0);
        pulse_lane(2, 8 + 5);
        expect_read(16'h2400 + 16'(64 * 5) + 16'h30, 32'd1);
        expect_read(16'h1434 + 16'(64 * 6), 32'd3);
        // counters under load: random events on every lane, then exact totals
        direction_rst = 2'b01;
        repeat (3) @(negedge clk);
        direction_rst = 2'b00;
        expect_read(16'h110C + 16'(32 * 2), 32'd0);
        for (k = 0; k < 40; k = k + 1)
            expected_count[k] = 0;
        stress_counters(4000);
        check_counters;

        // a direction leaving reset shows no stale counter, wherever the scan is
        for (n = 0; n < 6; n = n + 1) begin
            direction_rst = 2'b01;
            repeat (3 + 17 * n) @(negedge clk);
            direction_rst = 2'b00;
            for (k = 0; k < 8; k = k + 1) begin
                expected_count[5*k + 0] = 0;
                expected_count[5*k + 1] = 0;
                expected_count[5*k + 2] = 0;
                expected_count[5*k + 3] = 0;
                expected_count[5*k + 4] = 0;
            end
            check_counters;
            stress_counters(300);
            check_counters;
        end

        // a counter read right behind the scan step of that counter
        read_every_phase;
        check_counters;
        $display("longest access %0d cycles", longest);

        // host and scheduled writes meeting at every offset
        sweep_meetings;

        if (errors == 0)
            $display("PASS tb_core_regs");
        else
            $display("FAIL tb_core_regs: %0d errors", errors);
        $finish;
    end

endmodule
