Release 1.4 simulation runs
===========================

Release 1.4 mends four faults of release 1.3 (RTL 38af29e) that a simulation
from the ports showed, and adds the routed pad checks of the SDRAM and USB
buses. Each fault has a top-level case in both images where the fault
reaches both. Every case below failed on the RTL of fd08792 (the RTL of
38af29e) at the line given, and passed after the mend.

Cases of the four faults
------------------------

===================== ==================================================== ==============================
Case                  Checks                                               Failure on fd08792
===================== ==================================================== ==============================
run_counters_a, _b    TRIG_EDGES, TRIG_SUPPRESSED, TRIG_DECLINED and both  ``register 0x0040 reads
                      totals read 0 after ACQ_CONTROL[0] goes 0 to 1,      0x00000005, expected
                      after a run that counted 5 edges, 1 suppressed       0x00000000`` (line 34, B 35)
cal_sweep_stop_a      clearing auto-retrim while the round of a sweep      ``register 0x0006 [0 +: 3] is
                      step is held ends the sweep; no further step after   5, the case allows 1 to 2``
                      auto-retrim is set again
usb_clock_cut_a, _b   usb_clk stopped 30 us after byte 101 of a frame      ``byte 102 of the cut frame
                      packet: zero bytes to its length, the status packet  packet is 0xa0, zero bytes
                      of HEALTH_STICKY[6], the next frame compared         expected``
cal_far_trim_latency  bit clock 263.7 sixteenths after its encode edge,    ``register 0x0070 [12 +: 12]
_a, _b                host retrim to n = 50: delay read 263 to 264,        is 275, the case allows 263
                      latency 25, frames compared after the retrim         to 264`` (line 146, B 147)
===================== ==================================================== ==============================

A copy of ``cal_far_trim_latency`` without the latency reads also failed on
fd08792 on its frames: the first frame after the retrim differed at word 17
(A) and word 16 (B), every sample one encode edge late.

Unit benches
------------

* ``tb_adc_rx`` sweeps the PLL B phase over all 160 trim offsets at bit
  clock edges of 7.7, 6.1, 13.3 and 9.45 sixteenths, fresh and with a kept
  reading, and checks the unwrapped delay, the latency, the tap margin and
  every sample against its stamp: 960 points without error, worst reading 2
  codes and least margin 3.30/16; the RTL of fd08792 gives 492 errors
  (worst reading 13 codes, least margin 1.55/16).
* ``tb_cal_engine`` against the model's reference sequence with three sweeps
  ended by clearing auto-retrim: the cal_engine.sv of fd08792 fails at
  sequence line 37 (state 5, no sweep expected).
* ``tb_trigger``: a read in the core cycle of the rise of run, a fall that
  keeps the counts, a rise during a 100 MHz train and the counters after a
  capture reset; the trigger.sv of fd08792 fails 4 checks.
* ``tb_host``: a reset inside a frame header's byte count and usb_clk
  stopped for 30 us after 101 bytes of a 3,000-byte packet; the usb.sv of
  fd08792 fails 8 checks (109 bytes held, no status packet at the boundary).

Runs of the present RTL
-----------------------

Each run was made in a clone of its own with an empty build folder, beside
the designated runs and the other simulations.

* ``make sim TB_JOBS=6`` on d2704b5: 104 of 104 top-level cases, the must-fail
  case (failed as it must, ``frame 1 word``) and both routed-cell cases
  (``power_up_in_window_a`` 566.1 s, ``power_up_routed_a`` 554.5 s), 92 min.
* ``make unit-capture`` on c2cfe92 and on 4e491ca: every bench passes, the
  group offset sweep of ``tb_adc_rx`` among them.
* ``make sim-rearm`` on d2704b5 (six jobs): 4 of 6 passed and one was still
  running when it was stopped for the later runs. Re-arm 313.2 to 622.7 us
  after the lock returned in ``rearm_a`` and ``_b``, 330.2 to 628.6 us with
  training and the engine in ``rearm_train_a`` and ``_b`` (``_b`` not
  ended), 738.8 to 960.2 us with failed trainings in ``rearm_retry_a``,
  848.7 us and then 1,958.9 us after the relock (1,858.9 us after the lock
  returned) through the training fault in
  ``rearm_frame_lane_a``, the listed miss (``1 re-arm outside the target
  ... 1858.9 us ... cause: the training fault``). The re-arm after a PLL A
  loss is about 100 us later than on 38af29e (522.7 us); the cause was not
  traced.
* ``make -j2 sim-full TB_JOBS=5`` on d2704b5: rate_a (1,595.2 s), rate_b
  (1,278.8 s) and cal_power_up_formula_a (1,214.2 s) pass;
  ``cal_power_up_sweep_a`` and ``power_up_in_window_k16_a`` (k 16) had not
  ended when the run was stopped after two hours to free the cores for the
  runs of the last RTL.
