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
        (INTERCONNECT g_delay\[5\].buffer/F g_delay\[6\].buffer/A (180:211:243) (180:211:243))
        (INTERCONNECT g_delay\[2\].buffer/F g_delay\[3\].buffer/A (130:158:187) (130:158:187))
        (INTERCONNECT g_delay\[7\].buffer/F launch_TRELLIS_FF_Q/CLK (314:338:362) (314:338:362))
        (INTERCONNECT g_delay\[1\].buffer/F g_delay\[2\].buffer/A (162:266:371) (162:266:371))
        (INTERCONNECT g_delay\[4\].buffer/F g_delay\[5\].buffer/A (275:321:367) (275:321:367))
        (INTERCONNECT stage_TRELLIS_FF_Q/Q q\$tr_io/I (4490:4886:5283) (4490:4886:5283))
        (INTERCONNECT g_delay\[6\].buffer/F g_delay\[7\].buffer/A (162:266:371) (162:266:371))
        (INTERCONNECT g_delay\[0\].buffer/F g_delay\[1\].buffer/A (308:362:417) (308:362:417))
        (INTERCONNECT g_delay\[3\].buffer/F g_delay\[4\].buffer/A (282:333:384) (282:333:384))
        (INTERCONNECT capture_TRELLIS_FF_Q/Q stage_TRELLIS_FF_Q/M (289:329:369) (289:329:369))
        (INTERCONNECT d\$tr_io/O launch_TRELLIS_FF_Q/M (2491:2750:3010) (2491:2750:3010))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q capture_TRELLIS_FF_Q/M (491:557:623) (491:557:623))
        (INTERCONNECT clk\$tr_io/O capture_TRELLIS_FF_Q/CLK (1694:1839:1984) (1694:1839:1984))
        (INTERCONNECT clk\$tr_io/O g_delay\[0\].buffer/A (1337:1469:1602) (1337:1469:1602))
        (INTERCONNECT clk\$tr_io/O stage_TRELLIS_FF_Q/CLK (1694:1839:1984) (1694:1839:1984))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[7\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[5\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE d\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[2\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[4\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[1\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[6\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[0\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE g_delay\[3\].buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
)
