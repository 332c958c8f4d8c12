Self-calibration
================

The calibration engine measures the code density of one trigger input over a
round of N = 2^k edges, holds the round unless the twelve codes that lie
inside a PLL group look uncorrelated, estimates the group offset from the four
codes that end on a group edge, and then either asks for a retrim of the trim
index n or computes a new table. ``model/calibration.py`` is the bit-exact
model of that arithmetic, of the mapping between n and CLOCK_TRIM, of the sweep
and of the engine's choice between round, retrim and table. The RTL, the model
and the tests follow the same integer formulas, so every division is a shift
with floor rounding (an arithmetic shift for the signed D).

Round vectors
-------------

``python3 -m model.calibration vectors DIR`` writes ``cal_k08.txt`` to
``cal_k20.txt``, one round per line, with seed 20261222 unless ``--seed`` is
given. The files are not committed, because the engine testbench makes them
in its own build folder. Each line holds 56 decimal fields separated by
spaces:

=========== ======= ==================================================
Field       Count   Content
=========== ======= ==================================================
k           1       log2 of the events per round, 8 to 20
n           1       trim index the round was measured at
h0 to h15   16      full counts, summing to 2^k
a0 to a15   16      counts when the total reached 2^(k-1)
verdict     1       0 held, 1 passed
D           1       h3 + h11 - h7 - h15, 0 when held
delta       1       reported delta in ps, 0 when held
steps       1       retrim steps, 0 without a retrim request
new_n       1       requested n, equal to n without a retrim request
sweep       1       1 when the sweep condition holds
table       16      table entries, all 0 when no table is computed
=========== ======= ==================================================

Every file contains the uniform round, both sides of the 10 % rule on three
codes, both sides of the half rule on two codes (from k = 9, below which the
half bound cannot be reached), both sides of the 40 ps and one-bin rules for
either sign, each empty edge code, the saturation of entry 15, a trigger
locked to the sample clock, triggers slipping by 1, 2, 2.3 and 3.7 periods
per round, a round whose first half covers half of the codes, and 40 random
rounds with group offsets up to 1.3 bins and code-width spreads up to 8 %.
The first 24 rounds are repeated at n = 0, 159, 1 and 80, so that every
retrim wraps modulo 160 in some line.

A sweep-condition round passes but requests no retrim and computes no table.
The reported delta never reaches the 16-bit saturation, because \|D\| <= N
bounds it to 1,563 ps.

Self-calibration statistics
---------------------------

At delta = 0 with nominal code widths, every code has probability p = 1/16
and the counts of one round are multinomial. The first and second halves of
a round are independent multinomial draws of N/2 edges each, so 2 a_q - h_q
has mean 0 and variance N p (1 - p). The figures below follow from that:

=============================== =============================================================
Figure                          Formula
=============================== =============================================================
standard deviation of delta     6,250 ps / (8 sqrt(N)) = 781.25 ps / sqrt(N)
standard deviation of centre q  6,250 ps sqrt(((q + 1/4) / 16 - (q + 1/2)^2 / 256) / N)
false retrim at delta = 0       2 Q((floor(2^(k+4) / 625) + 1/2) / (sqrt(N) / 2))
false hold                      1 - product over E' of (1 - P10_q)(1 - Phalf_q)
round time                      2^k / edge rate of the input
=============================== =============================================================

Q is the upper tail of the standard normal distribution. P10_q is the exact
binomial probability that h_q leaves [ceil(9N/160), floor(11N/160)], and
Phalf_q = 2 Q((HALF_BOUND[k] + 1/2) / sqrt(N p_q (1 - p_q))). The product
treats the twelve codes as independent, which the Monte Carlo check
confirms to within its counting error.

The figures were made with ``python3 -m model.calibration stats`` (seed
20261222, 100,000 rounds per k, 50 s). The in-group spread is taken as every
non-edge code 5 % of a bin (19.5 ps) wide or narrow, six each way, which is
the assumed 20 ps in-group clock spread of the capture model applied in full
to every code. The false-retrim column is the share of all rounds, held ones
included.

=== ========= ========= ============ ========= =========== ======== ========== ========
k   sd delta  MC        false retrim MC        hold, 0 %   MC       hold, 5 %  MC
=== ========= ========= ============ ========= =========== ======== ========== ========
10  24.41 ps  24.43 ps  0.0977       0.0978    0.9979      0.9976   0.9991     0.9990
12  12.21 ps  12.20 ps  0.0011       0.0011    0.7161      0.7113   0.9432     0.9385
14  6.10 ps   6.10 ps   5.6e-11      0         0.0113      0.0108   0.4516     0.4454
15  4.32 ps   4.33 ps   2.0e-20      0         4.4e-05     5.0e-05  0.1131     0.1145
16  3.05 ps   3.07 ps   3.1e-39      0         6.5e-06     0        0.0060     0.0056
17  2.16 ps   2.15 ps   1.0e-76      0         6.4e-06     1.0e-05  2.8e-05    6.0e-05
18  1.53 ps   1.52 ps   1.9e-151     0         6.6e-06     0        7.7e-06    2.0e-05
19  1.08 ps   1.08 ps   7.9e-301     0         6.7e-06     0        7.7e-06    1.0e-05
20  0.76 ps   0.76 ps   0            0         6.7e-06     0        7.8e-06    2.0e-05
=== ========= ========= ============ ========= =========== ======== ========== ========

