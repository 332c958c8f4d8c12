Self-calibration
================

The calibration engine measures the code density of one trigger input over a
round of N = 2^k edges, checks the twelve codes that lie inside a PLL group,
estimates the group offset from the four codes that end on a group edge, and
then either asks for a retrim of the trim index n, starts a sweep of n, or
computes a new table. ``model/calibration.py`` is the bit-exact model of that
arithmetic, of the mapping between n and CLOCK_TRIM, of the sweep and of the
engine's choice between round, retrim, sweep and table. The RTL, the model
and the tests follow the same integer formulas, so every division is a shift
with floor rounding (an arithmetic shift for the signed D).

Round verdict
-------------

A round is consistent when both halves agree on every non-edge code
(\|2 a_q - h_q\| <= HALF_BOUND[k]) and uniform when every non-edge code is
within 10 % of N/16. It passes when it is both. A consistent round that is
not uniform still starts a sweep when at least SWEEP_CODES = 5 of its 16
codes are non-zero and the sweep condition holds (an edge code is 0, or
4 \|D\| >= N), because beyond about one bin of group offset the decoder
deforms the non-edge codes and no round can pass. Every other round is held.
The trim map (see Capture range and trim map) checks SWEEP_CODES against
the fewest non-zero codes of any consistent round with the sweep condition
on the routed retiming of every release run.

======================= ======= ================================================
Round                   Verdict Action
======================= ======= ================================================
held                    0       none, the next round starts
spoiled                 3       none, counted in CAL_SPOILED, the next round
                                starts
sweep start             2       sweep, when a grant is available and auto-retrim
                                is set, otherwise none
passed, sweep condition 1       as a sweep start
passed, above 30 ps     1       retrim request, 625 \|D\| > 12 x 2^k
passed                  1       table
======================= ======= ================================================

CAL_ROUNDS counts verdict 1 as passed and verdicts 0 and 2 as held, also when
a verdict 2 round starts a sweep. A round that the trigger unit announces
spoiled (a word with two rises, or a change of the histogram hit rule) gets
verdict 3 whatever its counts, is counted in CAL_SPOILED[15:0] alone and
leaves a sweep at its step without being one of its repeats.
``model.calibration.evaluate`` takes the rule of the round, its spoil flag and
its m with the valid bit, and the engine model keeps the rule and m of the
last round as CAL_SPOILED[16] and [23:20] do. The engine model also keeps
CAL_REFERENCE (``reference_code``, ``reference_valid`` and the adoption mark
``adopt``) by the rules of the specification, and
``model.calibration.host_write`` applies the host writes that reach the
engine: CAL_REFERENCE, CLOCK_TRIM, CAL_CONTROL and the writes that stop it.
The 30 ps threshold leaves 10 ps of the 40 ps budget for the edge cells' own
skew, because a retrim lands within half a step (19.5 ps) of the measured
zero.

A sweep visits n0 + 10 i (mod 160) for i = 1 to 15. A round at a sweep index
that does not pass (verdict 0 or 2) repeats at the same n at most twice, so
the sweep takes at most 46 rounds. Only a passing round with every edge code
non-zero is a candidate. Each input runs its own rounds, a retrim request of
either input is served, and after every retrim both inputs start new rounds.
Sweep retrims count in CAL_RETRIMS as formula retrims do.

Round vectors
-------------

``python3 -m model.calibration vectors DIR`` writes ``cal_k08.txt`` to
``cal_k20.txt``, one round per line, with seed 20261222 unless ``--seed`` is
given, and the reference sequence ``reference.txt`` (below). The files are not
committed, because the engine testbench makes them in its own build folder.
Each line of a round file holds 62 decimal fields separated by spaces:

=========== ======= ==================================================
Field       Count   Content
=========== ======= ==================================================
k           1       log2 of the events per round, 8 to 20
n           1       trim index the round was measured at
h0 to h15   16      full counts, summing to 2^k
a0 to a15   16      counts when the total reached 2^(k-1)
verdict     1       0 held, 1 passed, 2 sweep start, 3 spoiled
D           1       h3 + h11 - h7 - h15, 0 with verdict 0 or 3
delta       1       reported delta in ps, 0 with verdict 0 or 3
steps       1       retrim steps, 0 without a retrim request
new_n       1       requested n, equal to n without a retrim request
sweep       1       1 when the sweep condition holds, 0 with verdict 0 or 3
table       16      table entries, all 0 when no table is computed
rule        1       histogram hit rule of the round, 1 full, 0 PLL A
spoiled     1       1 when the round is announced spoiled
m           1       group phase latched by the round, 0 to 15
m valid     1       1 when m was valid at the round start
reference   2       CAL_REFERENCE code and valid bit after the round
=========== ======= ==================================================

