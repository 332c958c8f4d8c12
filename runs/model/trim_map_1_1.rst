Trim map on the release 1.1 runs
================================

The eight locked runs of ``make full`` of commit 1ad0784 (release 1.1 locks,
seeds 1 to 4, both images, exit 0) carry no retiming entries, so
``flow/retiming.py RUN --out COPY`` added them to copies of each run's
``capture_delays.json`` from the run's own ``ets.sdf`` and
``placement.json``, without place and route. Every capture cell drives
exactly one flip-flop, cells 0 to 8 the rising-edge register of cap_clk[0]
and cells 9 to 15 the falling-edge one, with setup 0 ps and hold 231 ps
(Trellis maximum). The trim map was then run from commit 61280db:

::

   python3 -m model.trim_map A_1 A_2 A_3 A_4 B_1 B_2 B_3 B_4 --trim constraints/locks/trim.json

It drew k = 16 rounds with the 20 ps in-group spread and seed 20261222,
from all 160 trim indices, at both figures, for pulses of 12 ns (the
specification's shortest) and 1, 2, 3 and 8 ns (the testbench's widths),
12,800 starts in all, in 157 s on 3 workers. It failed:

::

   starts: 12800, within 40 ps 9618, converged outside 0, held 3182
   starts with a round drawn while a cell is misretimed: 9776, with such a round passed: 8063 (75346 rounds)
   rounds per start 2 to 400, retrims 0 to 18
   fewest non-zero codes of a consistent round with the sweep condition: 6 (SWEEP_CODES 5)
   FAIL 3182 starts do not converge within 40 ps

So not every start converges, and most converging starts pass rounds while a
cell is misretimed. "Held" means no table on one or both inputs after the
round limit of 400 rounds. No start converged outside 40 ps.

Results per pulse width
-----------------------

Starts per outcome over both figures, both images and the four seeds
(2,560 starts per width). The misretimed columns count the starts that passed
at least one round (a delta, a retrim, a table or a sweep start) while a cell
of the measured input was misretimed, and those rounds.

========= ====== ====== ================== ================== ======
Width     Within Held   Starts, misretimed Rounds, misretimed Fewest
                        round passed       round passed       codes
========= ====== ====== ================== ================== ======
12 ns     2,265  295    1,947              21,411             6
8 ns      2,259  301    1,939              21,491             6
3 ns      2,198  362    1,878              16,382             6
2 ns      1,925  635    1,605              13,778             8
1 ns      971    1,589  694                2,284              8
========= ====== ====== ================== ================== ======

The group offsets of the held starts (nextpnr's maximum figures put trim 0 at
+2,260 ps and the minimum figures at +797 ps; every run has the same chain):

======== ========================================= ========================
Width    Held, a cell misretimed in every round    Held, no cell misretimed
======== ========================================= ========================
12 ns    -3,052 to -2,623 ps, +2,612 to +2,984 ps  +2,242 to +2,711 ps
8 ns     -3,052 to -2,623 ps, +2,612 to +2,984 ps  +2,221 to +2,711 ps
3 ns     -3,109 to -2,680 ps, +2,612 to +3,119 ps  +2,633 to +2,711 ps
======== ========================================= ========================

From trim 0 at the maximum figures (+2,260 ps) all eight runs held with
12, 8, 2 and 1 ns pulses and converged with 3 ns pulses. The worst starts of
the report:

::

   img run        figure  width    n    trim outcome final   resid rounds retrims sweeps misret passed fewest
   A   A_4        max     12.0n  159 (36,3) held     102    -5.6    400      17      1     18     13      8  no table on input 1 after 400 rounds, passed misretimed on input 0 and 1
   B   B_1        max     12.0n  159 (36,3) held     102    -5.6    400      17      1     18     13      6  no table on input 1 after 400 rounds, passed misretimed on input 0 and 1
   A   A_1        min     12.0n   37 ( 8,1) held      37 +2242.3    400       0      0      0      0      -  no table on input 0 and 1 after 400 rounds

The first two reached the right trim after a sweep that started late in the
400 rounds, so they would have converged given more rounds.

Causes
------

The map was run again with the same seed in three variants to tell the
retiming from the pulses: step edges instead of pulses (``--widths-ps inf``),
and the same registers with no delay, setup or hold (``--ideal-retiming``, a
diagnostic):

========== ================ ====== ===== ======
Retiming   Trigger          Starts Held  Fewest
                                         codes
========== ================ ====== ===== ======
ideal      step             2,560  0     6
routed     step             2,560  27    5
ideal      pulses, 5 widths 12,800 4,418 7
routed     pulses, 5 widths 12,800 3,182 6
========== ================ ====== ===== ======

With ideal retiming and step edges every start converges and the fewest codes
are 6, as the release 1.1 model found. The routed retiming alone holds 27
starts at -3,052 to -2,680 ps, where PLL B cells are registered a cycle early
in every round, and a consistent round with the sweep condition then has 5
codes, which is not above SWEEP_CODES. The pulses alone hold many more starts
at the far offsets, because out-of-order samples turn the trailing edge into
codes of its own (up to about 2.2 codes per pulse), and those fill the edge
codes so that neither an empty edge code nor 4 \|D\| >= N starts a sweep.
That part does not depend on the retiming, so the tap retimer alone does not
remove it. A histogram that counted only the first code of each pulse
(``--first-hit-only``, a diagnostic of what a histogram of qualified events
would see, run from commit 3b359a5 with the same model otherwise) held 95 starts at 12 ns, 2 at 3 ns and 1,361 at 1 ns, every one at
2 ns and above with a cell misretimed in every round.

Notes
-----

The routes from the capture cells to their retiming registers are not in the
routing lock, so they differ between the eight runs by up to 393 ps at the
maximum figures, while the capture cells and the group offset are the same
in all of them. The post-route hook's netlist search for the retiming
registers was not exercised, because these runs predate it; the registers
came from the SDF connections. The tap retimer was exercised only on the
generated runs of ``tests/cases/retiming``. The decode was compared with the
testbench's reference decoder, not with an RTL simulation of the routed
delays.
