CI in a clean checkout
======================

Release 1.4
-----------

The CI run of e6f5af1 passed in 2,188 s (36 min 28 s), as the CI service
reports it; its output is not kept for a run that passes.

``env -u HOME bash .ci/run`` in a fresh clone of 52da6b4 (RTL 26cb4dd) on
this machine with nothing else running exited 0 after 39 min 58 s: 104 of
104 cases and both routed-cell cases pass, the must-fail case fails as it
must, pytest 687 passed (8 min 32 s), the planted faults 6 of 6 caught, and
the unit suites, lint, synthesis and packing pass. The case times sum to
20,922 s over twelve jobs, against 7,518 s in ``tests/tb/case_times.txt``
(ten jobs beside one place-and-route run): ``train_stuck_a`` took 778.3 s
against 270 s there. The whole run used 440 min of user time on fifteen
cores, so the cases ran about 2.8 times slower per case than in the
recorded run while every stage of ``make test`` shared the cores. The
longest cases were ``power_up_in_window_a`` (842.5 s) and
``power_up_routed_a`` (798.0 s).

The CI run of 125eb71 exited 2 after 2,032 s. Its printed part shows 104 of
104 cases, the must-fail case and the receiver's unit suites passing; the
part that failed was not in it. ``make unit-hist`` could not build
``tb_hist`` on that commit, because the testbench did not connect the
converter's word port that 623e2f1 had added (Verilator PINMISSING), and
``tb_hist`` connects it from 8da9dc1 on.

``env -u HOME bash .ci/run`` in a fresh clone of 125eb71, beside two
unlocked place-and-route runs, a designated run and a model run (load
about 30 on 15 cores), exited 2 after 41 min 40 s: the same ``tb_hist``
build error, the many-seed self-calibration test stopped by its 300 s
time-out, and nine top-level cases stopped by the 900 s wall-clock limit
(95 of 104 passed). The self-calibration test took 236 s beside the same
runs and has 900 s from 0661ecd on.

The same command in a fresh clone of bdef49b, beside the release run of
a8ebcd3, ``make coverage``, ``make sim-full`` and ``make sim-rearm`` (load
about 25), exited 2 after 55 min 30 s: pytest 683 passed, the unit suites,
synthesis and the planted faults (6 of 6) passed, the packing step did not
run after make stopped, and 101 of 104 cases passed, the
other three (``train_stuck_a``, ``cal_sweep_a``, ``cal_drift_500_b``, 200
to 270 s each in ``tests/tb/case_times.txt``) stopped by the 900 s
wall-clock limit. No clean-checkout run was made on an idle machine in this
release.

Release 1.3
-----------

``env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run`` was run in a
fresh clone of commit 1856c34 (RTL of 38af29e) with an empty build folder,
with the routed-cell case of ``make sim-full`` on one core beside it. There
``make test`` started the planted faults right after the cases, with their
testbenches built at -O1, in five make slots. It exited 0 after 1,305 s
(21 min 45 s), over the twenty-minute aim::

    97 of 97 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    664 passed in 235.41s (0:03:55)
    PASS tb_hist with fault head_pair fails as it must: 18 differences (18 counted)
    PASS tb_hist with fault spoil_groups fails as it must: 13 differences (13 spoiled)
    6 passed, 0 failed

The faults now ended before the last case, and the log ended on synthesis
and the two pack runs, which had waited for a free slot. Synthesis alone
takes 3 min 39 s (a run of ``make synth`` in an empty build folder on an
idle machine).

The same command on a fresh clone of 0f23103, which started synthesis
beside the cases with six slots, on an otherwise idle machine, exited 0
after 1,342 s (22 min 22 s), with the same results (664 pytest tests passed
in 260.54 s). Its log ended on the last top-level case and the receiver's
unit suite: with synthesis beside them the cases themselves ended last. The
ordering of 1856c34 was put back (b77502c). In a clone of dabd0f0 with
empty build folders, run side by side on an otherwise idle machine, ``make
-j6 unit`` took 8 min 43 s and 1,743 CPU seconds, and the three testbench
builds of ``.ci/run`` 6 min 45 s and 1,236 CPU seconds; the cases take
7,096 s of case time. Synthesis, pytest, lint, packing and the faults were
not measured this way.

``env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run`` was run in a
fresh clone of commit 2b4a8d4 (RTL of c97e288, testbench at -O2) with an
empty build folder, with the two netlist builds of ``make sim-netlist`` (two
cores) beside it. It exited 0 after 1,293 s (21 min 33 s), over the
twenty-minute aim (README known issue 14)::

    97 of 97 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    661 passed in 163.34s (0:02:43)
    6 passed, 0 failed

