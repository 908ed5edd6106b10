// ============================================================================
// tb_tx_direction.sv - transmit direction against the pin timing rule
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_tx_direction;

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------
    // Input bit T starts at the input pins at T0 + 2T ns. rx_sclk rises at
    // the centre of every fourth bit and tx_eclk at even bit boundaries. In
    // the usual CLKDIVF phase tx_sclk rises 7 ns after rx_sclk, and
    // pll_clkos rises 1 ns after rx_sclk.
    localparam real T0       = 100.0;
    localparam int  FIRST    = 30;         // first slot with core words
    localparam int  LAST     = 150;        // last slot with core words
    localparam int  LEAD     = 200;        // usual write lead in bits
    localparam int  BITS     = 66 * 400;   // bits captured in fallback
    localparam int  CHECKED  = 66 * (LAST + 2);
    localparam int  PERIOD   = 64;         // rx_sclk cycles between strobes

    // special slots
    localparam int  OMIT     = 50;         // lanes 3 and 6 never get this word
    localparam int  LATE     = 60;         // lane 1 gets it after its fetch
    localparam int  TIGHT    = 70;         // lane 7 just before the deadline
    localparam int  MISSED   = 72;         // lane 7 clearly after the deadline
    localparam int  CORE_RST = 90;         // core reset just before its fetch
    localparam int  RESTART  = 110;        // transmitter restart before this slot
    localparam int  WRONG_K  = 2560;       // rx_sclk edge of the wrong strobe
    localparam int  BURST    = 20;         // lane 5 words after LAST, sent at once

    string name;
    bit alt_phase;
    bit fallback_run;
    bit restart_run;
    bit sweep_run;
    int errors;

    function automatic real t_in(input longint bit_index);
        t_in = T0 + 2.0 * bit_index;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic rx_sclk   = 1'b0;
    logic tx_eclk   = 1'b0;
    logic tx_sclk   = 1'b0;
    logic pll_clkos = 1'b0;
    logic core_clk  = 1'b0;
    logic divider_rst = 1'b1;

    initial begin
        #(T0 + 1.0);
        forever begin rx_sclk = 1'b1; #4.0; rx_sclk = 1'b0; #4.0; end
    end

    initial forever begin tx_eclk = 1'b1; #2.0; tx_eclk = 1'b0; #2.0; end

    initial begin
        #6.0;
        forever begin pll_clkos = 1'b1; #4.0; pll_clkos = 1'b0; #4.0; end
    end

    initial begin
        #3.0;
        forever begin core_clk = 1'b1; #5.0; core_clk = 1'b0; #5.0; end
    end

    // CLKDIVF stand-in: the first tx_eclk rising edge after release raises
    // tx_sclk. The usual phase rises at T0 + 8 + 8k ns (4 mod 8).
    always @(posedge tx_eclk)
        tx_sclk <= divider_rst ? 1'b0 : !tx_sclk;

    task automatic start_divider(input bit other);
        real now_mod;
        begin
            divider_rst = 1'b1;
            repeat (3) @(posedge tx_eclk);
            now_mod = $realtime - 8.0 * $floor($realtime / 8.0);
            // now on a rising tx_eclk edge at 0 or 4 mod 8
            if ((now_mod < 2.0) == other)
                @(posedge tx_eclk);
            #1.0;
            divider_rst = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic        core_rst = 1'b1;
    logic        word_valid = 1'b0;
    logic [2:0]  word_lane = 3'd0;
    logic [15:0] word_slot = 16'd0;
    logic [65:0] word_data = 66'd0;
    wire  [7:0]  underflow;
    logic [7:0]  underflow_clear = 8'd0;
    logic [15:0] marker_period = 16'd16384;
    logic        tx_rst = 1'b1;
    logic        fallback = 1'b0;
    logic        tb_strobe = 1'b0;
    logic [31:0] tb_slot = 32'd0;
    logic [6:0]  tb_offset = 7'd0;
    wire         phase_alt;
    wire         tb_loaded;
    wire         tb_mismatch;
    wire  [7:0]  data_pad;
    wire         clk_pad;

    tx_direction dut (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .word_valid      (word_valid),
        .word_lane       (word_lane),
        .word_slot       (word_slot),
        .word_data       (word_data),
        .underflow       (underflow),
        .underflow_clear (underflow_clear),
        .marker_period   (marker_period),
        .tx_eclk         (tx_eclk),
        .tx_sclk         (tx_sclk),
        .tx_rst          (tx_rst),
        .pll_clkos       (pll_clkos),
        .fallback        (fallback),
        .tb_strobe       (tb_strobe),
        .tb_slot         (tb_slot),
        .tb_offset       (tb_offset),
        .phase_alt       (phase_alt),
        .tb_loaded       (tb_loaded),
        .tb_mismatch     (tb_mismatch),
        .data_pad        (data_pad),
        .clk_pad         (clk_pad)
    );

    // ------------------------------------------------------------------------
    // Time-base link
    // ------------------------------------------------------------------------
    // V is the T of the bit centred on the pins at the rx_sclk edge that
    // raises the strobe: 4k at edge k. It is set half a period ahead.
    longint rx_edge = 0;

    always @(posedge rx_sclk) begin
        longint value;
        if (rx_edge % PERIOD == PERIOD / 2) begin
            value = 4 * (rx_edge + PERIOD / 2);
            if (rx_edge + PERIOD / 2 == WRONG_K && !sweep_run)
                value = value + 4;
            tb_slot   <= value / 66;
            tb_offset <= value % 66;
        end
        tb_strobe <= (rx_edge % PERIOD == 0) && rx_edge > 0;
        rx_edge   <= rx_edge + 1;
    end

    // ------------------------------------------------------------------------
    // Word contents
    // ------------------------------------------------------------------------
    function automatic [65:0] word_of(input int lane, input int m);
        logic [31:0] a, b, c;
        begin
            a = (m * 32'h9E3779B1) ^ (lane * 32'h85EBCA6B) ^ 32'h5bd1e995;
            b = {a[15:0], a[31:16]} * 32'hC2B2AE35 + m;
            c = (a ^ b) * 32'h27D4EB2F + lane;
            word_of = {c[1:0], b, a};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Core writer
    // ------------------------------------------------------------------------
    // Writes are issued in time order, one per core_clk cycle, driven on the
    // falling edge so the rising edge samples them cleanly.
    localparam int MAXW = 8 * (LAST + 8) + BURST;
    real    write_time [0:MAXW-1];
    int     write_lane [0:MAXW-1];
    int     write_slot [0:MAXW-1];
    int     write_count = 0;
    bit     expect_core [0:LAST+1][0:7];
    bit     dont_care   [0:LAST+1][0:7];

    function automatic real deadline(input int m);
        deadline = t_in(66 * m + 16);
    endfunction

    task automatic plan(input real when, input int lane, input int m);
        int i;
        begin
            i = write_count;
            while (i > 0 && write_time[i-1] > when) begin
                write_time[i] = write_time[i-1];
                write_lane[i] = write_lane[i-1];
                write_slot[i] = write_slot[i-1];
                i = i - 1;
            end
            write_time[i] = when;
            write_lane[i] = lane;
            write_slot[i] = m;
            write_count = write_count + 1;
        end
    endtask

    real core_rst_at;

    // Words of one lane are written in increasing slot order, so a delayed
    // word delays the words after it.
    task automatic build_plan;
        int m, lane;
        real when;
        real last_time [0:7];
        begin
            for (lane = 0; lane < 8; lane++)
                last_time[lane] = 0.0;
            // between the fetches of slots CORE_RST - 1 and CORE_RST
            core_rst_at = t_in(66 * CORE_RST + 10);
            for (m = FIRST; m <= LAST; m++) begin
                for (lane = 0; lane < 8; lane++) begin
                    when = t_in(66 * m + 66 - LEAD) + 10.0 * lane;
                    expect_core[m][lane] = 1'b1;
                    dont_care[m][lane]   = 1'b0;
                    if (m == OMIT && (lane == 3 || lane == 6)) begin
                        expect_core[m][lane] = 1'b0;
                        continue;
                    end
                    if (m == LATE && lane == 1) begin
                        when = t_in(66 * m + 50);
                        expect_core[m][lane] = 1'b0;
                    end
                    if (m == TIGHT && lane == 7)
                        when = deadline(m) - 20.0;
                    if (m == MISSED && lane == 7) begin
                        when = deadline(m) + 60.0;
                        expect_core[m][lane] = 1'b0;
                    end
                    // words still queued at the core reset are discarded
                    if (when < core_rst_at && m >= CORE_RST)
                        expect_core[m][lane] = 1'b0;
                    if (m == CORE_RST + 3 && lane == 0)
                        when = core_rst_at + 30.0;
                    else if (m == CORE_RST + 3 && lane == 1) begin
                        when = core_rst_at + 10.0;
                        expect_core[m][lane] = 1'b0;
                    end else if (when >= core_rst_at && when < core_rst_at + 40.0) begin
                        when = core_rst_at + 40.0 + 10.0 * lane;
                    end
                    if (restart_run && m >= RESTART - 2 && m < RESTART + 12)
                        dont_care[m][lane] = 1'b1;
                    if (fallback_run)
                        expect_core[m][lane] = 1'b0;
                    if (when < last_time[lane] + 10.0)
                        when = last_time[lane] + 10.0;
                    last_time[lane] = when;
                    plan(when, lane, m);
                end
            end
            // 16 entries cannot hold three queued words and twenty more
            for (m = LAST + 1; m <= LAST + BURST; m++)
                plan(last_time[5] + 10.0 * (m - LAST), 5, m);
        end
    endtask

    initial begin : writer
        int i;
        #1;
        wait (write_count > 0);
        for (i = 0; i < write_count; i++) begin
            while ($realtime < write_time[i])
                @(negedge core_clk);
            if ($realtime > write_time[i] + 25.0)
                $display("note: write %0d/%0d issued %0.1f ns late", write_slot[i], write_lane[i],
                         $realtime - write_time[i]);
            word_valid = 1'b1;
            word_lane  = write_lane[i];
            word_slot  = write_slot[i];
            word_data  = word_of(write_lane[i], write_slot[i]);
            @(negedge core_clk);
            word_valid = 1'b0;
        end
    end

    // core reset for three cycles, writes one and three cycles in
    initial begin : core_reset
        #1;
        wait (write_count > 0);
        while ($realtime < core_rst_at)
            @(negedge core_clk);
        core_rst = 1'b1;
        repeat (3) @(negedge core_clk);
        core_rst = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Output capture
    // ------------------------------------------------------------------------
    // Output position n is on the pins while input bit n + 66 is.
    // The forwarded clock must rise in the middle of even output bits and
    // fall in the middle of odd ones.
    logic [7:0] captured [0:BITS-1];
    bit         clock_ok [0:BITS-1];
    int         capture_bits;
    bit         capture_done = 1'b0;

    initial begin : capture
        int n;
        logic level;
        #1;
        for (n = 0; n < capture_bits; n++) begin
            #(t_in(n + 66) + 0.8 - $realtime);
            level = clk_pad;
            #0.2;
            captured[n] = data_pad;
            #0.2;
            clock_ok[n] = (level === n[0]) && (clk_pad === !n[0]);
        end
        capture_done = 1'b1;
    end

    task automatic check_clock;
        int n, bad;
        begin
            bad = 0;
            for (n = 66 * FIRST; n < capture_bits; n++) begin
                if (restart_run && n >= 66 * (RESTART - 2) && n < 66 * (RESTART + 12))
                    continue;
                if (!clock_ok[n]) begin
                    bad++;
                    if (bad <= 3)
                        $display("FAIL forwarded clock has no edge in the middle of output bit %0d", n);
                end
            end
            errors += bad;
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    function automatic [65:0] block_at(input int lane, input int m);
        int i;
        begin
            for (i = 0; i < 66; i++)
                block_at[i] = captured[66 * m + i][lane];
        end
    endfunction

    function automatic [65:0] without_lane(input [65:0] block);
        without_lane = {block[65:50], 8'd0, block[41:18], 8'd0, block[9:0]};
    endfunction

    task automatic check_slots;
        int m, lane, bad;
        logic [65:0] seen;
        begin
            bad = 0;
            for (m = FIRST; m <= LAST; m++) begin
                for (lane = 0; lane < 8; lane++) begin
                    seen = block_at(lane, m);
                    if (dont_care[m][lane]) begin
                    end else if (expect_core[m][lane]) begin
                        if (seen !== word_of(lane, m)) begin
                            bad++;
                            if (bad <= 10)
                                $display("FAIL slot %0d lane %0d: got %h want %h", m, lane, seen,
                                         word_of(lane, m));
                        end
                    end else if (seen === word_of(lane, m)) begin
                        bad++;
                        $display("FAIL slot %0d lane %0d: core word sent although not due", m, lane);
                    end else if (seen[1:0] !== 2'b01) begin
                        bad++;
                        $display("FAIL slot %0d lane %0d: substitute is not a control block (%h)",
                                 m, lane, seen);
                    end
                end
            end
            if (!fallback_run && without_lane(block_at(3, OMIT)) !== without_lane(block_at(6, OMIT))) begin
                bad++;
                $display("FAIL slot %0d: idle words of lanes 3 and 6 differ", OMIT);
            end
            errors += bad;
        end
    endtask

    task automatic expect_flags(input [7:0] want, input string when);
        begin
            if (underflow !== want) begin
                errors++;
                $display("FAIL underflow flags %b, want %b (%s)", underflow, want, when);
            end
        end
    endtask

    task automatic clear_flags;
        begin
            @(negedge core_clk);
            underflow_clear = 8'hFF;
            @(negedge core_clk);
            underflow_clear = 8'h00;
            @(negedge core_clk);
        end
    endtask

    task automatic wait_pin(input int m);
        #(t_in(66 * m + 66) - $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Restart sweep
    // ------------------------------------------------------------------------
    // The transmit reset is released 0 to 63 tx_sclk cycles after a strobe
    // launch, so that over one sweep the first strobe seen after a restart
    // falls in every cycle around the rise of phase_ready. The time base is
    // read inside the transmitter and must stand at the same place against T
    // after every restart, in both CLKDIVF phases.
    int     sweep_delay;
    int     sweep_together [0:1];
    int     sweep_together_at [0:1];
    longint sweep_reference;
    bit     sweep_referenced = 1'b0;
    bit     ready_last = 1'b0;

    // strobe_seen and phase_ready rising on the same edge
    always @(negedge tx_sclk) begin
        if (sweep_run && dut.timebase.phase_ready && !ready_last &&
            dut.timebase.strobe_seen && !dut.timebase.strobe_last) begin
            sweep_together[dut.timebase.phase_alt]++;
            sweep_together_at[dut.timebase.phase_alt] = sweep_delay;
        end
        ready_last <= dut.timebase.phase_ready;
    end

    task automatic restart_after_strobe(input bit other, input int delay);
        begin
            tx_rst = 1'b1;
            #100.0;
            start_divider(other);
            repeat (4) @(posedge tx_sclk);
            do @(posedge rx_sclk); while (rx_edge % PERIOD != 0);
            repeat (delay + 1) @(posedge tx_sclk);
            #1.0;
            tx_rst = 1'b0;
        end
    endtask

    task automatic check_restart(input bit other, input int delay);
        longint position;
        string phase_name;
        int cycles;
        begin
            phase_name = other ? "other" : "usual";
            cycles = 0;
            while (tb_loaded !== 1'b1 && cycles < 3 * PERIOD) begin
                @(negedge tx_sclk);
                cycles++;
            end

            // bit position of the count against T at the last rising edge
            @(negedge tx_sclk);
            position = 66 * longint'(dut.timebase.slot) + longint'(dut.timebase.offset) -
                       longint'(($realtime - 4.0 - T0) / 2.0);
            if (tb_loaded !== 1'b1) begin
                errors++;
                $display("FAIL %s phase, delay %0d: time base not loaded", phase_name, delay);
            end else if (!sweep_referenced) begin
                sweep_reference  = position;
                sweep_referenced = 1'b1;
            end else if (position != sweep_reference) begin
                errors++;
                $display("FAIL %s phase, delay %0d: time base %0d bits off the first load",
                         phase_name, delay, position - sweep_reference);
            end
            if (phase_alt !== other) begin
                errors++;
                $display("FAIL %s phase, delay %0d: phase_alt %b", phase_name, delay, phase_alt);
            end

            // one later strobe compared with the count
            #(8.0 * PERIOD + 100.0);
            if (tb_mismatch !== 1'b0) begin
                errors++;
                $display("FAIL %s phase, delay %0d: tb_mismatch set by a later strobe", phase_name, delay);
            end
        end
    endtask

    task automatic sweep_restarts;
        begin
            sweep_together = '{0, 0};
            sweep_delay = -1;
            check_restart(1'b0, sweep_delay);
            for (sweep_delay = 0; sweep_delay < PERIOD; sweep_delay++) begin
                restart_after_strobe(1'b1, sweep_delay);
                check_restart(1'b1, sweep_delay);
                restart_after_strobe(1'b0, sweep_delay);
                check_restart(1'b0, sweep_delay);
            end

            // the sweep must reach the case in the other phase
            $display("sweep: %0d restarts, strobe_seen rose with phase_ready %0d times in the usual phase %s",
                     2 * PERIOD, sweep_together[0],
                     $sformatf("(delay %0d) and %0d times in the other (delay %0d)",
                               sweep_together_at[0], sweep_together[1], sweep_together_at[1]));
            if (sweep_together[1] == 0) begin
                errors++;
                $display("FAIL sweep: strobe_seen never rose with phase_ready in the other phase");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer period_arg;

    initial begin : sequence_main
        alt_phase    = $test$plusargs("alt");
        fallback_run = $test$plusargs("fallback");
        restart_run  = $test$plusargs("restart");
        sweep_run    = $test$plusargs("sweep");
        errors = 0;
        capture_bits = fallback_run ? BITS : CHECKED;
        fallback = fallback_run;
        if (fallback_run) begin
            marker_period = 16'd128;
            if ($value$plusargs("period=%d", period_arg))
                marker_period = period_arg[15:0];
        end
        build_plan();

        #150.0;
        core_rst = 1'b0;
        start_divider(alt_phase);
        repeat (4) @(posedge tx_sclk);
        tx_rst = 1'b0;

        repeat (40) @(posedge tx_sclk);
        if (phase_alt !== alt_phase) begin
            errors++;
            $display("FAIL phase_alt %b, want %b", phase_alt, alt_phase);
        end

        if (sweep_run) begin
            sweep_restarts();
            if (errors == 0)
                $display("PASS tb_tx_direction sweep");
            else
                $display("FAIL tb_tx_direction sweep: %0d errors", errors);
            $finish;
        end

        wait_pin(FIRST);
        if (tb_loaded !== !fallback_run || tb_mismatch !== 1'b0) begin
            errors++;
            $display("FAIL time base loaded %b mismatch %b", tb_loaded, tb_mismatch);
        end
        clear_flags();

        wait_pin(OMIT + 2);
        expect_flags(fallback_run ? 8'h00 : 8'b0100_1000, "after omitted words");
        clear_flags();
        wait_pin(LATE + 2);
        expect_flags(fallback_run ? 8'h00 : 8'b0000_0010, "after a late word");
        clear_flags();
        wait_pin(TIGHT + 1);
        expect_flags(8'h00, "after a word at the deadline");
        wait_pin(MISSED + 2);
        expect_flags(fallback_run ? 8'h00 : 8'b1000_0000, "after a missed deadline");
        clear_flags();

        wait_pin(CORE_RST + 8);
        expect_flags(fallback_run ? 8'h00 : 8'hFF, "after the core reset");
        clear_flags();

        if (restart_run) begin
            wait_pin(RESTART - 2);
            tx_rst = 1'b1;
            #100.0;
            start_divider(!alt_phase);
            repeat (4) @(posedge tx_sclk);
            tx_rst = 1'b0;
            repeat (40) @(posedge tx_sclk);
            if (phase_alt !== !alt_phase) begin
                errors++;
                $display("FAIL phase_alt %b after restart, want %b", phase_alt, !alt_phase);
            end
            wait_pin(RESTART + 13);
            clear_flags();
        end

        wait_pin(LAST - 3);
        expect_flags(8'h00, "steady traffic");
        #(t_in(66 * LAST + 40) - $realtime);
        expect_flags(fallback_run ? 8'h00 : 8'b0010_0000, "after a burst beyond the FIFO depth");
        if (!fallback_run && tb_mismatch !== 1'b0) begin
            errors++;
            $display("FAIL tb_mismatch before the wrong strobe");
        end

        #(t_in(4 * WRONG_K + 200) - $realtime);
        if (!fallback_run && tb_mismatch !== 1'b1) begin
            errors++;
            $display("FAIL tb_mismatch not set by a strobe 4 bits off");
        end
        if (^data_pad === 1'bx || ^underflow === 1'bx || ^{phase_alt, tb_loaded, tb_mismatch} === 1'bx) begin
            errors++;
            $display("FAIL unknown value on an output");
        end

        // In fallback the blocks are not aligned to slots, so the stream is
        // checked outside.
        wait (capture_done);
        check_clock();
        if (fallback_run)
            dump_streams();
        else
            check_slots();

        name = "tb_tx_direction";
        if (alt_phase)    name = {name, " alt"};
        if (restart_run)  name = {name, " restart"};
        if (fallback_run) name = {name, " fallback"};
        if (errors == 0)
            $display("PASS %s", name);
        else
            $display("FAIL %s: %0d errors", name, errors);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Stream dump for the idle checker
    // ------------------------------------------------------------------------
    task automatic dump_streams;
        int fd, lane, n;
        string path;
        begin
            if (!$value$plusargs("dump=%s", path))
                path = "idle_streams.txt";
            fd = $fopen(path, "w");
            for (lane = 0; lane < 8; lane++) begin
                for (n = 0; n < capture_bits; n++)
                    $fwrite(fd, "%b", captured[n][lane]);
                $fwrite(fd, "\n");
            end
            $fclose(fd);
        end
    endtask

    // 128 restarts of at most 2.5 us each
    initial begin
        if ($test$plusargs("sweep"))
            #400000.0;
        else
            #(t_in(BITS + 3000));
        $display("FAIL tb_tx_direction: time-out");
        $finish;
    end

endmodule

`default_nettype wire