Every file contains the uniform round, both sides of the 10 % rule on three
codes, both sides of the half rule on two codes (from k = 9, below which the
half bound cannot be reached), both sides of the 30 ps and one-bin rules for
either sign, sweep starts outside the 10 % rule on SWEEP_CODES contiguous
codes beside held rounds on one code fewer (from codes 4 and 13, the second
wrapping), a sweep start on 12 codes, a held round on SWEEP_CODES codes that
holds every edge code with D = 0, a sweep start at one bin with one code
outside the 10 % rule, each empty edge code, the saturation of entry 15, a trigger
locked to the sample clock, triggers slipping by 1, 2, 2.3 and 3.7 periods
per round, a round whose first half covers half of the codes, and 40 random
rounds with group offsets up to 1.3 bins and code-width spreads up to 8 %.
The first 24 rounds are repeated at n = 0, 159, 1 and 80, so that every
retrim wraps modulo 160 in some line. Every third round is taken under the
PLL A rule and the others under the full rule, and every seventh is written
once more as a spoiled round under the other rule, so the engine testbench
sees the rule of the last round change both ways and a spoiled round of
every verdict. Round i of a file has m = (5 i + k) mod 16, invalid when i mod
11 is 5, and a spoiled copy takes the next code. The reference fields follow
the lines in file order from power-up with auto-retrim off, as the testbench
plays them, so only table loads move the reference there.

``reference.txt`` is a sequence from power-up with auto-retrim on at k = 12,
one event per line: the kind (0 round, 1 host write), the input, k and n of a
round or the address and data of a write, m, its valid bit, the spoil flag,
the rule, h0 to h15 and a0 to a15 (0 for a write), then the trim index,
CAL_REFERENCE, CAL_SPOILED[23:20], CAL_CONTROL[0], a 1 while a sweep is in
progress and CAL_STATUS[4:3] that the engine model gives after the event, 46
fields in all. It holds table loads, formula retrims of 2, -2, 3 and -3
indices, adoptions by a judged round and by a spoiled round with and without a
valid m, and a pending adoption cleared by a CLOCK_TRIM write, a stop through
CAL_CONTROL, a table write and a HIST_CONTROL write, and host writes of
CAL_REFERENCE with the valid bit set and clear. Three sweeps are ended by
clearing auto-retrim, at a held round of step 1 with both repeats left, at a
passing round and at a held round with the repeats used up, and a passing
round after auto-retrim is set again loads a table. The engine testbench
plays the sequence first, then writes CAL_REFERENCE back to 0 and grants a
sweep again before the round files.

A round with the sweep condition requests no retrim and computes no table.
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
false retrim at delta = 0       2 Q((floor(12 x 2^k / 625) + 1/2) / (sqrt(N) / 2))
false hold                      1 - product over E' of (1 - P10_q)(1 - Phalf_q)
needless sweep at offset t      Q((N/4 - 1/2 - N \|t\| / 1,562.5 ps) / (sqrt(N) / 2))
round time                      2^k / edge rate of the input
=============================== =============================================================

Q is the upper tail of the standard normal distribution. P10_q is the exact
binomial probability that h_q leaves [ceil(9N/160), floor(11N/160)], and
Phalf_q = 2 Q((HALF_BOUND[k] + 1/2) / sqrt(N p_q (1 - p_q))). The product
treats the twelve codes as independent, which the Monte Carlo check
confirms to within its counting error.

The figures were made with ``python3 -m model.calibration stats`` (seed
20261222, 100,000 rounds per k, 45 s). The in-group spread is taken as every
non-edge code 5 % of a bin (19.5 ps) wide or narrow, six each way, which is
the assumed 20 ps in-group clock spread of the capture model applied in full
to every code. The false-retrim and sweep columns are shares and counts of all
rounds, held ones included. The sweep column counts the rounds that would
start a sweep (verdict 2, or a pass with the sweep condition), with nominal
and with 5 % widths alike.