The testbench builds ended 5 min 25 s in, the last top-level case 16 min
42 s in, and the planted faults, whose two smoke rows build the testbench
again, 21 min 33 s in. An earlier run of the same commit, with a designated
run, the trim map probe and the netlist synthesis beside it, exited 0 after
1,711 s.

``env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run`` was run in a
fresh clone of commit bc99957 (RTL of 2bf74a0) with an empty build folder,
with the power-up sweep and the routed-cell case of ``make sim-full`` on one
core each beside it. It exited 0 after 1,368 s (22 min 48 s), over the
twenty-minute aim (README known issue 14). It ran 97 of 97 top-level cases,
the two routed-cell cases, the must-fail case, 661 pytest tests, the unit
suites and the six planted faults, all caught::

    97 of 97 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    661 passed in 155.95s (0:02:35)
    6 passed, 0 failed

The first clean-checkout run of release 1.3, of commit 4eba2ef (RTL of
2bf74a0), ran ``env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run``
with an empty build folder while ``make coverage`` (six jobs), ``make
sim-rearm`` (three) and ``make sim-full`` (two) ran beside it. It exited 0
after 1,677 s (27 min 57 s), over the twenty-minute aim. It ran 97 of 97
top-level cases, the two routed-cell cases, the must-fail case (failed as it
must), 661 pytest tests, the unit suites with ``tb_hist`` and its planted
faults, and the six planted faults of the table, all caught::

    97 of 97 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    6 passed, 0 failed

Release 1.2
-----------

``env -i PATH=$PATH HOME=<empty folder> CI=true bash .ci/run`` was run in a
fresh clone of commit 1deb435 (release 1.2 RTL and locks) with an empty build
folder. It exited 0 after 968 s (16 min 8 s), with the power-up sweep of
``make sim-full`` on one core beside it for the first 7 minutes. It ran 88
of 88 top-level cases, the two routed-cell cases, the must-fail case, 501
pytest tests, the unit suites and six planted faults, all caught::

    88 of 88 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    6 passed, 0 failed

The run of cba8175 before it exited 0 after 1,318 s (21 min 58 s) with the
sweep and the netlist runs beside it. Its two routed-cell cases, the
longest, waited for a make slot until about 815 s after their testbench was
built at 288 s, and ended at 1,318 s, while the other cases had ended at
1,073 s. ``.ci/run`` now builds that testbench with the others before
``make test`` (1deb435).

Release 1.2, first release run
------------------------------

``env -i PATH=$PATH HOME= CI=true bash .ci/run`` was run in a fresh clone of
commit 0269e3a (release 1.2 RTL and locks) with an empty build folder. It
exited 0 after 1,338 s (22 min 18 s), over the twenty-minute aim, while
``make coverage``, the netlist runs and the power-up sweep of ``make
sim-full`` ran on the same machine (load average about 20 on 15 cores). It
ran 88 of 88 top-level cases, the two routed-cell cases of ``make
sim-retime``, the must-fail case, 499 pytest tests and six planted faults,
all caught::

    88 of 88 cases pass
    2 of 2 cases pass
    edge_lane_nowords_a failed as it must: frame 1 word
    6 passed, 0 failed

The tree was not timed alone. ``train_stuck_a`` (about 7 minutes) is not yet
in ``tests/tb/case_times.txt``, so it starts first as a case without a time,
as do the other cases added in release 1.2.

Release 1.1, merged tree
------------------------

``env -i PATH=$PATH HOME= CI=true bash .ci/run`` was run in a fresh clone of
commit d7726d3 (release RTL, locks and the CI changes) with an empty build
folder and nothing else running. It exited 0 after 725 s (12 min 5 s): 82 of
82 cases pass and every other stage passed.

Release 1.1, CI time
--------------------

The top-level cases take 98 % of the case time in the simulator. A run of
the 82 cases with twelve jobs on commit a610780 (``stages.txt`` per case,
the unit suites running beside it, no place and route) gave 628.8 s of wall
time and these sums: expander 33 s, simulator 6,686 s, ``check_cal.py``
124 s. The other stages, each run alone, took: lint 3.1 s, pytest 24.4 s,
unit suites 604 s (794 s of user time, serial), both testbench builds 99.6 s,
the shell synthesis 54 s, the must-fail case 104.7 s. The full synthesis,
pack and planted faults were not timed alone.

Three causes were found. Under ``make -j4 test`` the testbench builds and the
cases came after the unit suites in the job slots, so the cases started
about four minutes after the builds ended, and the must-fail case ran alone
after the 82. The cases started in name order. And the check of
``cal_sweep_a``, the longest case, spent most of its 38.6 s in the converter
model of ``model/expand_cal.py`` on windows without an edge. The fixes:
``.ci/run`` builds the testbenches first and ``make test`` lists ``sim``
first, with the must-fail case as its own target beside the cases; the cases
start longest first from ``tests/tb/case_times.txt``; the converter model
skips windows where the pad level is steady and looks up the group shift
once per window. ``tests/tb/compare_checks.py --reference a610780`` on the
saved outputs of all 82 cases gave equal stimulus, expected files and check
output for every case, and it fails on a planted change (CLEARANCE_PS 3.5).
No case was shortened, and no wait of a case was changed.

