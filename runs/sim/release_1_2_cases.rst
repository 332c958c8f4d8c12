Release 1.2 simulation runs
===========================

These runs were made on the RTL of 45376ac, which is the RTL of the release
commit ebaf912 and of every later commit of this release, each in the
development tree's own build folder while the release place and route ran
beside them. The same runs on the RTL of d21e277 (first release run) are
given for comparison where their figures differ.

Rated rates
-----------

``make sim-full`` ran the four cases of ``tests/cases/full`` with four jobs.
Every frame was compared word for word with the reference model.

====================== ====== ====== ========= ========== =========
Case                   Result Frames Triggers  Link       Wall time
====================== ====== ====== ========= ========== =========
rate_a                 pass   12     7,500     39.39 MB/s 1,094.8 s
rate_b                 pass   20     3,140     39.26 MB/s 913.6 s
cal_power_up_formula_a pass   0      480,000   n/a        830.3 s
cal_power_up_sweep_a   pass   0      4,030,268 n/a        6,951.9 s
====================== ====== ====== ========= ========== =========

The power-up sweep case (k 16) loaded its table at 50.44 ms after 15 retrims
with group b 19.4 ps off, and its calibration check passed, as on the RTL of
d21e277 (``runs/sim/power_up_sweep.rst``). ``make sim-full`` exited 0 with 4
of 4 cases.

From the logs::

    trigger accounting: 7500 edges = 7500 accepted + 0 declined + 0 suppressed + 0 refused
    sample stream: 672621 beats since the epoch, none missing
    PASS rate_a: 12 frames, 49152 columns checked, 7500 triggers sent
    trigger accounting: 3140 edges = 3140 accepted + 0 declined + 0 suppressed + 0 refused
    sample stream: 550208 beats since the epoch, none missing
    PASS rate_b: 20 frames, 40960 columns checked, 3140 triggers sent

Recovery with the hardware times
--------------------------------

``make sim-rearm`` ran its five cases with two jobs; all passed. Re-arm
times run from the return of the lost lock to acq_rearm, in microseconds,
and are the same as on the RTL of d21e277.

============= ======= ======= ======= ======= ======= =========
Case          PLL A   PLL B   PLL C   PLL D   Frame   Wall time
============= ======= ======= ======= ======= ======= =========
rearm_a       508.794 206.636 408.100 307.375 186.756 1,190.9 s
rearm_b       508.794 206.661 408.100 307.375 186.750 1,235.5 s
rearm_train_a 524.506 223.586 423.863 324.400 203.850 1,306.8 s
rearm_train_b 524.706 224.011 424.188 324.694 204.194 1,308.1 s
============= ======= ======= ======= ======= ======= =========

``rearm_retry_a`` (PLL A loss with one, then three failed trainings) re-armed
635.194 us and 856.506 us after the lock returned (762.2 s of wall time).

Top-level, coverage and netlist runs
------------------------------------

``make coverage`` (six jobs, 1,713 s): 88 of 88 cases pass in the coverage
build, and the testbench covers 3,779 of 3,992 lines of ``rtl/`` (94.7 %,
target 90 %; release 1.1: 94.4 %)::

    rtl/shell/group_phase.sv       76 /     76   100.0 %
    rtl/shell/tdc.sv               94 /    104    90.4 %
    rtl/shell/trigger.sv          233 /    245    95.1 %
    total                        3779 /   3992    94.7 %  (target 90 %, 88 runs)

``make sim-netlist`` synthesized the release RTL again and ran smoke_a and
smoke_b on the netlists of both images: both pass (127.2 s and 123.2 s).
``make sim-4state``: ``PASS 4state: 500 samples of 21 control outputs after
reset, none unknown``.

A clean clone of 1deb435 ran ``.ci/run`` under ``env -i`` with only PATH,
CI=true and an empty HOME: exit 0 in 968 s (16 min 8 s), with the power-up
sweep running beside it. It ran 88 of 88 top-level cases, the two
routed-cell cases, the must-fail case (failed as it must), 501 pytest tests,
the unit suites with ``tb_group_phase`` and the six planted faults (all
caught) (``runs/ci/clean_checkout.rst``).
