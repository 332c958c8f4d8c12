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

With the histogram qualification
--------------------------------

The histograms now count a hit only when the raw PLL A cells around it hold
a rise (cell 11 of the previous word, cells 0 to 3 and 8 to 11, cell 0 of
the next word, an inactive cell directly followed by an active one), as the
specification's section Trigger pulse width states. The model applies that
rule to every decoded word, and the tap retimer's word alignment now comes
from the group phase measurement as specified (toggle intervals, arc, m, the
tap nearest half a period after the launch edge), with the setup and hold of
the run's PLL A retiming registers as the window in which a toggle sample is
taken either way. The trim map was run from commit 1d08501 with the same
seed, k = 16, 20 ps spread and 160 starts, at the specification's shortest
pulse (2.25 ns) and the widths of the cases that run the engine (3 and 8 ns),
on three sets of delays:

* the generated tap case ``tests/cases/retiming/tap`` (both images);
* the eight release 1.1 runs above (release 1.1 retiming, cells 0 to 8 on
  cap_clk[0] rising and 9 to 15 on its falling edge);
* the designated run of the tap retimer RTL (image A only, routed from the
  tap retimer branch), extended by ``flow/retiming.py`` and
  ``flow/group_offset.py`` on a copy, which set its own trim (TRIM_C 22,
  TRIM_D 3, residual -15.6 ps). Cells 4 to 7 reach cap_clk[4] rising and 12
  to 15 its falling edge, every cell drives one register, setup 0 ps and hold
  231 ps. Only one image exists, so it ran with ``--unpaired``.

::

   python3 -m model.trim_map tests/cases/retiming/tap/A tests/cases/retiming/tap/B --trim tests/cases/cal/selfcal_trim.json
   python3 -m model.trim_map A_1 A_2 A_3 A_4 B_1 B_2 B_3 B_4 --trim constraints/locks/trim.json
   python3 -m model.trim_map designated --unpaired --trim trim.json

Every one of them failed:

::

   tap case:    starts: 1920, within 40 ps 1858, converged outside 0, held 62
   release 1.1: starts: 7680, within 40 ps 6873, converged outside 0, held 807
                starts with a round drawn while a cell is misretimed: 6497, with such a round passed: 5913 (67028 rounds)
                fewest non-zero codes of a consistent round with the sweep condition: 5 (SWEEP_CODES 5)
   tap RTL:     starts: 960, within 40 ps 915, converged outside 0, held 45

Results per pulse width (starts over both figures, and over both images and
all seeds where there are several):

=========== ======= ====== ====== ==== ================== ================== ======
Delays      Width   Starts Within Held Starts, misretimed Rounds, misretimed Fewest
                                       round passed       round passed       codes
=========== ======= ====== ====== ==== ================== ================== ======
tap case    8 ns    640    640    0    0                  0                  6
tap case    3 ns    640    640    0    0                  0                  6
tap case    2.25 ns 640    578    62   0                  0                  7
release 1.1 8 ns    2,560  2,533  27   2,213              30,679             5
release 1.1 3 ns    2,560  2,275  285  1,955              18,641             5
release 1.1 2.25 ns 2,560  2,065  495  1,745              17,708             7
tap RTL     8 ns    320    320    0    0                  0                  6
tap RTL     3 ns    320    312    8    0                  0                  6
tap RTL     2.25 ns 320    283    37   0                  0                  7
=========== ======= ====== ====== ==== ================== ================== ======

No start converged outside 40 ps in any set. With the tap retimer no round
was drawn with a cell misretimed. The held starts of the tap retimer never
leave their start (no retrim, no sweep): in the tap case they lie at +2,070
to +2,678 ps (2.25 ns), in the tap RTL at +2,068 to +2,888 ps (2.25 ns) and
+2,719 to +2,928 ps (3 ns). On the release 1.1 retiming the 27 starts held at
8 ns are the same -3,052 to -2,680 ps as with step edges, where PLL B cells
are registered a cycle early in every round, and the 5 codes at the fewest
come from there too.

Causes
------

The rule removes the trailing-edge codes of long pulses. On the release 1.1
retiming, 8 ns pulses held 301 of 2,560 starts without it and 27 with it,
which are those of the routed retiming alone, and the tap retimer converges
from every start at 8 ns. The rule does not give one hit per pulse once the
PLL B group is more than about a bin from its calibrated phase:

* The pair of cell 11 and the next cell 0 belongs to the sequences of two
  words. A pulse that rises between instant 11 and the next instant 0 is
  counted in the first word, and again in the second when a late PLL B cell
  15 of the first word already reads the trailing edge, so that the second
  word decodes code 15 at position 0. This happens only when the pulse ends
  before that late cell samples. On input 0 of the tap RTL at the maximum
  figures, pulses up to 7 ns give two hits at some offset and 7.5 and 8 ns
  never do. The second hits fill edge codes 7 and 15, so that no sweep
  starts.
* A step or long pulse can go uncounted, when the word that decodes its hit
  is not the one that holds its PLL A rise (about 6 % of phases at -2.9 ns
  in the generated cases).

