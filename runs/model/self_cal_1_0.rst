Self-calibration on the release 1.0 routed delays
=================================================

The engine's procedure, with the amended round rules of ``model/calibration.py``
(sweep start outside the 10 % rule on SWEEP_CODES = 5 or more non-zero codes,
at most three rounds per sweep index, retrim above 30 ps, both inputs
restarting after a retrim), was run by ``model/selfcal.py`` on the routed
capture delays of the eight locked runs of the release 1.0 ``make full``
(image A and B, seeds 1 to 4, under
/var/cache/monmouth-ets/release_1_0_b/build/flow) with the designated trim of
that release (TRIM_C 27, TRIM_D 0, n = 108)::

    make selfcal BUILD=/var/cache/monmouth-ets/release_1_0_b/build

It exited 0 with 0 of 64 input cases failed (32 with the earlier 12-code
condition, 48 before the amendment). The shell is locked, so all eight runs
carry the same cell delays and the same reference routes (607 ps at
nextpnr's minimum figures and 2,047 ps at its maximum, folded into one
period), and the four pairs differ only in their random draws.

Assumed
-------

- k = 16, seed 20261222, at most 400 rounds per case, one power-up sweep
  grant, auto-retrim set.
- Both inputs have uncorrelated rising trigger edges at the same rate, each
  edge more than two periods from the next. Their rounds complete in turn.
  After a retrim both restart and input 0 is taken to finish first, so the
  round of input 1 in progress is lost.
- The in-group clock spread is 20 ps, applied as +10 ps and -10 ps on
  alternate instants so that every bin is 20 ps (5.1 %) wider or narrower,
  identically in both images. Global insertion and PLL alignment are 0 ps.
- A cell is retimed at the first cap_clk[0] edge of its window (rising for
  cells 0 to 8, falling for 9 to 15) with no setup or clock-to-output margin.
- A case has converged when, after its last retrim, a table has been
  accepted on both inputs. The residual is the reference-chain offset after
  the final trim, as ``flow/group_offset.py`` reports it. DNL is that of the
  code widths at the final trim, before any table. INL is taken with the
  engine's own table of that case and with the table of the other image's
  case.

Sweep count
-----------

SWEEP_CODES was taken from rounds drawn at every trim index n = 0 to 159, for
both figures, both images (runs A_1 and B_1) and both inputs, 20 rounds per
input at k = 14 and 16 and 8 at k = 20::

    python3 -m model.selfcal <A_1> <B_1> --trim constraints/locks/trim.json --rounds 1 --k 16 --trim-map 20

The last line of the k = 14, 16 and 20 runs reads::

    fewest non-zero codes of a round that starts a sweep outside the 10 % rule: 6

The count of non-zero codes depends only on the B group offset, so the
figures and images give the same bands at shifted trims (k = 16, every drawn
round of a trim has the same count):

===================== ==============
B group offset        Non-zero codes
===================== ==============
-1,151 to +1,149 ps   12 to 16
+1,154 to +1,545 ps   11
+1,578 to +1,930 ps   10
+1,935 to +3,107 ps   9
-3,109 to -2,719 ps   9
-2,713 to -2,362 ps   8
-2,328 to -1,937 ps   6
-1,932 to -1,581 ps   8
-1,547 to -1,156 ps   10
===================== ==============

The smallest count is 6, at offsets from -2,328 to -1,937 ps (for example
n = 48 to 57 at the maximum figures). SWEEP_CODES = 6 would start a sweep
from every trim with no margin, so one code was taken off. The locked-trigger
figures allow that margin (``doc/calibration.rst``): with 5 codes a trigger
locked to the sample clock needs 115 to 130 ps rms of jitter before any
round can start a sweep, while up to 100 ps rms it fills at most 4 codes.
With SWEEP_CODES = 5 every trim outside the formula's range starts a sweep:

- At k = 16 each of the 140 trims per figure, image and input outside the
  formula's 20 trims (n = 98 to 117 at the maximum figures, 135 to 154 at the
  minimum, offsets -375 to +373 ps) gave 20 of 20 rounds that were
  consistent and met the sweep condition, either outside the 10 % rule with 6
  or more codes or passing.
- At k = 14 the same holds, except at n = 126 of the minimum figures (-721 ps,
  one input per image) and n = 89 of the maximum figures (-726 ps, image B
  input 1), where one round of 20 missed the sweep condition (4 \|D\| just
  below N) and was held. The engine then repeats the round at the same trim,
which started a sweep in the other 19 draws.
- At k = 20 (8 rounds per input) the bands and the result are the same as at
  k = 16, with every round outside the formula's range starting a sweep.

No trim had halves that disagreed in any drawn round, and no trim failed
the sweep condition in every round, so no trim is out of reach.

Results
-------

Worst over the four pairs (rounds and residual give every value seen):

