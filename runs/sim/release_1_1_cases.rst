Top-level cases of release 1.1
==============================

``make sim`` was run on the RTL of commit fc69082 in two parts on this
machine, with the place and route of the release beside it: 41 cases with
six jobs, stopped when the release run started, and the other 41 with three
jobs. All 82 cases of ``tests/cases`` pass in both parts, 38 of them new in
release 1.1. The calibration cases build ets_top with CAL_K_MIN 8, so that
rounds are short; the k of each case is given in ``doc/testbench.rst``.
Wall times are per case, with the machine shared.

Self-calibration
----------------

===================================== ===== ====== ============================================
Case                                  k     Wall s Shows
===================================== ===== ====== ============================================
cal_offset_sign_a                     off   73.7   host histogram equals the converter model,
                                                   codes 3 and 11 wider when group B is late
cal_formula_a                         10    76.4   one retrim from trim 0, then a table
cal_threshold_a                       12    98.0   26 ps: a table and no retrim
cal_threshold_retrim_a                12    105.4  34 ps: one retrim to n 159, then a table
cal_sweep_a                           10    554.2  the power-up sweep from 410 ps, 15 steps
cal_drift_250_a, _b                   8     384.2, drift of 250 ps at the rated rate, retrims
                                            459.5  at swaps, every frame compared
cal_drift_500_a, _b                   8     393.1, drift of 500 ps, as above
                                            466.6
cal_locked_a                          8     247.8  locked trigger: rounds held, no retrim
cal_slipping_a                        8     254.8  slipping trigger: rounds held, no retrim
cal_retrim_kept_a                     10    201.6  retrim in mid-round, table and generation kept
cal_lossb_kept_a                      10    97.4   PLL B loss in mid-round, as above
cal_stop_{trim,table,hist}_retrim_a   10    239.5  host writes racing a queued retrim
                                            to 282
cal_stop_{trim,table,hist}_shadow_a   10    231.6  host writes racing an armed shadow table
                                            to 277
cal_hist_clear_a                      10    91.6   host histogram clear in mid-round
cal_holdoff_a                         10    74.1   holdoff-suppressed edges
cal_swap_burst_a, _b                  10    120.3, table change at a swap under a 40 M/s burst
                                            111.3
===================================== ===== ====== ============================================

``cal_threshold_a`` was first written to the plan's 40 ps retrim threshold
and failed on the RTL, which retrims above 30 ps as the specification gives
(review row AI). It was rewritten to the specification, at 26 ps, and
``cal_threshold_retrim_a`` was added for the other side of the threshold.
``full/cal_power_up_formula_a`` (k 16, no host write at all) passed on an
earlier merge of the release 1.1 RTL (commit 1f21bdc) and was not run again.
``full/cal_power_up_sweep_a`` (k 16, about 33 ms simulated) has not been run.

Training, lock time-out and register bus
----------------------------------------

================== ====== ==========================================================
Case               Wall s Shows
================== ====== ==========================================================
train_skew_a, _b   65.4,  lane skews to 0.4 bit, every lane on its own eye; in B,
                   65.1   lanes 8 and 14 are reported outside the delay line
train_edge_lane_a  207.0  a lane that the 1.0 scheme places a bit off, right with
                          the pattern words
fail/edge_lane_    (must  the same lane without pattern words: the frame compare
nowords_a          fail)  fails as it must (``make sim-fail``)
train_spi_a        85.6   host SPI starts during training answered with code 3
train_nowords_a    72.8   training without words, TRAIN_STATUS[24] set
train_write_a      42.3   a host write of the pattern words starts a training
lock_timeout_a_a   62.6   PLL A time-out flagged, PLL A never reset
lock_timeout_b_a   272.3  PLL B never locks: time-outs double, flag, retries go on
lock_timeout_c_a   246.6  the same for PLL C
lock_second_a,     111.1, PLLs that lock on their second release and re-arm
lock_second_c_b    76.8
reg_timeout_a, _b  121.5, answer code 4 after 66 core cycles from each unit
                   127.7
halt_access_pll_a, 216.4, requests just before a loss of PLL A and of PLL C
halt_access_pll_b  195.9
================== ====== ==========================================================
