Release 1.2 simulation runs
===========================

These runs were made on the RTL of d21e277, which is the RTL of the release
commit 043765f and of every later commit of this release, each in the
development tree's own build folder while the release place and route ran
beside them.

Rated rates
-----------

``make sim-full`` ran the four cases of ``tests/cases/full`` with four jobs.
Every frame was compared word for word with the reference model.

====================== ====== ====== ========= ========== =========
Case                   Result Frames Triggers  Link       Wall time
====================== ====== ====== ========= ========== =========
rate_a                 pass   12     7,500     39.39 MB/s 1,002.9 s
rate_b                 pass   20     3,140     39.26 MB/s 871.2 s
cal_power_up_formula_a pass   0      480,000   n/a        780.9 s
cal_power_up_sweep_a   pass   0      4,030,268 n/a        7,035.9 s
====================== ====== ====== ========= ========== =========

The power-up sweep case (k 16) loaded its table at 50.44 ms after 15 retrims,
ending at CLOCK_TRIM 0x223 with group b 19.4 ps off, and its calibration
check passed, as on the first tap retimer RTL (``runs/sim/power_up_sweep.rst``).
``make sim-full`` exited 0 with 4 of 4 cases.

From the logs::

    trigger accounting: 7500 edges = 7500 accepted + 0 declined + 0 suppressed + 0 refused
    sample stream: 672621 beats since the epoch, none missing
    PASS rate_a: 12 frames, 49152 columns checked, 7500 triggers sent
    trigger accounting: 3140 edges = 3140 accepted + 0 declined + 0 suppressed + 0 refused
    sample stream: 550208 beats since the epoch, none missing
    PASS rate_b: 20 frames, 40960 columns checked, 3140 triggers sent

Recovery with the hardware times
--------------------------------

``make sim-rearm`` ran its five cases with four jobs; all passed. Re-arm
times run from the return of the lost lock to acq_rearm, in microseconds.

============= ======= ======= ======= ======= ======= =========
Case          PLL A   PLL B   PLL C   PLL D   Frame   Wall time
============= ======= ======= ======= ======= ======= =========
rearm_a       508.794 206.636 408.100 307.375 186     1,132.8 s
rearm_b       508.794 206.661 408.100 307.375 186     1,143.5 s
rearm_train_a 524.506 223.586 423.863 324.400 203     1,235.3 s
rearm_train_b 524.706 224.011 424.188 324.694 204     1,312.3 s
============= ======= ======= ======= ======= ======= =========

``rearm_retry_a`` (PLL A loss with one, then three failed trainings) re-armed
635.194 us and 856.506 us after the lock returned (756.4 s of wall time).

Top-level, coverage and netlist runs
------------------------------------

``make coverage`` on the release RTL: 88 of 88 cases pass in the coverage
build, and the testbench covers 3,771 of 3,984 lines of ``rtl/`` (94.7 %,
target 90 %; release 1.1: 94.4 %). The run was stopped after 29 cases and
the other 59 were run into the same folder with eight jobs, so that it
ended in time; the line counts are merged from all 88 runs::

    rtl/shell/tdc.sv               94 /    104    90.4 %
    rtl/shell/trigger.sv          227 /    239    95.0 %
    total                        3771 /   3984    94.7 %  (target 90 %, 88 runs)

``make sim-netlist``: smoke_a and smoke_b pass on the synthesized netlists of
both images (126.9 s and 122.7 s). ``make sim-4state``: ``PASS 4state: 500
samples of 21 control outputs after reset, none unknown``.

A clean clone of 0269e3a ran ``.ci/run`` under ``env -i`` with only PATH,
CI=true and an empty HOME: exit 0 in 1,338 s (22 min 18 s), with coverage,
the power-up sweep and the netlist runs on the same machine. It ran 88 of 88
top-level cases, the two routed-cell cases, the must-fail case (failed as it
must), 499 pytest tests and the six planted faults (all caught, fault 3 by
``make sim-smoke`` with ``cal_offset_sign_a``).
