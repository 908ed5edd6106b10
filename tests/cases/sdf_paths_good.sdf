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
        (INTERCONNECT \$gbuf\$clk/CLKO u.a_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO u.b_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO u.c_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$other/CLKO v.d_reg/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u.a_reg/Q u.sum\$CCU2_COMB0/A (800:900:1000) (800:900:1000))
        (INTERCONNECT u.sum\$CCU2_COMB0/FCO u.sum\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT u.sum\$CCU2_COMB1/F u.b_reg/DI (100:110:120) (100:110:120))
        (INTERCONNECT u.a_reg/Q u.lut/A (300:400:500) (300:400:500))
        (INTERCONNECT u.lut/F u.c_reg/CE (200:250:300) (200:250:300))
        (INTERCONNECT u.c_reg/Q v.d_reg/DI (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u.a_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u.sum\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (144:249:355) (144:249:355))
        (IOPATH FCI FCO (50:53:56) (50:53:56))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u.sum\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH FCI F (179:253:328) (179:253:328))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u.lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u.b_reg)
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
    (INSTANCE u.c_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE v.d_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
