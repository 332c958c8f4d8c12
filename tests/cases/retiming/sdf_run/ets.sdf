(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE shell.clocking.pll_a)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE shell.clocking.pll_b)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[0\].group_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[1\].group_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[2\].group_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[3\].group_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[0\].group_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[1\].group_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[2\].group_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE shell.clocking.capture_buffer\[3\].group_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE trig_in\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[0\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[1\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[2\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[3\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[4\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[5\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[6\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[7\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[0\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[1\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[2\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_10)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[3\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_11)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[4\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_12)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[5\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[6\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].phase\[7\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE trig_in\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[0\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[1\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[2\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[3\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[4\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[5\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[6\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[7\].rise_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (posedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[0\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[1\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[2\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_10)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[3\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_11)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[4\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_12)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[5\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[6\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].phase\[7\].fall_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH (negedge CLK) Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:329:395) (329:329:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "top")
    (INSTANCE)
    (DELAY
      (ABSOLUTE
        (INTERCONNECT shell.clocking.pll_a/CLKOP shell.clocking.capture_buffer\[0\].group_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_a/CLKOS shell.clocking.capture_buffer\[1\].group_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_a/CLKOS2 shell.clocking.capture_buffer\[2\].group_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_a/CLKOS3 shell.clocking.capture_buffer\[3\].group_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_b/CLKOP shell.clocking.capture_buffer\[0\].group_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_b/CLKOS shell.clocking.capture_buffer\[1\].group_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_b/CLKOS2 shell.clocking.capture_buffer\[2\].group_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.pll_b/CLKOS3 shell.clocking.capture_buffer\[3\].group_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].phase\[0\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[0\].rise_sample_TRELLIS_FF_Q/M (800:800:926) (800:800:926))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[0\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_0/M (600:600:700) (600:600:700))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_a/CLKO shell.trigger.tdc\[0\].phase\[1\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[1\].rise_sample_TRELLIS_FF_Q/M (802:802:928) (802:802:928))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[1\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_1/M (610:610:712) (610:610:712))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_a/CLKO shell.trigger.tdc\[0\].phase\[2\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[2\].rise_sample_TRELLIS_FF_Q/M (804:804:930) (804:804:930))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[2\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_2/M (620:620:724) (620:620:724))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_a/CLKO shell.trigger.tdc\[0\].phase\[3\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[3\].rise_sample_TRELLIS_FF_Q/M (806:806:932) (806:806:932))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[3\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_3/M (630:630:736) (630:630:736))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_b/CLKO shell.trigger.tdc\[0\].phase\[4\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[4\].rise_sample_TRELLIS_FF_Q/M (808:808:934) (808:808:934))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[4\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_4/M (640:640:748) (640:640:748))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_b/CLKO shell.trigger.tdc\[0\].phase\[5\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[5\].rise_sample_TRELLIS_FF_Q/M (810:810:936) (810:810:936))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[5\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_5/M (650:650:760) (650:650:760))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_b/CLKO shell.trigger.tdc\[0\].phase\[6\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[6\].rise_sample_TRELLIS_FF_Q/M (812:812:938) (812:812:938))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[6\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_6/M (660:660:772) (660:660:772))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_b/CLKO shell.trigger.tdc\[0\].phase\[7\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[7\].rise_sample_TRELLIS_FF_Q/M (814:814:940) (814:814:940))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[7\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_7/M (670:670:784) (670:670:784))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].phase\[0\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[0\].fall_sample_TRELLIS_FF_Q/M (816:816:942) (816:816:942))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[0\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].early_TRELLIS_FF_Q_8/M (680:680:796) (680:680:796))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_a/CLKO shell.trigger.tdc\[0\].phase\[1\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_9/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[1\].fall_sample_TRELLIS_FF_Q/M (818:818:944) (818:818:944))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[1\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_9/M (690:690:808) (690:690:808))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_a/CLKO shell.trigger.tdc\[0\].phase\[2\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_10/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[2\].fall_sample_TRELLIS_FF_Q/M (820:820:946) (820:820:946))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[2\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_10/M (700:700:820) (700:700:820))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_a/CLKO shell.trigger.tdc\[0\].phase\[3\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_11/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[3\].fall_sample_TRELLIS_FF_Q/M (822:822:948) (822:822:948))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[3\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_11/M (710:710:832) (710:710:832))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_b/CLKO shell.trigger.tdc\[0\].phase\[4\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_12/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[4\].fall_sample_TRELLIS_FF_Q/M (824:824:950) (824:824:950))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[4\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_12/M (720:720:844) (720:720:844))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_b/CLKO shell.trigger.tdc\[0\].phase\[5\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_13/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[5\].fall_sample_TRELLIS_FF_Q/M (826:826:952) (826:826:952))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[5\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_13/M (730:730:856) (730:730:856))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_b/CLKO shell.trigger.tdc\[0\].phase\[6\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_14/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[6\].fall_sample_TRELLIS_FF_Q/M (828:828:954) (828:828:954))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[6\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_14/M (740:740:868) (740:740:868))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_b/CLKO shell.trigger.tdc\[0\].phase\[7\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_15/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[0\]\$tr_io/O shell.trigger.tdc\[0\].phase\[7\].fall_sample_TRELLIS_FF_Q/M (830:830:956) (830:830:956))
        (INTERCONNECT shell.trigger.tdc\[0\].phase\[7\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[0\].late_TRELLIS_FF_Q_15/M (750:750:880) (750:750:880))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].phase\[0\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[0\].rise_sample_TRELLIS_FF_Q/M (800:800:926) (800:800:926))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[0\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_0/M (600:600:700) (600:600:700))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_a/CLKO shell.trigger.tdc\[1\].phase\[1\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[1\].rise_sample_TRELLIS_FF_Q/M (802:802:928) (802:802:928))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[1\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_1/M (610:610:712) (610:610:712))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_a/CLKO shell.trigger.tdc\[1\].phase\[2\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[2\].rise_sample_TRELLIS_FF_Q/M (804:804:930) (804:804:930))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[2\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_2/M (620:620:724) (620:620:724))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_a/CLKO shell.trigger.tdc\[1\].phase\[3\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[3\].rise_sample_TRELLIS_FF_Q/M (806:806:932) (806:806:932))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[3\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_3/M (630:630:736) (630:630:736))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_b/CLKO shell.trigger.tdc\[1\].phase\[4\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[4\].rise_sample_TRELLIS_FF_Q/M (808:808:934) (808:808:934))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[4\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_4/M (640:640:748) (640:640:748))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_b/CLKO shell.trigger.tdc\[1\].phase\[5\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[5\].rise_sample_TRELLIS_FF_Q/M (810:810:936) (810:810:936))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[5\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_5/M (650:650:760) (650:650:760))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_b/CLKO shell.trigger.tdc\[1\].phase\[6\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[6\].rise_sample_TRELLIS_FF_Q/M (812:812:938) (812:812:938))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[6\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_6/M (660:660:772) (660:660:772))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_b/CLKO shell.trigger.tdc\[1\].phase\[7\].rise_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[7\].rise_sample_TRELLIS_FF_Q/M (814:814:940) (814:814:940))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[7\].rise_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_7/M (670:670:784) (670:670:784))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].phase\[0\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[0\].fall_sample_TRELLIS_FF_Q/M (816:816:942) (816:816:942))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[0\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].early_TRELLIS_FF_Q_8/M (680:680:796) (680:680:796))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_a/CLKO shell.trigger.tdc\[1\].phase\[1\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_9/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[1\].fall_sample_TRELLIS_FF_Q/M (818:818:944) (818:818:944))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[1\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_9/M (690:690:808) (690:690:808))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_a/CLKO shell.trigger.tdc\[1\].phase\[2\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_10/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[2\].fall_sample_TRELLIS_FF_Q/M (820:820:946) (820:820:946))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[2\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_10/M (700:700:820) (700:700:820))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_a/CLKO shell.trigger.tdc\[1\].phase\[3\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_11/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[3\].fall_sample_TRELLIS_FF_Q/M (822:822:948) (822:822:948))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[3\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_11/M (710:710:832) (710:710:832))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_b/CLKO shell.trigger.tdc\[1\].phase\[4\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_12/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[4\].fall_sample_TRELLIS_FF_Q/M (824:824:950) (824:824:950))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[4\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_12/M (720:720:844) (720:720:844))
        (INTERCONNECT shell.clocking.capture_buffer\[1\].group_b/CLKO shell.trigger.tdc\[1\].phase\[5\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_13/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[5\].fall_sample_TRELLIS_FF_Q/M (826:826:952) (826:826:952))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[5\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_13/M (730:730:856) (730:730:856))
        (INTERCONNECT shell.clocking.capture_buffer\[2\].group_b/CLKO shell.trigger.tdc\[1\].phase\[6\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_14/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[6\].fall_sample_TRELLIS_FF_Q/M (828:828:954) (828:828:954))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[6\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_14/M (740:740:868) (740:740:868))
        (INTERCONNECT shell.clocking.capture_buffer\[3\].group_b/CLKO shell.trigger.tdc\[1\].phase\[7\].fall_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shell.clocking.capture_buffer\[0\].group_a/CLKO shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_15/CLK (0:0:0) (0:0:0))
        (INTERCONNECT trig_in\[1\]\$tr_io/O shell.trigger.tdc\[1\].phase\[7\].fall_sample_TRELLIS_FF_Q/M (830:830:956) (830:830:956))
        (INTERCONNECT shell.trigger.tdc\[1\].phase\[7\].fall_sample_TRELLIS_FF_Q/Q shell.trigger.tdc\[1\].late_TRELLIS_FF_Q_15/M (750:750:880) (750:750:880))
      )
    )
  )
)
