(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.rxa.crossing.wr_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.crossing.wr_gray_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.rxa.crossing.mem.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.rec_slot_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.busy_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.crossing.rd_bin_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.rxa.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.lock_sync.stage_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxa.crossing.rd_gray_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.rxa.crossing.rd_gray_meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.supervisor.base_rst_req_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.rxa.base_reset.chain_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxa_global/CLKO shell.ab_link.tb_strobe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.timebase.capture_fall_strobe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_pll/CLKOS shell.txb.timebase.phase_sample_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.timebase.phase_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txb.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txb.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txb.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txb.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/WCK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txb.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.registers.marker_period_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.period_meta_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.rxb.crossing.wr_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.crossing.wr_gray_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.rxb.crossing.mem.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.rec_slot_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.busy_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.crossing.rd_bin_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.rxb.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.lock_sync.stage_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.rxb.crossing.rd_gray_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.rxb.crossing.rd_gray_meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.rxb.base_reset.chain_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.rxb_global/CLKO shell.ba_link.tb_strobe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.timebase.capture_fall_strobe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_pll/CLKOS shell.txa.timebase.phase_sample_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.timebase.phase_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txa.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txa.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txa.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txa.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/WCK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.txa.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.period_meta_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO shell.bridge.command_fifo.wr_gray_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.bridge.command_fifo.wr_gray_meta_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.bridge.command_fifo.rd_gray_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO shell.bridge.command_fifo.rd_gray_meta_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.bridge.response_fifo.wr_gray_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO shell.bridge.response_fifo.wr_gray_meta_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO shell.bridge.response_fifo.rd_gray_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO shell.bridge.response_fifo.rd_gray_meta_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.stats.count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.stats.total_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.rxa.crossing.wr_gray_TRELLIS_FF_Q/Q shell.rxa.crossing.wr_gray_meta_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT shell.rxa.crossing.rd_bin_TRELLIS_FF_Q/Q shell.rxa.crossing.mem.0.0\$DPRAM_COMB0/A (400:400:400) (400:400:400))
        (INTERCONNECT shell.rxa.crossing.mem.0.0\$DPRAM_COMB0/F shell.rxa.rec_slot_TRELLIS_FF_Q_5/DI (118:118:118) (118:118:118))
        (INTERCONNECT shell.rxa.crossing.mem.0.0\$DPRAM_COMB0/F shell.rxa.busy_TRELLIS_FF_Q/DI (150:150:150) (150:150:150))
        (INTERCONNECT shell.rxa.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q/Q shell.rxa.lock_sync.stage_TRELLIS_FF_Q_3/M (900:900:900) (900:900:900))
        (INTERCONNECT shell.rxa.crossing.rd_gray_TRELLIS_FF_Q_1/Q shell.rxa.crossing.rd_gray_meta_TRELLIS_FF_Q_1/M (800:800:800) (800:800:800))
        (INTERCONNECT shell.supervisor.base_rst_req_TRELLIS_FF_Q/Q shell.rxa.base_reset.chain_TRELLIS_FF_Q/LSR (1500:1500:1500) (1500:1500:1500))
        (INTERCONNECT shell.ab_link.tb_strobe_TRELLIS_FF_Q/Q shell.txb.timebase.capture_fall_strobe_TRELLIS_FF_Q/M (1100:1100:1100) (1100:1100:1100))
        (INTERCONNECT shell.clocks.txb_global/CLKO shell.txb.timebase.phase_sample_reg/M (0:0:0) (0:0:0))
        (INTERCONNECT shell.txb.timebase.phase_sample_reg/Q shell.txb.timebase.phase_meta_TRELLIS_FF_Q/M (369:369:369) (369:369:369))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q/Q shell.txb.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q/M (600:600:600) (600:600:600))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q/Q shell.txb.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1/M (1200:1200:1200) (1200:1200:1200))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2/Q shell.txb.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2/M (650:650:650) (650:650:650))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/F shell.txb.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4/DI (118:118:118) (118:118:118))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/F shell.txb.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q/DI (150:150:150) (150:150:150))
        (INTERCONNECT shell.txb.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q/Q shell.txb.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q/M (750:750:750) (750:750:750))
        (INTERCONNECT shell.registers.marker_period_TRELLIS_FF_Q_3/Q shell.txb.period_lut/A (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT shell.txb.period_lut/F shell.txb.period_meta_TRELLIS_FF_Q_3/DI (500:500:500) (500:500:500))
        (INTERCONNECT shell.rxb.crossing.wr_gray_TRELLIS_FF_Q/Q shell.rxb.crossing.wr_gray_meta_TRELLIS_FF_Q/M (700:700:700) (700:700:700))
        (INTERCONNECT shell.rxb.crossing.rd_bin_TRELLIS_FF_Q/Q shell.rxb.crossing.mem.0.0\$DPRAM_COMB0/A (400:400:400) (400:400:400))
        (INTERCONNECT shell.rxb.crossing.mem.0.0\$DPRAM_COMB0/F shell.rxb.rec_slot_TRELLIS_FF_Q_5/DI (118:118:118) (118:118:118))
        (INTERCONNECT shell.rxb.crossing.mem.0.0\$DPRAM_COMB0/F shell.rxb.busy_TRELLIS_FF_Q/DI (150:150:150) (150:150:150))
        (INTERCONNECT shell.rxb.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q/Q shell.rxb.lock_sync.stage_TRELLIS_FF_Q_3/M (900:900:900) (900:900:900))
        (INTERCONNECT shell.rxb.crossing.rd_gray_TRELLIS_FF_Q_1/Q shell.rxb.crossing.rd_gray_meta_TRELLIS_FF_Q_1/M (800:800:800) (800:800:800))
        (INTERCONNECT shell.supervisor.base_rst_req_TRELLIS_FF_Q/Q shell.rxb.base_reset.chain_TRELLIS_FF_Q/LSR (1500:1500:1500) (1500:1500:1500))
        (INTERCONNECT shell.ba_link.tb_strobe_TRELLIS_FF_Q/Q shell.txa.timebase.capture_fall_strobe_TRELLIS_FF_Q/M (1100:1100:1100) (1100:1100:1100))
        (INTERCONNECT shell.clocks.txa_global/CLKO shell.txa.timebase.phase_sample_reg/M (0:0:0) (0:0:0))
        (INTERCONNECT shell.txa.timebase.phase_sample_reg/Q shell.txa.timebase.phase_meta_TRELLIS_FF_Q/M (369:369:369) (369:369:369))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q/Q shell.txa.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q/M (600:600:600) (600:600:600))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q/Q shell.txa.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1/M (1200:1200:1200) (1200:1200:1200))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2/Q shell.txa.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2/M (650:650:650) (650:650:650))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/F shell.txa.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4/DI (118:118:118) (118:118:118))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1/F shell.txa.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q/DI (150:150:150) (150:150:150))
        (INTERCONNECT shell.txa.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q/Q shell.txa.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q/M (750:750:750) (750:750:750))
        (INTERCONNECT shell.registers.marker_period_TRELLIS_FF_Q_3/Q shell.txa.period_lut/A (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT shell.txa.period_lut/F shell.txa.period_meta_TRELLIS_FF_Q_3/DI (500:500:500) (500:500:500))
        (INTERCONNECT shell.bridge.command_fifo.wr_gray_TRELLIS_FF_Q_4/Q shell.bridge.command_fifo.wr_gray_meta_TRELLIS_FF_Q_4/M (850:850:850) (850:850:850))
        (INTERCONNECT shell.bridge.command_fifo.rd_gray_TRELLIS_FF_Q_4/Q shell.bridge.command_fifo.rd_gray_meta_TRELLIS_FF_Q_4/M (850:850:850) (850:850:850))
        (INTERCONNECT shell.bridge.response_fifo.wr_gray_TRELLIS_FF_Q_4/Q shell.bridge.response_fifo.wr_gray_meta_TRELLIS_FF_Q_4/M (850:850:850) (850:850:850))
        (INTERCONNECT shell.bridge.response_fifo.rd_gray_TRELLIS_FF_Q_4/Q shell.bridge.response_fifo.rd_gray_meta_TRELLIS_FF_Q_4/M (850:850:850) (850:850:850))
        (INTERCONNECT core.stats.count_TRELLIS_FF_Q/Q core.stats.total_TRELLIS_FF_Q/DI (2000:2000:2000) (2000:2000:2000))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.crossing.wr_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.crossing.wr_gray_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.rxa.crossing.mem.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (169:196:224))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.rec_slot_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.busy_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.crossing.rd_bin_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.lock_sync.stage_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.crossing.rd_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.crossing.rd_gray_meta_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.supervisor.base_rst_req_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxa.base_reset.chain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (196:213:231))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.ab_link.tb_strobe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.timebase.capture_fall_strobe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.timebase.phase_sample_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.timebase.phase_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (169:196:224))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.registers.marker_period_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.txb.period_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txb.period_meta_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.crossing.wr_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.crossing.wr_gray_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.rxb.crossing.mem.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (169:196:224))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.rec_slot_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.busy_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.crossing.rd_bin_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.lanes\[3\].receiver.block_lock_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.lock_sync.stage_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.crossing.rd_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.crossing.rd_gray_meta_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.rxb.base_reset.chain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (196:213:231))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.ba_link.tb_strobe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.timebase.capture_fall_strobe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.timebase.phase_sample_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.timebase.phase_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.read_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.read_gray_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.event_meta_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.write_gray_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.write_gray_meta_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.mem.0.0\$DPRAM_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (169:196:224))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.head_data_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.head_epoch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.epoch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.lanes\[2\].transmitter.words.epoch_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE shell.txa.period_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.txa.period_meta_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.command_fifo.wr_gray_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.command_fifo.wr_gray_meta_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.command_fifo.rd_gray_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.command_fifo.rd_gray_meta_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.response_fifo.wr_gray_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.response_fifo.wr_gray_meta_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.response_fifo.rd_gray_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.bridge.response_fifo.rd_gray_meta_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.stats.count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.stats.total_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