=== ========= ========= ============ ========= =========== ======== ========== ======== ========
k   sd delta  MC        false retrim MC        hold, 0 %   MC       hold, 5 %  MC       sweeps
=== ========= ========= ============ ========= =========== ======== ========== ======== ========
10  24.41 ps  24.43 ps  0.2229       5.9e-04   0.9979      0.9976   0.9991     0.9990   0
12  12.21 ps  12.20 ps  0.0142       0.0041    0.7161      0.7113   0.9432     0.9385   0
14  6.10 ps   6.10 ps   8.9e-07      0         0.0113      0.0108   0.4516     0.4454   0
15  4.32 ps   4.33 ps   3.5e-12      0         4.4e-05     5.0e-05  0.1131     0.1145   0
16  3.05 ps   3.07 ps   8.2e-23      0         6.5e-06     0        0.0060     0.0056   0
17  2.16 ps   2.15 ps   6.2e-44      0         6.4e-06     1.0e-05  2.8e-05    6.0e-05  0
18  1.53 ps   1.52 ps   4.6e-86      0         6.6e-06     0        7.7e-06    2.0e-05  0
19  1.08 ps   1.08 ps   3.8e-170     0         6.7e-06     0        7.7e-06    1.0e-05  0
20  0.76 ps   0.76 ps   0            0         6.7e-06     0        7.8e-06    2.0e-05  0
=== ========= ========= ============ ========= =========== ======== ========== ======== ========

The false-retrim formula leaves the hold out, while a held round never asks
for a retrim. Below k = 14 most rounds are held, so the Monte Carlo share of
all rounds is far lower (0.41 % against 1.4 % at k = 12, where 71 % of the
rounds are held). At the images' smallest k of 14 a false retrim at
delta = 0 comes once in about a million rounds.

The reported delta is rounded to 1 ps, which adds 1/12 ps^2 to the variance
(0.82 ps by Monte Carlo at k = 20). From
k = 16 up the false-hold rate is set by the half rule, whose bound is 5
standard deviations on each of twelve codes (12 x 5.7e-7). Below k = 16 the
10 % rule dominates, because the band is only 3.3 standard deviations of h_q
wide at k = 14. With the assumed 5 % spread a round at k = 14 is held 45 %
of the time and at k = 15 11 % of the time, so the default k = 16 is the
smallest k at which the assumed spread costs less than 1 % of the rounds.

Needless sweeps and retrims at a good trim
------------------------------------------

A sweep at a good trim needs 4 \|D\| >= N or an empty edge code. At a group
offset t, D is close to normal with mean N t / 1,562.5 ps and standard
deviation sqrt(N) / 2, so the sweep condition lies 57 standard deviations
away at k = 14 and t = 40 ps. With the 5 % spread, no round of 100,000 at
k = 14 and k = 16 would have started a sweep at t = 0, 19.5 and 40 ps
(``python3 -m model.calibration stats``), and the normal bound underflows
to 0. A needless sweep that starts anyway (forced with ``model.selfcal
--sweep-at-start`` on the release 1.0 routed delays, see
``runs/model/self_cal_1_0.rst``) ends at the good trim at k = 16 and within
one step of it at k = 14.

After a retrim the offset is within half a step (19.5 ps) of the measured
zero, so a settled trim can sit up to 10.5 ps below the 30 ps threshold, less
the edge cells' own skew. A round there asks for a retrim with probability
up to Q(10.5 ps / sd delta): 4.3 % at k = 14, 0.76 % at k = 15, 3.0e-4 at
k = 16 and 6.1e-7 at k = 17. With the release 1.0 routed delays the minimum
figures' zero lies almost midway between n = 144 and 145, and the engine
toggles between them once in 26 to 56 rounds at k = 14 and once in 700 rounds
or more at k = 16. Every such retrim halts and re-arms acquisition, so k = 14
is not a setting for continuous operation.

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

A trigger locked to the sample clock puts its edges into a Gaussian around
one phase. It fails the 10 % rule, but its halves agree, so only the
SWEEP_CODES condition keeps it from starting a sweep. It was run with jitter
from 0 to 3 ns rms, 200 rounds per point at a random phase (``python3 -m
model.calibration stats``, seed 20261222). The table gives the rounds that
would start a sweep, none of which passed, and the most non-zero codes seen
in a round:

