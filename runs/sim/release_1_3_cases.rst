Release 1.3 simulation runs
===========================

These runs were made on the RTL of 2bf74a0, which is the RTL of every later
commit of this release, each in the development tree's own build folder
while designated runs, the CI run and the other runs went on beside them.

Top-level cases and unit suites
-------------------------------

All 97 top-level cases ran with seven jobs in 28 min 33 s, and 97 of 97
passed. The run's wall times are now ``tests/tb/case_times.txt``. The unit
suites (``make unit``) passed, among them ``tb_hist`` with 0 differences at
all 160 trim offsets and both planted hit rule faults caught (18 counted and
13 spoiled differences), ``tb_adc_train`` and ``tb_adc_retry`` with the
training fault, result and core reset checks, and the engine against the
model's round vectors and reference sequence in ``make unit-cal``.

The cases added for release 1.3, with their wall times in that run:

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

Rated rates
-----------

``make sim-full`` ran its cases with four jobs on the plain and routed-cell
builds. Every frame was compared with the reference model.

============================== ====== ====== ========== ========== ===========
Case                           Result Frames Triggers   Link       Wall time
============================== ====== ====== ========== ========== ===========
rate_a                         pass   12     7,500      39.38 MB/s 1,131.5 s
rate_b                         pass   20     3,140      39.26 MB/s 1,000.9 s
cal_power_up_formula_a         pass   0      480,000    n/a        883.0 s
cal_power_up_sweep_a           pass   0      4,030,620  n/a        7,141.3 s
retime/power_up_in_window_k16  open   -      -          n/a        not ended
============================== ====== ====== ========== ========== ===========

No sample beat was missing in either rate case (672,629 and 550,208 beats
since the epoch). The power-up sweep (k 16) loaded its table at 50.46 ms
after 15 retrims with group b 19.4 ps off, as on the release 1.2 RTL, and
its calibration check passed. The routed-cell case at k 16 had not ended
when this record was written: after two hours of wall time it was at
40.5 ms of simulated time, 12 retrims and no table yet, with 90 ms allowed
for the table.

Recovery with the hardware times
--------------------------------

``make sim-rearm`` ran its six cases with three jobs in 69 min 12 s, and 5
of 6 passed, with ``rearm_frame_lane_a`` the listed miss below. Re-arm times
run from the return of the lost lock to acq_rearm, in microseconds.

============= ======= ======= ======= ======= ======= =========
Case          PLL A   PLL B   PLL C   PLL D   Frame   Wall time
============= ======= ======= ======= ======= ======= =========
rearm_a       522.269 206.636 421.575 307.363 186.750 1,502.0 s
rearm_b       522.556 206.648 421.887 307.356 186.750 1,470.3 s
rearm_train_a 528.106 223.611 427.375 324.456 203.713 1,402.6 s
rearm_train_b 528.306 224.048 427.637 324.650 204.150 1,286.1 s
============= ======= ======= ======= ======= ======= =========

``rearm_retry_a`` (PLL A loss with one, then three failed trainings)
re-armed 638.794 us and 860.106 us after the lock returned (901.4 s).

``rearm_frame_lane_a`` fails as a listed miss (2,474.3 s). After a PLL A
loss with the frame lane of ADC 2 held low through two trainings, the third
passed and acquisition re-armed 748.631 us after the lock returned. With
the lane held low through four trainings, the training fault was raised
and the next retry passed after the fault interval, so acquisition
re-armed 1,858.9 us after the lock returned, outside the 1 ms target. The
testbench reports it and checks the rest of the run, in which the lane stops
while the board acquires, a core reset alone meets the end of the fault
wait and the lane is freed just after a failed retry::

    MISS A: acq_rearm 1858.9 us after the A lock returned, outside the 1000 us target; cause: the training fault, 1 retry interval  waited
    FAIL rearm_frame_lane_a line 2154: 1 re-arm  outside the target, first: A: acq_rearm 1858.9 us after ...

Before the testbench's own 1 ms check of a lock loss deferred to this
report under the hardware times, the case stopped at the second loss (run
of c56aaf5).

Coverage, netlist and four-state runs
-------------------------------------

``make coverage`` (six jobs, 2,530 s): 97 of 97 cases pass in the coverage
build, and the testbench covers 3,955 of 4,163 lines of ``rtl/`` (95.0 %,
target 90 %; release 1.2: 94.7 %)::

    rtl/shell/adc_rx.sv           732 /    764    95.8 %
    rtl/shell/cal_engine.sv       364 /    399    91.2 %
    rtl/shell/tdc.sv              118 /    128    92.2 %
    rtl/shell/trigger.sv          279 /    293    95.2 %
    total                        3955 /   4163    95.0 %  (target 90 %, 97 runs)

``make sim-netlist`` synthesized the RTL again and ran smoke_a and smoke_b
on the netlists of both images: both pass (219.8 s and 207.9 s).
``make sim-4state``: ``PASS 4state: 500 samples of 21 control outputs after
reset, none unknown``.
