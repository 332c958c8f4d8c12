Release 1.3 simulation runs
===========================

The final RTL of release 1.3 is that of 38af29e; its sign-off runs are in
the first section. The later sections give the runs made on the RTL of
c97e288, whose group phase measurement and register bus differ, and of the
earlier RTL of 2bf74a0 where they differ. Each run was made in a clone of its
own with an empty build folder, while the designated and release runs went
on beside them. The top-level testbench is compiled at -O2 since 8a10573.

Sign-off of 38af29e
-------------------

Each run below was made on a clean clone of 38af29e, with the designated
run, the release run of 2867457 or the other sign-off runs on the other
cores.

* ``make sim TB_JOBS=8``: 97 of 97 top-level cases, both routed-cell cases
  and the must-fail case (failed as it must, ``frame 1 word``), 39 min 54 s.
  The same run on 17a86b9, whose group phase differs only in where the
  widened arcs are registered, also passed 97 of 97 (36 min 23 s).
* ``make -j2 sim-full TB_JOBS=5``: rate_a pass (12 frames, 7,500 triggers,
  39.38 MB/s, 682.9 s), rate_b pass (20 frames, 3,140 triggers, 39.26 MB/s,
  597.6 s), cal_power_up_formula_a pass (539.3 s), cal_power_up_sweep_a
  (k 16) pass, table at 50.46 ms after 15 retrims with group b 19.4 ps off
  (4,723.7 s); the routed-cell case ``power_up_in_window_k16_a``:
  pass, first table 54,665.7 us after the epoch after 17
  retrims, group b -5.6 ps off, 840 frames, calibration check passed
  (7,000.1 s); the whole run took 128 min 44 s.
* ``make -j2 sim-rearm SIM_REARM_JOBS=3``: 5 of 6 in 45 min 23 s, the same
  re-arm times as on c97e288: 186.8 to 522.7 us in ``rearm_a`` and ``_b``,
  203.7 to 528.5 us with training and the engine in ``rearm_train_a`` and
  ``_b``, 638.8 and 860.1 us in ``rearm_retry_a``, 748.6 us and then
  1,858.9 us through the training fault in ``rearm_frame_lane_a``, the
  listed miss (``1 re-arm outside the target ... cause: the training
  fault, 1 retry interval waited``).
* ``make coverage TB_JOBS=8``: 95.1 %, 4,017 of 4,225 lines over the 97
  cases (target 90 %), 28 min 41 s.
* ``make sim-netlist``: smoke_a and smoke_b pass on the synthesized
  netlists (138.2 and 143.4 s), 51 min 13 s with synthesis.
* ``make sim-4state``: 500 samples of 21 control outputs after reset, none
  unknown (25 s). On c97e288 it had failed to elaborate in Icarus, on a
  declaration after its use in a simulation-only check, moved in 17a86b9.
* ``tests/unit/retime/run.sh``: ``tb_retime`` and ``tb_group_phase`` pass;
  ``tb_group_phase``'s two skewed-toggle sets give no valid measurement at
  148 and 8 phases on the RTL of c97e288. ``tests/unit/host/run.sh`` passes
  with the per-unit address copies.

Top-level cases and unit suites
-------------------------------

All 97 top-level cases ran with ten jobs (``make -j3 sim TB_JOBS=10``) in
16 min 53 s beside a designated run: 97 of 97 passed, both routed-cell cases
passed, and the must-fail case failed as it must (``frame 1 word``). The
run's wall times are now ``tests/tb/case_times.txt`` (7,091 s of case time,
against 11,943 s at -Os on 2bf74a0). The run of the commit before c97e288
stopped every case at power-up on the receiver's one-hot state check, since
no domain was reset without an edge on the registered reset request (review
row BA). ``make unit-capture`` passed on the receiver of 40f0ea8 and ``make
unit-hist`` on the trigger unit of c97e288 (0 differences at all 160 trim
offsets, both planted hit rule faults caught with 18 and 13 differences).

The cases added for release 1.3, with their wall times on 2bf74a0 at -Os:

====================== ====== ==========================================================
Case                   Time   What it shows
====================== ====== ==========================================================
cal_drift_short_a      425 s  250 ps of drift on 1.7 ns pulses followed within 40 ps, 22
                              frames compared, no round spoiled
cal_drift_short_b      405 s  the same in variant B with 500 ps of drift
cal_fast_170_a         92 s   a 170 MHz train on both inputs spoils every round
                              (CAL_SPOILED +294, no round passed or held), trim and
                              table unchanged, frames compared
cal_sweep_a            431 s  the power-up sweep with an acquisition armed, 34 frames
                              compared
train_frame_lane_a     371 s  a stuck frame lane: the fault after the retries with that
                              lane in TRAIN_RESULT, then the lane freed and re-armed