========== ============ ============ ============
Jitter rms k 14         k 16         k 20
========== ============ ============ ============
0          0 (1)        0 (1)        0 (1)
60, 80     0 (3)        0 (3)        0 (3 or 4)
100        0 (4)        0 (4)        0 (4)
120        0 (4)        0 (4)        7 (5)
140        1 (5)        18 (5)       110 (5)
160        49 (5)       115 (5)      185 (6)
200        190 (6)      196 (6)      197 (7)
250 to 500 195 to 198   189 to 199   129 to 199
600        151 (15)     90 (16)      20 (16)
700        41 (16)      6 (16)       0 (16)
800 to 2 k 0 (16)       0 (16)       0 (16)
3,000      0 (16)       0 (16)       0 (16)
========== ============ ============ ============

The same run stepped the jitter from 50 to 200 ps in 5 ps steps. The first
sweep start appeared at the jitter below, and half of the rounds started a
sweep from the second figure:

=== ================== ==================
k   First start, rms   Half the rounds
=== ================== ==================
14  130 ps             170 ps
16  125 ps             160 ps
20  115 ps             140 ps
=== ================== ==================

A locked trigger with up to 100 ps rms fills at most four codes and never
starts a sweep. From about 115 to 130 ps rms, a third of a bin, the Gaussian
reaches five codes while at least one edge code stays empty, and from
200 ps to 500 ps nearly every round would start a sweep. From 800 ps up every
code is populated, the fundamental of the density's modulation cancels in D
(codes 3 and 11, and 7 and 15, are half a period apart) and the second
harmonic is too weak to reach 4 \|D\| >= N, so no round starts a sweep. At
3,000 ps the density is uniform to about 1 % and the rounds pass (195 of 200
at k = 14, all at k = 16 and 20), which is correct because such a trigger is
uncorrelated for the purpose of code density. A larger k lowers the
threshold slightly, because a longer round populates the Gaussian's tails
further out.

A sweep started by such a trigger finds no candidate, because no round
passes at any index. It ends at n0 after 46 rounds and 16 retrims with
CAL_STATUS[3] set, and it uses the grant, so a locked trigger with 115 ps to
800 ps rms of jitter costs one failed sweep per grant. With 200 ps rms, 100
engine runs of up to 200 rounds from a random phase started a sweep in every
run at k = 14 and 16, and every sweep returned to n0 after 46 rounds (same
command and seed).

A trigger that slips linearly through s sample periods per round was run
from 40 random start phases per point. No round of any slip and any k would
start a sweep:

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
1000.3          every round                   0.125 bin at k = 10, 0 above
=============== ============================= ================================

A slip of a whole even number of periods fills every code in exact
proportion to its width, in both halves, so it is a valid code-density source
and passes with the right table. An odd number of periods leaves the halves
unequal and is held. The weak point is a slip of around ten periods with a
fractional remainder: at k = 14 and 15 it passes with table entries up to
0.375 bin off, while from k = 16 the half rule holds it. Above a few tens of
periods the excess fraction is spread thinly over many periods and the error
falls below one table LSB.

Capture range and trim map
--------------------------

``model/retiming.py`` decodes the words that the retiming of a routed run
actually delivers. Each capture cell's first retiming register (the
flip-flop whose data pin the cell drives) is found from the netlist, and
``flow/retiming.py`` adds its clock, edge, setup and hold and the routed delay
from the cell's clock through its Q to the register's data pin at nextpnr's
minimum and maximum figures, from the run's SDF. At a group offset, a cell's
arrival against its retiming edge decides whether the word holds the sample
of the cell's own period, the one before or the one after. An arrival inside
the setup and hold window is taken either way, at random per word, and a
cell whose sample differs from ideal retiming is misretimed.

With the tap retimer each group's cells are registered first by its own
first clock (cap_clk[0] or cap_clk[4], cells 0 to 3 on the next rising edge
and 8 to 11 on the next falling edge). The group phase code m is found as the
measurement finds it: the four toggles flip at the rising edges of
cap_clk[4] to cap_clk[7], the first PLL A instant whose sample differs from
instant 0 bounds each flip, the four intervals moved back by the toggle's
index meet in an arc, and m is the middle of the arc or its later end. A
sample whose setup and hold window (those of the run's PLL A retiming
registers) holds a flip is taken either way, and an empty arc gives no code.
The B word joins A word n for m <= 11 and n + 1 for m >= 12, every code that
the measurement can give is a possible alignment, and one is drawn at every
retrim. The tap is the one nearest half a period after the launch edge as m
gives it, and the model keeps the hop from the true launch edge to that tap,
which the tap hop test holds at 5/16 of a period or more. The hop itself is
taken as ideal, because its routed delay is judged by rule C of the clock
and reset plan.

