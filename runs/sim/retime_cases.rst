Routed retiming cases
=====================

The cases of ``tests/cases/retime`` were run on this machine with the build
of ``make sim-retime`` (``TB_CELL_DELAYS``), beside other work. Their figures
are those of run A_1 of the ``make full`` run of commit 1ad0784, written by
``tests/cases/retime/make_cell_delays.py`` (``doc/testbench.rst``, Routed
capture cells). The release 1.1 runs used the RTL of commit 51e84f6 (release
1.1 with the cell delay hook), one job each. The release 1.2 runs used the
tap retimer as merged in commit 375b4bf, with ``make sim-retime TB_JOBS=2``,
which took 7 min 13 s in all. An earlier merge of the tap retimer (commit
3d79965) gave the same retrims, codes and frames in 437.8 and 411.4 s.

=========================== ========= ====== ======= ==================================================
Case                        RTL       Result Wall s  Log
=========================== ========= ====== ======= ==================================================
power_up_routed_a           1.1       pass   445.5   sweep over n = 10 to 150, best n 100, formula to
                                                     n 102, group b -5.6 ps; 8,056 of 39,948 events
                                                     before the first table off ideal retiming
power_up_routed_a           1.2       pass   414.0   the same retrims, group b -5.6 ps; 8,195 of
                                                     39,932 events before the first table off ideal
                                                     retiming
power_up_in_window_a        1.1       FAIL   493.2   no retrim; "register 0x0006 [8 +: 8] is 0 after
                                                     2900 us, 1 awaited"
power_up_in_window_a        1.2       pass   432.9   sweep from n 0 (group b 2,611.6 ps), best n 90,
                                                     formula to n 93, group b -5.6 ps
=========================== ========= ====== ======= ==================================================

In both passing runs of ``power_up_routed_a`` every one of the events after
the first table pairs with the model, and 3 frames follow the first table
and match the replay. Cells 7 and 15 of input 0 changed 2,260 and 2,258
times inside their release 1.1 window, all at the sweep step n = 10, and no
cell arrived inside a cap_clk[4] window only. Lines from the release 1.1
log::

   [191100001000] engine retrim to 0x80
   ...
   [2191020001000] engine retrim to 0x19
   [2334300001000] engine retrim to 0x97
   [2453877807000] group b -5.6 ps off its nominal phase (limit 40.0 ps)
   [2453877807000] cell 7 of converter 0: 2260 changes in a cap_clk[0] window, 1112 taken at that edge, 1148 at the next
   PASS power_up_routed_a: 21 frames, 10752 columns checked, 107026 triggers sent
   codes: 46421 events, 46421 paired with the model's edges, 0 within 2.0 ps of an instant, 0 mismatched, 0 edges without an event
   frames: 21 received, 3 after the first table compared against the replay, 23 buffers closed
   PASS check_cal

On release 1.2 the host received a status packet with HEALTH_STICKY[8]
(sample latency changed) after the first sweep retrim of each case, 181 and
302 us after the epoch, and on release 1.1 none. Neither case reads the
latency, so this was not looked into further.

An earlier form of the case, with 8 ns pulses at 40 M/s and a frame interval
of 100 us, also passed on the release 1.1 RTL, in 615 s with the same
retrims. The committed form was shortened for wall time and given 3 ns
pulses for the reason below.

The release 1.1 failure of ``power_up_in_window_a`` was read from a probe of
the same start that stopped after 560 us (12,000 pulses per input) and read
the engine: CAL_STATUS state 2, 0 rounds passed, 53 held, CAL_RETRIMS 0.
Every round was consistent but neither uniform nor with the sweep condition.
On release 1.2 the first sweep retrim came 243 us after the epoch.

Probes at trim 0
----------------

More probe runs, not kept as cases, took ``power_up_routed_a`` without
acquisition, 12,000 pulses per input at 40 M/s and k 8, and read the engine
330 us after the epoch. The 8 ns probe used the figures of run A_2 of the
same ``make full`` run, written the same way, whose trigger cells are also
clean at trim 0.

=============== =========== =======================================================
Pulse width     RTL         Engine after 330 us
=============== =========== =======================================================
8 ns            1.1         two sweep retrims (to n 10 and 20), 24 rounds held in all
1.25 ns         1.1, 1.2    30 rounds held, no retrim (CAL_STATUS state 2,
                            CAL_RETRIMS 0), the same on both
=============== =========== =======================================================

At the untrimmed offset the falling edges of the pulses fill codes 7 and 15,
so no edge code is empty, and in the converter model 4 \|D\| is about 0.94 N
with 8 ns pulses and 0.1 N with 1.25 ns pulses. An 8 ns round then meets the
sweep condition only by chance at k 8, and a 1.25 ns round never, so a board
at power-up with the maximum figures and pulses of the specification's
shortest width holds every round at trim 0. The trigger input cells are clean
at trim 0, so this does not come from the retiming, and the tap retimer holds
in the same way.

The converter model of ``model/expand_cal.py`` (ideal retiming) was run on
8,192 even pulses per input at 40 M/s with group b at 2,260 ps, and its
detections were cut into rounds of k 8 for the engine arithmetic of
``model/calibration.py``. Every round was consistent and none uniform.

============ ========================= ============================
Pulse width  Rounds with the sweep      Rounds held
             condition (sweep start)
============ ========================= ============================
1.25 ns      0                         30
2 ns         0                         39
3 ns         47                        0
5 ns         3                         49
8 ns         5                         47
12 ns        9                         43
============ ========================= ============================

Search for a start that the routed retiming fails
--------------------------------------------------

Starts were searched with a Python model of the release 1.1 converter (the
converter model of ``model/expand_cal.py`` with the routed arrivals and
random windows of the testbench, cap_clk[4] windows left out) driving the
engine of ``model/calibration.py`` at k 8, from every one of the 160 trim
indices, each once with the routed figures and once with ideal retiming. The
script was a one-off and is not kept. The minimum figures took the SDF
minimum routes and clock to Q, hold 196 ps and the group offset of 797 ps.

========== ======= ========================================= ======================================
Figures    Pulses  No convergence, routed retiming           No convergence, ideal retiming
========== ======= ========================================= ======================================
maximum    8 ns    n = 2 to 10, 12 to 14, 24 to 28, 101      n = 2 to 32, 101
minimum    8 ns    n = 40 to 54, 66 to 69                    n = 40 to 69
maximum    3 ns    n = 9 to 23, 101                          n = 11 to 52, 101
========== ======= ========================================= ======================================

No round with a cell off its intended edge was accepted. Only n = 9 and 10
with 3 ns pulses failed with the routed retiming and passed with ideal
retiming, and n = 9 became ``power_up_in_window_a``. At n = 9 the model
opened a sweep in none of 20 rounds with the routed figures and in 1 of 20
with ideal retiming, so the difference rests on the noise of k 8 rounds. Every other start that
does not converge holds every round without a sweep, with group b 6 to 8
bins late, under both retimings, or, at n = 101, ends on a table 44.7 ps
off, which the delta of a k 8 round (6.1 ps a count) allows. These engine
holds are not cases here. Only n = 9 (3 ns) of the search was run in the
testbench.