The reported delta is rounded to 1 ps, which adds 1/12 ps^2 to the variance
(0.82 ps by Monte Carlo at k = 20). From
k = 16 up the false-hold rate is set by the half rule, whose bound is 5
standard deviations on each of twelve codes (12 x 5.7e-7). Below k = 16 the
10 % rule dominates, because the band is only 3.3 standard deviations of h_q
wide at k = 14. With the assumed 5 % spread a round at k = 14 is held 45 %
of the time and at k = 15 11 % of the time, so the default k = 16 is the
smallest k at which the assumed spread costs less than 1 % of the rounds.

The centre of table entry q has the standard deviation below, in ps; the
Monte Carlo figure of every entry agrees with the formula to within 0.2 ps
at k = 10 and 0.1 ps from k = 12 up. The entry itself adds its rounding to
1/256 of a period (24.4 ps, at most 12.2 ps either way).

=== ====== ====== ====== ====== ====== ====== ====== ====== ======
q   k 10   k 12   k 14   k 15   k 16   k 17   k 18   k 19   k 20
=== ====== ====== ====== ====== ====== ====== ====== ====== ======
0   23.6   11.8   5.9    4.2    3.0    2.1    1.5    1.0    0.7
1   51.4   25.7   12.9   9.1    6.4    4.5    3.2    2.3    1.6
2   66.6   33.3   16.6   11.8   8.3    5.9    4.2    2.9    2.1
3   77.0   38.5   19.2   13.6   9.6    6.8    4.8    3.4    2.4
4   84.4   42.2   21.1   14.9   10.5   7.5    5.3    3.7    2.6
5   89.5   44.7   22.4   15.8   11.2   7.9    5.6    4.0    2.8
6   92.8   46.4   23.2   16.4   11.6   8.2    5.8    4.1    2.9
7   94.4   47.2   23.6   16.7   11.8   8.3    5.9    4.2    2.9
8   94.4   47.2   23.6   16.7   11.8   8.3    5.9    4.2    2.9
9   92.8   46.4   23.2   16.4   11.6   8.2    5.8    4.1    2.9
10  89.5   44.7   22.4   15.8   11.2   7.9    5.6    4.0    2.8
11  84.4   42.2   21.1   14.9   10.5   7.5    5.3    3.7    2.6
12  77.0   38.5   19.2   13.6   9.6    6.8    4.8    3.4    2.4
13  66.6   33.3   16.6   11.8   8.3    5.9    4.2    2.9    2.1
14  51.4   25.7   12.9   9.1    6.4    4.5    3.2    2.3    1.6
15  23.6   11.8   5.9    4.2    3.0    2.1    1.5    1.0    0.7
=== ====== ====== ====== ====== ====== ====== ====== ====== ======

A round takes 2^k edges of its own input, plus a few cycles of arithmetic:

=== ========= ========= =========
k   1 k/s     1 M/s     40 M/s
=== ========= ========= =========
10  1.0 s     1.02 ms   0.03 ms
12  4.1 s     4.10 ms   0.10 ms
14  16.4 s    16.4 ms   0.41 ms
15  32.8 s    32.8 ms   0.82 ms
16  1.1 min   65.5 ms   1.64 ms
17  2.2 min   131 ms    3.28 ms
18  4.4 min   262 ms    6.55 ms
19  8.7 min   524 ms    13.1 ms
20  17.5 min  1.05 s    26.2 ms
=== ========= ========= =========

Correlated and slipping triggers
--------------------------------

A trigger locked to the sample clock puts every edge into one code, or into a
few codes when it jitters, so the 10 % rule holds every round. With Gaussian
jitter of 0, 100, 390.6, 1,000 and 2,000 ps all 200 rounds of every k were
held. At 3,000 ps the phase density is uniform to about 1 %, and the rounds
pass (5 of 200 held at k = 14, none from k = 16), which is correct because
such a trigger is uncorrelated for the purpose of code density.

A trigger that slips linearly through s sample periods per round was run
from 40 random start phases per point:

=============== ============================= ================================
s per round     rounds passed                 worst error of a passing round
=============== ============================= ================================
0.5, 1, 2.3     none at any k                 -
3.7             none at any k                 -
3               every round at k = 10 only    0
2, and any even every round                   0 (the histogram is uniform)
10.4            every round for k <= 15       0.375 bin
10.4            none from k = 16              -
64.3            every round                   0.062 bin (one table LSB)
1000.3          every round                   0 from k = 12
=============== ============================= ================================

A slip of a whole even number of periods fills every code in exact
proportion to its width, in both halves, so it is a valid code-density source
and passes with the right table. An odd number of periods leaves the halves
unequal and is held. The weak point is a slip of around ten periods with a
fractional remainder: at k = 14 and 15 it passes with table entries up to
0.375 bin off, while from k = 16 the half rule holds it. Above a few tens of
periods the excess fraction is spread thinly over many periods and the error
falls below one table LSB.

Capture range
-------------

``model/selfcal.py`` decodes the capture cells as the trigger converter does,
including the retiming of cells 0 to 8 at the next rising edge of
cap_clk[0] and of cells 9 to 15 through its falling edge, the bubble
smoothing and the first-rise priority. While the B group offset stays within
about one bin, every edge gives exactly one code and the code widths are the
differences of the sampling instants. Beyond that, B cells overtake A cells,
so non-edge codes shrink or grow (code 8 is 0.45 bin wide at +607 ps, codes 2
and 10 are empty at -1,424 ps), and some edges are counted twice (1.2 codes
per edge at +2,047 ps). The 10 % rule then holds every round, so no round
passes, no sweep can start and a running sweep repeats at the same n. With
the routed cells of release 1.0 the expected non-edge widths stay within
10 % only for B group offsets from -425 to +429 ps (about 1.09 bins), with or
without the 20 ps spread, so the engine reaches its result only from an
offset in that range.
``runs/model/self_cal_1_0.rst`` shows what this means for the release 1.0
routed delays.