The decode then follows ``model.retiming.convert_words``, the converter of
the histograms word by word (specification, Histogram hit rule). Each retrim
draws one of the codes m that the measurement can give, which fixes both the
word alignment and the rule: the full rule where m equals the reference code
and the PLL A rule otherwise. Every start keeps the reference as a board that
was calibrated keeps it. It begins with the code read at the trim index
nearest the calibrated offset, takes the m of every round that loads a table,
and the m of the round that follows a formula retrim.
Each sampler of the measurement sees its toggle's flip through its own routed
path (``group_phase_paths`` of the delay file, which ``flow/retiming.py``
takes from the SDF with the other retiming figures), at the figure of the
rest of the run, with the sampler's own setup and hold. The reference code is
therefore 7 on every release run. A delay file without the paths, such as the
generated test cases, takes every flip at its clock edge, and the report of
the trim map says which measurement it used. The report also gives, per run
and figure, the group offsets at which the reference can be read and those
at which nothing else is read, in 1 ps steps, the most PLL A instants that a
PLL B capture cell has passed there, and the offsets at which m = 4 can be
read. ``model.selfcal`` decodes its rounds under the same rule in force and
keeps the reference in the same way. Its many-seed check of a top-level case
starts with no reference, as the case does.

For each input, trim index, rule and width the counted hits of one pulse
have an exact distribution over its phase and the metastable retiming
registers. A round is drawn from it, from the code probabilities when no pulse
gives more than one counted hit and otherwise as blocks of pulses, so that
the two halves of the round are cut where the hardware cuts them. Each pulse
also carries three flags, and a round adds them up:

================= ===========================================================
Flag              Meaning
================= ===========================================================
spoiled word      a word of the pulse holds two rises of the rule in force
trailing-edge     a counted word whose first rise is not at the place where
count             the same word, with the pulse replaced by a step at its
                  rise, marks it
double count      the pulse is counted in two words
================= ===========================================================

The codes and spoiled words are those of the capture cells sampled at their
instants. A trailing-edge or double count is also flagged wherever the setup
and hold window of the capture cells (those of the run's PLL A retiming
registers, 0 and 0.231 ns) lets a sample read either level, so the flags
bound the rounds that can hold such a count. The window is kept out of the
codes, because a band in which every sample resolves at random shortens the
codes beside a passed neighbour and holds rounds that the hardware need not
hold (specification, Range of the full rule and double counts).

Periodic triggers at 165, 170 and 200 MHz and 50 % duty are decoded word by
word over a whole round, from a random start phase and with an optional rms
jitter (``--jitter-ps``, 0 in make full), with the cells at their instants. A
round ends at its first spoiled word, which decides it, so the trailing-edge
and double counts of a fast trigger are those of the words decoded up to
there. The engine does not move while every round is spoiled, so each start
runs 8 rounds (``--fast-rounds``). A spoiled round is neither passed nor held,
and leaves the engine and its sweep as they were. The driver does this itself,
ahead of the engine model's own spoiled-round path.

``python3 -m model.trim_map`` runs the engine from every one of the 160 trim
indices, at both figures, for both inputs, both images, every seed of a run,
each width and each periodic trigger, at k = 16 with the 20 ps in-group
spread. A start converges when both inputs have a table within 400 rounds and
the final group offset is within 40 ps. A start lies inside the range of the
reference code when every code that the measurement can give there is that
code. make full runs the map on the release runs with FLOW_JOBS workers and
fails, with a line naming each failing start, when:

* a start inside the range does not converge with pulses of 1.7 ns
  (SHORTEST_HISTOGRAM_PULSE_PS, which must stay equal to the specification's
  shortest pulse for the histograms);
* any other start with 1.7 ns neither converges nor holds with no table
  loaded;