train_frame_lane_b     189 s  the same on the second ADC pair of variant B
train_result_reads_a   407 s  TRAIN_RESULT, ADC_RX_STATUS and TRAIN_STATUS read through
                              the retries and the fault
train_core_sweep_a     215 s  a core reset alone in the sweep, never acquiring on the
                              test pattern or on untrained lanes
train_core_check_a     241 s  the same in the pattern check
train_core_wait_a      260 s  the same at the end of the fault wait, ending inside the
                              reset and in the first core cycle after it
====================== ====== ==========================================================

Rated rates and the power-up cases
----------------------------------

``make sim-full`` ran its plain cases with four jobs (4,738 s) and the
routed-cell case alone. Every frame was compared with the reference model.

============================== ====== ====== ========== ========== ===========
Case                           Result Frames Triggers   Link       Wall time
============================== ====== ====== ========== ========== ===========
rate_a                         pass   12     7,500      39.38 MB/s 623.5 s
rate_b                         pass   20     3,140      39.26 MB/s 531.6 s
cal_power_up_formula_a         pass   0      480,000    n/a        483.2 s
cal_power_up_sweep_a           pass   0      4,030,620  n/a        4,272.7 s
retime/power_up_in_window_k16  pass   840    4,405,342  n/a        6,225.2 s
============================== ====== ====== ========== ========== ===========

No sample beat was missing in either rate case (672,629 and 550,208 beats
since the epoch). The formula case retrimmed once and ended 6.2 ps off. The
power-up sweep (k 16) loaded its table at 50.46 ms after 15 retrims with
group b 19.4 ps off, as on 2bf74a0, and its calibration check passed. The
routed-cell case at k 16 (``power_up_in_window_k16_a``) simulated 55 ms in
5,676 s: 17 retrims, group b -5.6 ps off, 840 frames compared, and its calibration check passed (first table 54,665.7 us after the epoch, 6,225.2 s with the check). On
the RTL of 2bf74a0 the same case passed in 8,692 s (table at 54.67 ms after
the epoch, 17 retrims, -5.6 ps, 840 frames, calibration check passed).

Recovery with the hardware times
--------------------------------

``make sim-rearm`` ran its six cases with two jobs in 3,393 s, and 5 of 6
passed, with ``rearm_frame_lane_a`` the listed miss below. Re-arm times run
from the return of the lost lock to acq_rearm, in microseconds.

============= ======= ======= ======= ======= ======= =========
Case          PLL A   PLL B   PLL C   PLL D   Frame   Wall time
============= ======= ======= ======= ======= ======= =========
rearm_a       522.306 206.673 421.613 307.431 186.781 770.9 s
rearm_b       522.669 206.686 421.887 307.394 186.794 797.9 s
rearm_train_a 528.106 223.611 427.538 324.450 203.700 791.0 s
rearm_train_b 528.506 224.048 427.812 324.756 204.056 856.3 s
============= ======= ======= ======= ======= ======= =========

``rearm_retry_a`` (PLL A loss with one, then three failed trainings)
re-armed 638.794 us and 860.106 us after the lock returned (510.2 s).

``rearm_frame_lane_a`` fails as a listed miss (1,276.3 s). After a PLL A
loss with the frame lane of ADC 2 held low through two trainings, the third
passed and acquisition re-armed 748.631 us after the lock returned. With
the lane held low through four trainings, the training fault was raised
and the next retry passed after the fault interval, so acquisition
re-armed 1,858.9 us after the lock returned, outside the 1 ms target. The
lane freed 3,668 us after a later loss re-armed 999.612 us after that::

    MISS A: acq_rearm 1858.9 us after the A lock returned, outside the 1000 us target; cause: the training fault, 1 retry interval  waited

Coverage, netlist and four-state runs
-------------------------------------

``make coverage`` (four jobs, 2,465 s): 97 of 97 cases pass in the coverage
build, and the testbench covers 3,995 of 4,203 lines of ``rtl/`` (95.1 %,
target 90 %; 95.0 % on 2bf74a0)::

    rtl/shell/adc_rx.sv           765 /    797    96.0 %
    rtl/shell/cal_engine.sv       364 /    399    91.2 %
    rtl/shell/health.sv           349 /    360    96.9 %
    rtl/shell/tdc.sv              118 /    128    92.2 %
    rtl/shell/trigger.sv          281 /    295    95.3 %
    total                        3995 /   4203    95.1 %  (target 90 %, 97 runs)

``make sim-netlist`` synthesized c97e288 and ran smoke_a and smoke_b on the
netlists of both images: both pass (95.9 s and 97.8 s; 3,292 s with the
builds, which now compile at -O2). ``make sim-4state`` failed in Icarus
elaboration::

    rtl/shell/adc_rx.sv:818: error: Unable to bind wire/reg/memory `was_loading' in `tb_4state.dut.shell.adc_rx'

The one-hot state check reads ``was_loading`` above its declaration, which
Verilator accepts. It passed on 2bf74a0 (README known issue 15).