=========================== ============== ==============
Case (sim s / check s)      a610780        73f378b
=========================== ============== ==============
cal_sweep_a                 280.7 / 38.6   331.0 / 10.6
cal_drift_500_b             294.6 / 0.9    338.7 / 0.6
cal_drift_250_b             289.9 / 0.7    337.7 / 0.5
cal_drift_250_a             285.9 / 0.9    344.6 / 0.7
cal_drift_500_a             285.5 / 1.0    343.7 / 0.7
cal_locked_a                164.0 / 1.1    219.4 / 0.6
cal_slipping_a              163.9 / 0.6    228.7 / 0.6
lock_timeout_b_a            163.7 / -      219.4 / -
cal_stop_hist_retrim_a      152.6 / 8.0    208.3 / 3.4
cal_stop_hist_shadow_a      149.1 / 8.2    190.6 / 3.5
all 82, summed              6,686 / 124    7,074 / 51
=========================== ============== ==============

The after column is from the clean-checkout run below, on a more loaded
machine, so its simulator times are longer.

``bash .ci/run`` was run with ``time`` in a fresh clone of commit 73f378b in
/var/cache/monmouth-ets/ci_clone with its own empty build folder, under
``env -i`` with only PATH, CI=true and an empty HOME. No place and route ran,
but a coverage run of six jobs from another checkout ran beside it for its
first five minutes (load average 18 to 20, then 13 to 15). It exited 0
after 11 min 44 s (wall), 129 min of user time, against 31 min 36 s for the
run of release 1.1 below. The cases ran from 13:08:10
to 13:18:23 and ended last. The stages gave the same results as in the table
of release 1.1 below, with 407 pytest tests, 26,116 shell cells and 4 faults
caught.

A first clean-checkout run, of 5dd61de, was stopped after five minutes. Its
testbenches were built at 13:02:57, but ``make -j4 test`` had given the freed
slots to the unit suites, faults and synthesis, and the cases started only at
about 13:06. 73f378b builds the testbenches before ``make test``.

The verilator options (-O3) were not measured, and the per-case waits were
not reviewed for idle time.

Release 1.1
-----------

``bash .ci/run`` was run in a fresh clone of commit 3758272 (the RTL and
locks of fc69082) under ``env -i`` with only PATH and an empty HOME, on this
15-core machine while line coverage (four jobs) and the netlist smoke run
were going. It exited 0 after 31 min 36 s (wall), 234 min of user time,
against the twenty-minute aim (README known issues).

=================== ==========================================
Stage               Result
=================== ==========================================
lint                both images clean
pytest              404 passed
unit testbenches    cdc, merge, capture, memory, acquire, host, mask,
                    clocking, health and cal passed
top-level cases     82 of 82 pass, and the must-fail case fails as it must
synth               shell netlist identical in both images (25,811 cells),
                    16 sampling phases with the trim at zero
pack                both images packed
planted faults      4 caught (rows 1, 2, 4, 5; row 2 now by the acquire
                    unit testbench), row 3 listed as equivalent
=================== ==========================================

The top-level cases take about 170 min of simulation in all (``make sim``
wall times in ``runs/sim/release_1_1_cases.rst``), and the longest,
``cal_sweep_a``, 9 to 10 minutes alone, so even on an idle machine of this
size the run is not expected far below twenty minutes.

Release 1.0
-----------

``bash .ci/run`` was run in a fresh clone of commit 01c4c41 in /tmp, under
``env -i`` with only PATH, CI=true and an empty HOME, on this 15-core machine
while the eight nextpnr runs of the release run were going. It exited 0
after 13 min 29 s (wall).

=================== ==========================================
Stage               Result
=================== ==========================================
lint                both images clean
pytest              181 passed
unit testbenches    cdc, merge, capture, memory, acquire, host, mask and
                    clocking passed
top-level cases     44 of 44 pass
synth               shell netlist identical in both images (16,629 cells),
                    16 sampling phases with the trim at zero
pack                both images packed
planted faults      4 passed, 0 failed (row 3 listed as equivalent)
=================== ==========================================

The previous clean-checkout run, of commit fad9412 with 35 cases and 158
pytest tests, took 12 min 6 s.

An earlier clean-checkout run (commit f893d3c) stopped in synthesis, because
a localparam added to ets_shell for the testbench's nominal phase was taken
by the netlist check for a shell parameter. The switch moved into the trim
package (5d412c8 onwards), and the run above is the next one.