* a start with pulses of 3 or 8 ns does not converge, as in release 1.2;
* a start converges outside the budget;
* a table is loaded from a round with a misretimed cell or a trailing-edge
  count;
* a periodic trigger leads to any retrim or table;
* the fewest non-zero codes of a consistent round with the sweep condition are
  not above SWEEP_CODES.

Tables loaded from rounds with a double count are reported, not failed. The
generated bad cases ``tests/cases/retiming/trim_map_bad_*.json`` are
rejected by the same check, one for each condition:

=============================== ===================================================
Case                            Input and failure
=============================== ===================================================
trim_map_bad_route              PLL B routes longer than their hop, no start
                                converges at 8 ns
trim_map_bad_inside             cell 6 arrives 200 ps late, every round is held
                                and the starts inside the range do not converge
trim_map_bad_table_held         the same cell on input 1 only, input 0 loads tables
                                and the starts do not converge
trim_map_bad_outside            the PLL B cells arrive 100 ps late, the starts
                                converge 78 to 117 ps off
trim_map_bad_misretimed_table   every retiming route a period long, the words are
                                whole and every cell is misretimed
trim_map_bad_trailing_table     flip-flops with a hold of 0.8 ns, whose windows
                                reach past two instants at the calibrated offset
trim_map_bad_slow_train         a 155 MHz periodic trigger, whose rounds are not
                                spoiled and make the engine retrim
=============================== ===================================================

``--rule`` takes the full or the PLL A rule at every offset, or every decoded
hit, and ``--no-aperture`` and ``--no-reference`` leave out the window and the
starting reference. They are diagnostics and not checks. The trim maps of
earlier releases are recorded in ``runs/model/trim_map_1_1.rst`` and
``runs/model/trim_map_narrow_pulses.rst``.

Trim map of the release 1.2 routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim map of the release 1.2 routes ran on branch commit f248b80 on the
eight routed runs of ebaf912, whose delay files ``flow/retiming.py`` of that
commit wrote again with the toggle paths, with three workers in 117 s, and
passed::

    python3 -m model.trim_map build/flow/runs/{A,B}_{1,2,3,4} --trim constraints/locks/trim.json --workers 3

The reference code is 7 on every run at both figures. Each width and trigger
has 2,560 starts, 187 of them inside the range of the reference code (11 to
13 trim indices per run and figure). The trailing-edge and double counts are
the sums over every round drawn, with the double counts as bounded by the
window.

======= ====== ====== ===== ======= ======== ========== ========== ========= ==========
Trigger Inside Within Held  Failed  Spoiled  Trailing-  Double     Tables    Tables
        within                      rounds   edge       counts     (bad      (double
                                             counts                rounds)   counts)
======= ====== ====== ===== ======= ======== ========== ========== ========= ==========
1.7 ns  187    2,419  141   0       0        9.9e8      63,774     0         0
3 ns    187    2,560  0     0       0        1.2e7      57,727     0         0
8 ns    187    2,560  0     0       0        0          58,694     0         0
165 MHz        0      0     0       20,480   64,769     407        0         0
170 MHz        0      0     0       20,480   35,893     317        0         0
200 MHz        0      0     0       20,480   12,259     443        0         0
======= ====== ====== ===== ======= ======== ========== ========== ========= ==========

Every start inside the range converged within 5 rounds, and no round drawn
there held a trailing-edge or double count. The 141 held starts at 1.7 ns
end next to the calibrated offset, outside the 40 ps budget, where the
measurement can read the neighbouring code: 119 at the minimum figures, 48
to 165 ps early, where m = 6 can be read, and 22 at the maximum figures, 258
to 414 ps late, where m = 8 can be read. A sweep or a retrim of more than two
indices brought them there and kept the reference (the rule of that run,
since changed to take the reference after every formula retrim), so the PLL A rule is in
force and misses the short pulses in its gaps. They drew 400 rounds each with
no table, which the check allows, and they calibrate with 3 ns. The double
counts of the pulses all come from the minimum figures, where the range of
the reference reaches +0.61 ns. At the trim indices where the measurement can read the
reference or another code (21 over the 16 runs and figures), the full rule
counts every pulse once at the cells' instants and the window bounds the
double counts to 0.37 % of the pulses, while the PLL A rule counts as few as
0.89 hits per pulse there at 1.7 ns. No table came from a round with a
misretimed cell, a trailing-edge count or a double count. Every round of a
fast trigger was spoiled, and no fast trigger retrimmed or loaded a table.
The fewest codes of a consistent round with the sweep condition were 6,
above SWEEP_CODES 5.

