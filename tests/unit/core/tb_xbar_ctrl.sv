// ============================================================================
// tb_xbar_ctrl.sv - crossbar control testbench
// ============================================================================
`timescale 1ns/1ps
`include "lane_defs.vh"

module tb_xbar_ctrl;

    localparam PERIOD = 40;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst;
    reg  [31:0]  next_map;
    reg          arm;
    reg  [2:0]   clear;
    wire         pending;
    wire         accepted;
    wire         refused;
    wire         busy_refused;
    wire [2:0]   refusing_lane;
    wire [2:0]   cause;
    wire [7:0]   lane_refused;
    reg          bus_valid;
    reg  [2:0]   bus_lane;
    reg  [15:0]  bus_slot;
    reg  [6:0]   bus_phase;
    reg          bus_marker;
    reg  [7:0]   marker_locked;
    reg  [23:0]  lane_src;
    reg  [159:0] lane_offset;
    reg  [127:0] lane_delay;
    reg  [7:0]   lane_switch_busy;
    reg  [7:0]   lane_changing;
    wire [7:0]   switch_arm;
    wire [23:0]  switch_src;
    wire [159:0] switch_offset;

    xbar_ctrl dut (
        .clk              (clk),
        .rst              (rst),
        .marker_period    (PERIOD[15:0]),
        .next_map         (next_map),
        .arm              (arm),
        .clear            (clear),
        .pending          (pending),
        .accepted         (accepted),
        .refused          (refused),
        .busy_refused     (busy_refused),
        .refusing_lane    (refusing_lane),
        .cause            (cause),
        .lane_refused     (lane_refused),
        .bus_valid        (bus_valid),
        .bus_lane         (bus_lane),
        .bus_slot         (bus_slot),
        .bus_phase        (bus_phase),
        .bus_marker       (bus_marker),
        .marker_locked    (marker_locked),
        .lane_src         (lane_src),
        .lane_offset      (lane_offset),
        .lane_delay       (lane_delay),
        .lane_switch_busy (lane_switch_busy),
        .lane_changing    (lane_changing),
        .switch_arm       (switch_arm),
        .switch_src       (switch_src),
        .switch_offset    (switch_offset)
    );

    integer errors = 0;

    // -----------------------------------------------------------------------
    // Output lane state as the rings keep it
    // -----------------------------------------------------------------------
    // A ring is busy for busy_cycles after the arm and then takes the new
    // source, or with drop_next set keeps the old one.
    reg [7:0]   flagged;
    integer     arms;
    integer     j;
    integer     countdown [0:7];
    integer     busy_cycles;
    reg [23:0]  wanted_src;
    reg [159:0] wanted_offset;
    reg         drop_next;
    reg [7:0]   switch_arm_seen = 8'd0;

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (switch_arm[j]) begin
                countdown[j] = busy_cycles;
                wanted_src[3*j +: 3]      = switch_src[3*j +: 3];
                wanted_offset[20*j +: 20] = switch_offset[20*j +: 20];
                lane_switch_busy[j]      <= 1'b1;
            end else if (countdown[j] > 0) begin
                countdown[j] = countdown[j] - 1;
                if (countdown[j] == 0) begin
                    lane_switch_busy[j] <= 1'b0;
                    if (!drop_next) begin
                        lane_src[3*j +: 3]      <= wanted_src[3*j +: 3];
                        lane_offset[20*j +: 20] <= wanted_offset[20*j +: 20];
                    end
                end
            end
        end
        if (switch_arm != 8'd0)
            arms = arms + 1;
        switch_arm_seen = switch_arm_seen | switch_arm;
        flagged = flagged | lane_refused;
    end

    // -----------------------------------------------------------------------
    // Stimulus tasks
    // -----------------------------------------------------------------------
    // Lane i's last marker is at T = 66 * slot + phase: a tagged record.
    task automatic set_marker(input integer lane, input integer t);
        begin
            @(negedge clk);
            bus_valid  = 1'b1;
            bus_marker = 1'b1;
            bus_lane   = lane[2:0];
            bus_slot   = 16'(t / 66);
            bus_phase  = 7'(t % 66);
            @(negedge clk);
            bus_valid  = 1'b0;
            bus_marker = 1'b0;
        end
    endtask

    task automatic set_output(input integer lane, input integer source, input integer offset,
                              input integer delay);
        begin
            lane_src[3*lane +: 3]      = 3'(source);
            lane_offset[20*lane +: 20] = 20'(offset);
            lane_delay[16*lane +: 16]  = 16'(delay);
        end
    endtask

    task automatic arm_map(input [31:0] map);
        begin
            @(negedge clk);
            next_map = map;
            arm = 1'b1;
            @(negedge clk);
            arm = 1'b0;
        end
    endtask

    // records of all lanes for slots first .. last
    task automatic run_slots(input integer first, input integer last);
        integer slot, lane;
        begin
            for (slot = first; slot <= last; slot = slot + 1)
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    @(negedge clk);
                    bus_valid = 1'b1;
                    bus_lane  = lane[2:0];
                    bus_slot  = slot[15:0];
                    @(negedge clk);
                    bus_valid = 1'b0;
                end
            repeat (40) @(negedge clk);
        end
    endtask

    task automatic clear_flags;
        begin
            @(negedge clk);
            clear = 3'b111;
            @(negedge clk);
            clear = 3'b000;
            flagged = 8'd0;
        end
    endtask

    task automatic expect_outcome(input [127:0] name, input integer accept, input integer lane,
                                  input integer why, input [7:0] lanes);
        begin
            if (pending || accepted !== (accept != 0) || refused !== (accept == 0)
                || (accept == 0 && (refusing_lane !== 3'(lane) || cause !== 3'(why)))
                || flagged !== lanes) begin
                $display("FAIL %0s: pending %b accepted %b refused %b lane %0d cause %0d flagged %b",
                         name, pending, accepted, refused, refusing_lane, cause, flagged);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_offset(input [127:0] name, input integer lane, input integer source,
                                 input integer offset);
        begin
            if (lane_src[3*lane +: 3] !== 3'(source) || lane_offset[20*lane +: 20] !== 20'(offset)) begin
                $display("FAIL %0s: output %0d source %0d offset %0d, expected %0d %0d", name, lane,
                         lane_src[3*lane +: 3], $signed(lane_offset[20*lane +: 20]), source, offset);
                errors = errors + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Map armed while a lane completes the switch of the map before
    // -----------------------------------------------------------------------
    // Output lane 2 runs at D = 60,000 and the first map moves it from input
    // 2 to input 0. The second map is armed right after and is evaluated
    // while lane 2 is still busy. With drop_next clear the switch completes
    // and nothing may be refused. With drop_next set the ring gives the
    // switch up and the map before must be reported refused on lane 2.
    task automatic map_during_switch(input [127:0] name, input [31:0] second, input reg give_up);
        integer lane;
        begin
            repeat (40) @(negedge clk);
            marker_locked = 8'hFF;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                set_output(lane, lane, 0, lane == 2 ? 60000 : 0);
                set_marker(lane, 66 * 400 + 12 * lane);
            end
            clear_flags;
            busy_cycles = 3000;
            switch_arm_seen = 8'd0;

            arm_map(32'h7654_3010);
            run_slots(400 + PERIOD / 2, 400 + PERIOD / 2);
            expect_outcome({name, ", first map"}, 1, 0, 0, 8'h00);
            if (switch_arm_seen !== 8'h04 || countdown[2] == 0) begin
                $display("FAIL %0s: switches armed %b, lane 2 not busy", name, switch_arm_seen);
                errors = errors + 1;
            end
            switch_arm_seen = 8'd0;

            drop_next = give_up;
            arm_map(second);
            run_slots(400 + PERIOD / 2, 400 + PERIOD / 2);
            if (second[10:8] == 3'd2) begin
                if (pending || !accepted || refused || switch_arm_seen !== 8'h02) begin
                    $display("FAIL %0s: second map not taken at once, pending %b accepted %b refused %b armed %b",
                             name, pending, accepted, refused, switch_arm_seen);
                    errors = errors + 1;
                end
            end else if (!pending || refused || switch_arm_seen !== 8'h00) begin
                $display("FAIL %0s: second map not left pending, pending %b refused %b armed %b",
                         name, pending, refused, switch_arm_seen);
                errors = errors + 1;
            end

            // lane 2 ends its switch, or gives it up
            while (countdown[1] != 0 || countdown[2] != 0)
                @(negedge clk);
            repeat (8) @(negedge clk);
            drop_next = 1'b0;
            if (give_up) begin
                if (!refused || refusing_lane !== 3'd2 || cause !== 3'd1 || flagged !== 8'h04) begin
                    $display("FAIL %0s: give-up not reported, refused %b lane %0d cause %0d flagged %b",
                             name, refused, refusing_lane, cause, flagged);
                    errors = errors + 1;
                end
                expect_offset({name, ", lane 2 kept"}, 2, 2, 0);
            end else begin
                if (refused || flagged !== 8'h00) begin
                    $display("FAIL %0s: completed switch reported, refused %b lane %0d cause %0d flagged %b",
                             name, refused, refusing_lane, cause, flagged);
                    errors = errors + 1;
                end
                expect_offset({name, ", lane 2 switched"}, 2, 0, 24);
            end
            if (second[10:8] == 3'd2)
                expect_offset({name, ", lane 1"}, 1, 0, 12);

            // the second map at the next middle, when it was left pending
            if (second[10:8] != 3'd2) begin
                clear_flags;
                switch_arm_seen = 8'd0;
                run_slots(400 + PERIOD / 2, 400 + PERIOD / 2);
                expect_outcome({name, ", second map"}, 1, 0, 0, 8'h00);
                while (countdown[1] != 0 || countdown[2] != 0)
                    @(negedge clk);
                repeat (8) @(negedge clk);
                expect_offset({name, ", lane 1"}, 1, 0, 12);
                expect_offset({name, ", lane 2"}, 2, 3, -12);
            end
            busy_cycles = 12;
            clear_flags;
        end
    endtask

    // -----------------------------------------------------------------------
    // Scenarios
    // -----------------------------------------------------------------------
    integer base;
    integer arms_before;

    initial begin
        rst = 1'b1;
        next_map = 32'h7654_3210;
        arm = 1'b0;
        clear = 3'b000;
        bus_valid = 1'b0;
        bus_lane = 0;
        bus_slot = 0;
        marker_locked = 8'h00;
        bus_phase = 0;
        bus_marker = 1'b0;
        lane_switch_busy = 8'd0;
        lane_changing = 8'd0;
        flagged = 8'd0;
        arms = 0;
        busy_cycles = 12;
        drop_next = 1'b0;
        for (j = 0; j < 8; j = j + 1) begin
            set_output(j, j, 0, 0);
            countdown[j] = 0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // no marker-locked lane: the map waits
        base = 66 * 200;
        for (j = 0; j < 8; j = j + 1)
            set_marker(j, base + 10 * j);
        arm_map(32'h7654_3201);
        run_slots(200, 200 + PERIOD);
        if (!pending || accepted || refused) begin
            $display("FAIL no lock: pending %b accepted %b refused %b", pending, accepted, refused);
            errors = errors + 1;
        end

        // evaluated only at the middle of the reference interval, inside the window
        marker_locked = 8'h7F;
        set_marker(0, base);
        set_marker(1, base + 128);
        arms_before = arms;
        run_slots(201, 200 + PERIOD / 2 - 1);
        if (!pending || arms != arms_before) begin
            $display("FAIL evaluated before the middle of the interval");
            errors = errors + 1;
        end
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("inside", 1, 0, 0, 8'h00);
        expect_offset("inside", 0, 1, -128);
        expect_offset("inside", 1, 0, 128);
        clear_flags;

        // back, then one bit beyond the lower bound
        arm_map(32'h7654_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("back", 1, 0, 0, 8'h00);
        expect_offset("back", 0, 0, 0);
        expect_offset("back", 1, 1, 0);
        clear_flags;
        set_marker(1, base + 129);
        arm_map(32'h7654_3201);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("below", 0, 0, 2, 8'h01);
        expect_offset("below", 0, 0, 0);
        clear_flags;

        // upper bound with the largest delay
        set_output(2, 2, 0, 65535);
        set_marker(2, base);
        set_marker(3, base - (`DT_MAX - 65535));
        arm_map(32'h7654_3310);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("at top", 1, 0, 0, 8'h00);
        expect_offset("at top", 2, 3, `DT_MAX - 65535);
        clear_flags;
        set_output(2, 2, 0, 65535);
        set_marker(3, base - (`DT_MAX - 65535) - 1);
        arm_map(32'h7654_3310);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("above", 0, 2, 3, 8'h04);
        expect_offset("above", 2, 2, 0);
        clear_flags;
        set_output(2, 2, 0, 0);

        // unlocked new source, and several failing lanes
        arm_map(32'h7657_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("unlocked", 0, 4, 1, 8'h10);
        clear_flags;
        set_marker(1, base + 300);
        arm_map(32'h7657_3201);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("two lanes", 0, 0, 2, 8'h11);
        expect_offset("two lanes", 1, 1, 0);
        clear_flags;
        set_marker(1, base + 128);

        // accumulated offset over two maps
        set_marker(5, base);
        set_marker(6, base + 100);
        set_marker(4, base + 150);
        arm_map(32'h7664_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("first map", 1, 0, 0, 8'h00);
        expect_offset("first map", 5, 6, -100);
        clear_flags;
        arm_map(32'h7645_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("second map", 0, 5, 2, 8'h20);
        expect_offset("second map", 5, 6, -100);
        clear_flags;
        set_marker(4, base + 120);
        arm_map(32'h7645_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("second map inside", 1, 0, 0, 8'h00);
        expect_offset("second map inside", 5, 4, -120);
        clear_flags;

        // second arm while pending, then clear
        arm_map(32'h7654_3210);
        arm_map(32'h0123_4567);
        if (!busy_refused || !pending) begin
            $display("FAIL busy: busy %b pending %b", busy_refused, pending);
            errors = errors + 1;
        end
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2);
        expect_outcome("after busy", 1, 0, 0, 8'h00);
        expect_offset("after busy", 5, 5, 0);
        clear_flags;
        if (busy_refused || accepted || refused) begin
            $display("FAIL flags not cleared");
            errors = errors + 1;
        end

        // a new reference lane when lane 0 loses lock
        marker_locked = 8'h7E;
        set_marker(1, base + 5 * 66);
        arm_map(32'h7654_3210);
        run_slots(200 + PERIOD / 2, 200 + PERIOD / 2 + 4);
        if (!pending) begin
            $display("FAIL evaluated at lane 0's middle");
            errors = errors + 1;
        end
        run_slots(205 + PERIOD / 2, 205 + PERIOD / 2);
        expect_outcome("reference lane 1", 1, 0, 0, 8'h00);

        // a step or ramp pending on a changing lane refuses the map (cause 4),
        // after the window causes of the same lane
        clear_flags;
        set_marker(1, base + 5 * 66 + 30);
        set_marker(2, base + 5 * 66 + 60);
        lane_changing = 8'b0000_0100;
        arm_map(32'h7654_3120);
        run_slots(205 + PERIOD / 2, 205 + PERIOD / 2);
        expect_outcome("stepping", 0, 2, 4, 8'h04);
        clear_flags;
        set_marker(2, base + 5 * 66 + 300);
        lane_changing = 8'b0000_0110;
        arm_map(32'h7654_3120);
        run_slots(205 + PERIOD / 2, 205 + PERIOD / 2);
        expect_outcome("below before stepping", 0, 1, 2, 8'h06);
        lane_changing = 8'd0;

        // a ring that gives the switch up turns the acceptance into a refusal
        clear_flags;
        drop_next = 1'b1;
        set_marker(2, base + 5 * 66 + 30);
        arm_map(32'h7654_3120);
        run_slots(205 + PERIOD / 2, 205 + PERIOD / 2);
        expect_outcome("given up", 0, 1, 1, 8'h06);
        expect_offset("given up", 1, 1, 0);
        drop_next = 1'b0;

        // a map left pending while lane 2 completes a long switch
        map_during_switch("other source", 32'h7654_3300, 0);
        map_during_switch("mapped source", 32'h7654_3200, 0);
        map_during_switch("given up", 32'h7654_3300, 1);

        if (errors == 0)
            $display("PASS tb_xbar_ctrl");
        else
            $display("FAIL tb_xbar_ctrl: %0d errors", errors);
        $finish;
    end

endmodule