The diagnostic ``--rule once``, in which the shared pair serves a word only
when the word before was not counted (not the hardware's rule), leaves at
most one hit per pulse and held fewer starts with the same seed:

=========== ======= ======================= =========================
Delays      Width   Held, rule of the       Held, shared pair once
                    specification           (diagnostic)
=========== ======= ======================= =========================
tap case    2.25 ns 62                      12 (+2,578 to +2,695 ps)
tap RTL     3 ns    8                       0
tap RTL     2.25 ns 37                      14 (+2,563 to +2,914 ps)
release 1.1 8 ns    27                      2
release 1.1 3 ns    285                     68
release 1.1 2.25 ns 495                     288
=========== ======= ======================= =========================

With ideal retiming of the release 1.1 structure (``--ideal-retiming``) the
rule held none at 8 ns, 608 at 3 ns and 540 at 2.25 ns, over the whole range
of offsets and with no cell misretimed, so the short-pulse holds come from
the rule and the word order, not from the routes.

Notes
-----

The group phase code of the model meets the one sixteenth of the interface
only with exact samples. With the 231 ps hold taken as the window, a phase
just above 5/16 can measure 4, an error of up to 1.64 sixteenths with the
20 ps spread, and the tap hop still keeps 5.06/16 (offsets on a 5 ps grid). With exact
samples and the 20 ps spread, the arc is empty within about 0.05/16 of
phases 1, 7, 9 and 15 sixteenths and at 14 exactly, and no code is given,
which in hardware means that the measurement is tried again without end.
The either-way window of the word alignment lies at 11/16 of true phase (to
11.6/16 with the hold), where the interface speaks of 12/16 plus or minus
one sixteenth. The routed toggle paths and the tap hop are not in the model
(the hop is taken as ideal), and the tap RTL was mapped on image A only.

Nothing here was compared with an RTL simulation of the rule, which is not
on this branch. The testbench's histogram check with the model of the rule
was run on this branch's RTL, which counts every hit: calibration_a and
calibration_b fail as they must until the rule is in the RTL (72 counted
against 58 and 56 predicted), while cal_stop_hist_retrim_a, cal_offset_sign_a
and basic_a pass.

With the shared pair counted once
---------------------------------

The histogram rule was changed so that the pair of cell 11 and the next cell
0 serves a word only when the word before was not counted, which is the
diagnostic ``--rule once`` above made the model's default. The plain rule is
kept as the diagnostic ``--rule twice``. The shortest pulse became 3 ns, so
the map draws 3 and 8 ns. It was run from commit cbac9d5 with the same seed,
k = 16 and 20 ps spread, on the generated tap case and on the extended copy
of the designated run above (the unlocked run of image A, seed 1, of commit
8279688), with 2 and 1 workers:

::

   python3 -m model.trim_map tests/cases/retiming/tap/A tests/cases/retiming/tap/B --trim tests/cases/cal/selfcal_trim.json
   python3 -m model.trim_map designated --unpaired --trim trim.json

Both passed:

::

   tap case:  starts: 1280, within 40 ps 1280, converged outside 0, held 0
   tap RTL:   starts: 640, within 40 ps 640, converged outside 0, held 0
              PASS every start converges within the budget and the fewest codes are above SWEEP_CODES

The same runs with ``--widths-ps 2250`` failed, which is why the shortest
pulse is 3 ns and not 2.25 ns:

=========== ======= ====== ============ =========== ======================
Delays      Width   Starts Held, plain  Held, once  Held offsets, once
                           rule above
=========== ======= ====== ============ =========== ======================
tap case    8 ns    640    0            0
tap case    3 ns    640    0            0
tap case    2.25 ns 640    62           12          +2,578 to +2,695 ps
tap RTL     8 ns    320    0            0
tap RTL     3 ns    320    8            0
tap RTL     2.25 ns 320    37           12          +2,576 to +2,914 ps
=========== ======= ====== ============ =========== ======================

No round was drawn with a cell misretimed, the rounds per start were 2 to 53
at 3 and 8 ns, and the fewest codes were 6. The held starts at 2.25 ns never
leave their start. The testbench's converter model applies the same
condition, so the ``hist_edge`` lines no longer list a pulse with count 2.
The release 1.1 runs were not mapped again, and the RTL still counts every
hit, so calibration_a and calibration_b still fail the histogram check until
the rule is in the RTL (not run again here).

With the shared pair used up
----------------------------

The rule above lost hits when an edge falls in every capture word: a word
counted through its own cells left the next word no pair, so a code 15 edge
that the PLL A cells see only through the pair went uncounted. The hardware
rule became the model's ``final``. A word counted through the pair of cell 11
and the next cell 0 alone uses the pair up, and otherwise the next word may
use it. The former rule is kept as the diagnostic ``--rule once``, and
tests/test_trim_map.py shows it losing every second hit of such a pattern
while ``final`` counts each. The map was run again with the same seed, k = 16
and 20 ps spread, one worker each, on the generated tap case and on the
extended copy of the designated run, at the default widths and with
``--widths-ps 2250``:

::

   tap case:  starts: 1280, within 40 ps 1280, converged outside 0, held 0
   tap RTL:   starts: 640, within 40 ps 640, converged outside 0, held 0
              PASS every start converges within the budget and the fewest codes are above SWEEP_CODES

=========== ======= ====== ====== ==== ========== ======== ======================
Delays      Width   Starts Within Held Misretimed Fewest   Held offsets
                                       rounds     codes
=========== ======= ====== ====== ==== ========== ======== ======================
tap case    8 ns    640    640    0    0          6
tap case    3 ns    640    640    0    0          6
tap case    2.25 ns 640    628    12   0          7        +2,578 to +2,695 ps
tap RTL     8 ns    320    320    0    0          6
tap RTL     3 ns    320    320    0    0          6
tap RTL     2.25 ns 320    308    12   0          7        +2,576 to +2,914 ps
=========== ======= ====== ====== ==== ========== ======== ======================

The counts equal those with the pair counted once, so the 3 ns shortest pulse
stands. Rounds per start were 2 to 53 at 3 and 8 ns. The release 1.1 runs
were not mapped again, and no RTL simulation of the rule was run here.
