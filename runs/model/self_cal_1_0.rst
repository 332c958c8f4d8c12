Self-calibration on the release 1.0 routed delays
=================================================

The engine's procedure, with the amended round rules of ``model/calibration.py``
(sweep start outside the 10 % rule, at most three rounds per sweep index,
retrim above 30 ps, both inputs restarting after a retrim), was run by
``model/selfcal.py`` on the routed capture delays of the eight locked runs of
the release 1.0 ``make full`` (image A and B, seeds 1 to 4, under
/var/cache/monmouth-ets/release_1_0_b/build/flow) with the designated trim of
that release (TRIM_C 27, TRIM_D 0, n = 108)::

    make selfcal BUILD=/var/cache/monmouth-ets/release_1_0_b/build

It exited 1 with 32 of 64 input cases failed (48 before the amendment). The
shell is locked, so all eight runs carry the same cell delays and the same
reference routes (607 ps at nextpnr's minimum figures and 2,047 ps at its
maximum, folded into one period), and the four pairs differ only in their
random draws.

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

Results
-------

Worst over the four pairs (rounds and residual give every value seen):

====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======
Figure Start Image Input Final n   Residual ps  Rounds DNL     INL own  INL other  Result
====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======
min    0     A     0     144, 145  -18.0, +21.1 45     +0.118  +0.069   -0.139     pass
min    0     A     1     144, 145  -18.0, +21.1 45     +0.110  -0.055   +0.147     pass
min    0     B     0     144, 145  -18.0, +21.1 45     +0.118  +0.079   +0.095     pass
min    0     B     1     144, 145  -18.0, +21.1 45     +0.110  -0.055   -0.144     pass
min    108   A     0     108       -1,424.2     400    +3.718  none     none       fail
min    108   A     1     108       -1,424.2     400    +3.710  none     none       fail
min    108   B     0     108       -1,424.2     400    +3.718  none     none       fail
min    108   B     1     108       -1,424.2     400    +3.710  none     none       fail
max    0     A     0     0         +2,047.0     400    +5.289  none     none       fail
max    0     A     1     0         +2,047.0     400    +5.284  none     none       fail
max    0     B     0     0         +2,047.0     400    +5.289  none     none       fail
max    0     B     1     0         +2,047.0     400    +5.284  none     none       fail
max    108   A     0     108       +15.8        2      +0.089  +0.068   +0.086     pass
max    108   A     1     108       +15.8        2      +0.092  +0.077   +0.081     pass
max    108   B     0     108       +15.8        2      +0.089  +0.086   +0.068     pass
max    108   B     1     108       +15.8        2      +0.092  +0.081   +0.077     pass
====== ===== ===== ===== ========= ============ ====== ======= ======== ========== ======

Lines of the report for pair A_1/B_1::

    A_1/B_1    A   min        0 145 (35,1)     45    40      17      1     +21.1  0     22  +0.103   -0.032    +0.036  pass
    A_1/B_1    A   min      108 108 (27,0)    400   400       0      0   -1424.2  0      -  +3.718        -         -  FAIL no convergence, residual, DNL, INL other
    A_1/B_1    A   max        0   0 (0,0)    400   400       0      0   +2047.0  0      -  +5.289        -         -  FAIL no convergence, residual, DNL, INL other
    A_1/B_1    A   max      108 108 (27,0)      2     0       0      0     +15.8  0      9  +0.089   +0.068    +0.086  pass

Change from the first pass
--------------------------

The minimum figures started from n = 0 (+607 ps, 1.55 bins) now converge in
every pair. Their first round is consistent, fails the 10 % rule, has 15
non-zero codes and an empty edge code, so it starts the sweep. The case
takes 45 rounds, 40 of them held because the sweep indices beyond about one
bin give three held rounds each, and 17 retrims: 15 sweep steps, the move to
the best sweep index and one by the formula. Where the two
images of a pair ended on different sides of the minimum figures' zero (144
and 145, -18.0 and +21.1 ps), the other image's table is one trim step off,
which gives the INL of up to 0.147 bin in the last column.

The other two failing starts did not change. At -1,424 ps the decoder leaves
only 10 codes non-zero on either input, and at +2,047 ps 9 or 10, so the
12-code condition of the sweep start holds every round. With the expected
code widths of these cells, both inputs meet the sweep start only for B group
offsets from -1,145 to +1,150 ps (about 2.9 bins either way, 59 of the 160
trims), and the 10 % rule passes from -425 to +429 ps as before.

The 30 ps rule changed nothing here: the last deltas reported at the final
trims are +8 to +17 ps at n = 108, -24 to -17 ps at 144 and +15 to +26 ps at
145.

Needless sweep and settled trims
--------------------------------

A sweep at a good trim was forced by starting every case inside a sweep begun
at its start index (``python3 -m model.selfcal`` on the same runs with
``--sweep-at-start``, at ``--k 14`` and ``--k 16``). Both exited 0 with 0 of
64 input cases failed. At k = 16 the sweep from n = 108 at the maximum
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
32 failing cases stay failed: no rule in the amendment lets the engine start
from an offset beyond about 2.9 bins.