====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======
Figure Start Image Input Final n   Residual ps  Rounds DNL     INL own  INL other  Result
====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======
min    0     A     0     144, 145  -18.0, +21.1 45     +0.118  -0.084   +0.155     pass
min    0     A     1     144, 145  -18.0, +21.1 45     +0.110  +0.065   +0.144     pass
min    0     B     0     144, 145  -18.0, +21.1 45     +0.118  +0.055   -0.135     pass
min    0     B     1     144, 145  -18.0, +21.1 45     +0.110  -0.055   +0.147     pass
min    108   A     0     144, 145  -18.0, +21.1 45, 46 +0.118  -0.065   +0.155     pass
min    108   A     1     144, 145  -18.0, +21.1 45, 46 +0.110  +0.052   -0.144     pass
min    108   B     0     144, 145  -18.0, +21.1 45     +0.118  +0.069   +0.157     pass
min    108   B     1     144, 145  -18.0, +21.1 45     +0.110  -0.073   -0.144     pass
max    0     A     0     108       +15.8        45, 46 +0.089  -0.067   +0.086     pass
max    0     A     1     108       +15.8        45, 46 +0.092  -0.044   +0.081     pass
max    0     B     0     108       +15.8        45     +0.089  +0.086   -0.067     pass
max    0     B     1     108       +15.8        45     +0.092  +0.081   -0.044     pass
max    108   A     0     108       +15.8        2      +0.089  +0.068   -0.057     pass
max    108   A     1     108       +15.8        2      +0.092  -0.068   +0.058     pass
max    108   B     0     108       +15.8        2      +0.089  -0.057   +0.068     pass
max    108   B     1     108       +15.8        2      +0.092  +0.058   -0.068     pass
====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======

Lines of the report for pair A_1/B_1::

    A_1/B_1    A   min        0 145 (35,1)     45    40      17      1     +21.1  0     22  +0.103   -0.032    +0.036  pass
    A_1/B_1    A   min      108 145 (35,1)     45    40      17      1     +21.1  0     20  +0.103   +0.057    -0.135  pass
    A_1/B_1    A   max        0 108 (27,0)     45    40      17      1     +15.8  0     13  +0.089   -0.067    -0.037  pass
    A_1/B_1    A   max      108 108 (27,0)      2     0       0      0     +15.8  0     12  +0.089   +0.062    -0.057  pass

Change from the second pass
---------------------------

The two starts that stayed held, the minimum figures from n = 108
(-1,424 ps) and the maximum figures from n = 0 (+2,047 ps), now sweep and
converge. Their first round is consistent, fails the 10 % rule, has 10 and 9
non-zero codes and an empty edge code, so it starts the sweep under the
5-code condition. Every sweeping case took 45 or 46 rounds, 40 or 41 of them
held because the sweep indices beyond about one bin give three held rounds
each, and 17 retrims: 15 sweep steps, the move to the best sweep index and
one by the formula. The maximum figures from n = 0 end at 108 in every pair,
the same trim as the start at 108.

Where the two images of a pair ended on different sides of the minimum
figures' zero (144 and 145, -18.0 and +21.1 ps), the other image's table is
one trim step off, which gives the INL of up to 0.157 bin in the last
column, inside the 0.5 bin limit. The last deltas reported at the final
trims are +7 to +18 ps at n = 108, -25 to -15 ps at 144 and +9 to +26 ps at
145, all inside the 30 ps threshold.

Needless sweep and settled trims
--------------------------------

A sweep at a good trim was forced by starting every case inside a sweep begun
at its start index (``python3 -m model.selfcal`` on the same runs with
``--sweep-at-start``, at ``--k 14`` and ``--k 16``, run again with
SWEEP_CODES = 5). Both exited 0 with 0 of 64 input cases failed. At k = 16 the sweep from n = 108 at the maximum
figures ends at 108 in every pair, and every other case ends at 108 or at
144 or 145. At k = 14 some cases end at 107 (-23.3 ps) instead of 108,
because a round at 108 can ask for a retrim at that k.

The share of rounds that ask for a retrim at the final trims was measured
with ``--settle-rounds 4000`` on run A_1 (seed 20261222, held rounds
included in the share):

====== ==== ============ ================ =============== ===============
Figure n    Residual ps  Measured delta   Retrims, k 14   Retrims, k 16
====== ==== ============ ================ =============== ===============
min    144  -18.0        -20.8, -19.8     0.038, 0.027    0.0015, 0.0008
min    145  +21.1        +18.2, +19.2     0.018, 0.025    0, 0.0005
max    107  -23.3        -26.1, -25.0     0.16, 0.12      0.10, 0.055
max    108  +15.8        +13.0, +14.0     0.003, 0.0045   0, 0
====== ==== ============ ================ =============== ===============

Measured delta is the mean over the passing rounds of input 0 and of input
1 at k = 16 (the k = 14 means agree within 0.3 ps). Each pair of figures is
for input 0 and input 1. A retrim from 107 goes to 108 and is wanted. Between
144 and 145 the engine toggles, once in 26 to 56 rounds of an input at k = 14
and once in 700 rounds or more at k = 16. The minimum figures' zero lies
nearly midway between the two trims, and the edge cells' own skew (the
measured delta is 1 to 3 ps more negative than the residual) leaves the
measured delta only 9 to 12 ps from the 30 ps threshold, 1.5 to 2 standard
deviations at k = 14.

Not checked
-----------

No RTL of the engine was run. The retrim protocol, the stops, the shadow load
and the generations are outside this model, and so are the falling trigger
polarity, setup margins of the retiming flip-flops, unequal edge rates of the
two inputs and any spread other than the alternating 20 ps pattern. The
trim map used runs A_1 and B_1 only, on the ground that all eight runs
carry the same cell delays, and its margin rests on the 20 ps spread
pattern: a different spread or other routed cells can move the 6-code band.
The settled-trim rates above come from the second pass and were not run
again, because the sweep count changes no verdict of a round inside a sweep
or of a passing round.