The same map with every toggle flip at its clock edge (the measurement of
main at commit 91fc02c, on the delay files of ebaf912 without the toggle
paths) reads m = 4 at the calibrated offset and differs as follows:

=========================== ===================== ======================
Figure                      Clock edge (91fc02c)  Routed paths (f248b80)
=========================== ===================== ======================
Reference code              4                     7
Starts inside the range     240                   187
Held at 1.7 ns              280                   141
Held at 1.7 ns, final       +0.41 to +2.88 ns     -0.165 to -0.048 ns,
offset                                            +0.258 to +0.414 ns
Double counts at 1.7 ns     223,567               63,774
Trailing-edge counts at     5.2e9                 9.9e8
1.7 ns
Run time, three workers     115 s                 117 s
=========================== ===================== ======================

The release 1.3 routes will replace these figures.

Held starts with narrow pulses
------------------------------

On the release runs of ebaf912 the trim map held 98 of 2,560 starts with
2.25 ns pulses and 7 with 2.5 ns (``runs/model/trim_map_narrow_pulses.rst``),
and the map of commit 3144d39 gives the same starts. Every held start lies
+2.56 to +2.92 ns from the calibrated offset (trim indices 5 to 14 at the
maximum figures and 42 to 51 at the minimum), draws 400 rounds and never
retrims. Its rounds are consistent and not uniform, as at any start this
far out, and they lack the sweep condition. That is what the narrow pulse
changes. A round at these offsets is judged on codes moved by the pulse's
fall. The PLL B cells sample 6.6 bins late there, inside the PLL A gaps, so
a pulse that rises in a gap is decoded from PLL B cells that it may already
have left.

======= ======== =================== ================== ========== ==========
Width   Starts   Non-edge codes      Least edge code    4 abs(D)   Uncounted
                 outside 10 %        share (N / 16)     / N        pulses
======= ======== =================== ================== ========== ==========
2.25 ns 98       11 or 12            1.31 or more       0.41-0.96  9.2-13.4 %
2.5 ns  7        11                  0.60               0.94-0.95  9.2-9.4 %
3 ns    the same 11                  0                  1.73-2.24  5.9 %
======= ======== =================== ================== ========== ==========

The figures are the expected code shares of each held start for both
inputs under the word alignment that its run drew. Where the measurement
allows the other alignment (+2.72 ns and later) that alignment empties an
edge code and opens the sweep, so those starts held only when alignment 0
was drawn. At n 42 of run A 1 (minimum figures, +2.57 ns), in the frame of
the model's samples, 3 ns pulses that rise 0.9 to 2.8 bins after instant 3
count code 3, and those that rise 1.6 to 2.8 bins after instant 11 count
code 11. With 2.25 ns the same pulses count codes 7 and 15 (12.0 % and
7.4 % of the phases), because they end before the late PLL B cells see
them. Pulses rising from instant 2 to 0.24 bin after instant 3 (7.4 %) are
counted at 3 ns, nearly all as code 7, and not at all at 2.25 ns, because
the word that decodes them holds no PLL A rise. 4 abs(D) falls from 2.23 N
to 0.95 N and code 15 keeps 1.37 of its N / 16, so no round opens a
sweep. The suspected cause,
pulses lost in a PLL A gap leaving the non-edge codes short, is not what
holds these starts. The pulses that rise in the gaps are counted, with
another edge code, and the non-edge codes fail the 10 % rule at 3 ns as
well. The map was run at commit 3144d39 and the start figures at c1cc3f4,
on the routes of the release run of ebaf912::

    python3 -m model.trim_map build/flow/runs/{A,B}_{1,2,3,4} --trim constraints/locks/trim.json \
      --widths-ps 2250 2500 2750 --table held.txt
    python3 -m model.selfcal build/flow/runs/A_1 --trim constraints/locks/trim.json --start-figures min 42 2250

and the per-phase codes with ``model.retiming.Outcomes`` at 0.5 ps steps,
which is not kept as a command. Under the full hit rule of release 1.3 such
offsets stay under the PLL A rule, so a sweep from there still needs 3 ns
pulses.