* ``make sim-4state`` on c2cfe92: passes.
* ``make coverage TB_JOBS=4`` on c2cfe92: 95.0 %, 4,097 of 4,311 lines over
  the 104 cases (target 90 %), no case failed.
* Not run on the RTL of release 1.4: ``make sim-netlist``, and a full
  ``make sim`` of 4179fa0, which was started but had not ended when this
  record was written.
* ``make pytest`` on the commit of this record's first form: 683 passed.

Runs of 26cb4dd and e55eb66
---------------------------

26cb4dd holds the word and the bit clock toggle in one register per load,
sets the SDRAM read clock to 19 steps and delays read data by 3.3 ns in
simulation. e55eb66 differs from it only in the names of the padding
multiplexer (padding_word, and the kept nets padding_low and padding_high
of its first level). Each run was made in a clone of its own with an empty
build folder, beside the designated and release runs.

* ``make sim TB_JOBS=6`` on 26cb4dd: 104 of 104 cases, the must-fail case
  (failed as it must, ``frame 1 word``) and both routed-cell cases, 53 min.
* ``make sim TB_JOBS=5`` on e55eb66: 104 of 104 cases and the must-fail case
  (failed as it must), and both routed-cell cases
  (``power_up_in_window_a`` 557.7 s, ``power_up_routed_a`` 525.3 s), 68 min.
* ``make unit-capture`` on e55eb66: every bench passes, the group offset
  sweep of ``tb_adc_rx`` among them. ``make unit-hist``, ``unit-memory``,
  ``unit-clocking``, ``unit-retime`` and ``unit-cdc`` pass on the RTL of
  8da9dc1 (the same as 26cb4dd).
* ``make sim-rearm TB_JOBS=3`` on 26cb4dd: 5 of 6 pass. Re-arm 313.2 to
  622.7 us after the lock returned in ``rearm_a`` and ``_b``, 330.2 to
  628.6 us with training and the engine in ``rearm_train_a`` and ``_b``
  (``_b`` now ended, 3,114.9 s), 738.8 to 960.2 us with failed trainings in
  ``rearm_retry_a``, and 1,858.9 us after the lock returned through the
  training fault in ``rearm_frame_lane_a``, the listed miss.
* ``make -j2 sim-full TB_JOBS=3`` on 26cb4dd: rate_a (1,150.5 s), rate_b
  (1,036.8 s) and cal_power_up_formula_a (912.3 s) pass;
  ``cal_power_up_sweep_a`` (k 16) passes: table at 50.46 ms after 15
  retrims, group 19.4 ps off its nominal phase, 9,843.2 s.
  ``power_up_in_window_k16_a`` (routed cells, k 16) passes: first table
  54.67 ms after the epoch after 17 retrims, group -5.6 ps off its nominal phase, 840
  frames compared, 11,621.5 s.
* ``make sim-4state`` on 26cb4dd: passes.
* ``make sim-netlist`` did not build on 26cb4dd: the board wrapper read
  dq_enable_q, which the netlist no longer has since the enables moved into
  the I/O cells (32636c7 reads the per-pad tristate registers), and then
  Verilator rejected the TRELLIS_IO model of yosys, which tests its T input
  against z, on the bidirectional pads (``Unsupported: tristate in
  top-level IO``). The netlist is now written with its pad cells renamed to
  a model of the testbench's own (``sim/primitives/ETS_NETLIST_IO.sv``).
  With both changes, in the clone of 26cb4dd whose synthesis had run,
  ``smoke_a`` passed on the netlist of image A (1 frame, 512 columns, 120.6
  s, run by ``tests/tb/run_cases.py`` as soon as its build ended); the
  netlist of image B was still building when this record was written.
* ``make coverage`` was started on 26cb4dd and stopped to free the cores;
  the last coverage figure was then that of c2cfe92 above.

Sign-off runs ended later on the same RTL, in ``/work/main`` at 5da6aa3
(RTL 26cb4dd; the commits after it change the flow's locks only), with the
synthesis of the release run of a8ebcd3, beside the designated and release
runs of the routing lock (``runs/flow/release_1_4.rst``):

* ``make sim-netlist``: ``smoke_a`` (151.6 s, 1 frame, 512 columns, 4
  triggers) and ``smoke_b`` (140.7 s, 1 frame, 256 columns, 4 triggers)
  pass on the netlists of both images, 77 min with both builds.
* ``make coverage TB_JOBS=5``: 104 of 104 cases pass, 95.0 % line coverage
  of ``rtl/`` (4,106 of 4,320 lines), 68 min. The lowest files are
  ``rtl/shell/regbus.sv`` (75.5 %) and ``rtl/shell/cal_engine.sv``
  (91.8 %).
