Release 1.3 runs
================

Release 1.3 counts every rise of the smoothed word in the histograms while
the group phase equals a reference code, spoils a calibration round whose
words hold two rises, and counts a training without frame as a failed
training with its result kept in TRAIN_RESULT. It is not closed. Three
release runs were made, each from a clean clone with build/ empty. The first,
of 5586388, met every clock but missed two crossing bounds in every run, and
its trim map held two starts. The second, of cceb794, met every clock, hold
and crossing bound, but on its routed toggle paths the group phase
measurement gave no code at a few trim indices, where the engine stops. The
third, of 2867457 (RTL of 38af29e, whose measurement widens the toggles'
arcs when they have nothing in common, and locks from its designated run),
met every clock, hold and crossing bound in all eight runs, with the shell
identical in both images, the capture model's bars, 64 of 64
``model.selfcal`` cases, the tap hop at every trim offset and eight
bitstreams. Its trim map failed 11 of 2,560 starts at 1.7 ns, each at
nextpnr's minimum figures inside the range of reference code 6, which the
trim nearest the calibrated offset reads as 6 or 7.

Designated runs
---------------

Each designated run ran ``make locks`` alone on image A, seed 1. The
frequencies are nextpnr's routed figures in MHz. Runs of one RTL with
different floorplans ran side by side, each in its own clone and build
folder.

======== ============================ ========== ======== ======== ===================
RTL      Floorplan of the retimer     cap_clk[0] bit_clk  core_clk Hold and crossings
======== ============================ ========== ======== ======== ===================
ec3f0de  right band                   146.48     162.28   89.88    not run
c56aaf5  right band                   175.32     187.37   91.17    not run (release
                                                                   run below)
1acb492  area rows 24-40, 16-48,      -          -        -        legaliser did not end
         8-56, FF only 16-48, phase
         cells only 26-38                                          (10 to 15 min)
1acb492  right band                   125.68     179.82   89.83    differential 1.698
                                                                   ns (bound 1.56)
2bf74a0  area rows 60-78              -          -        -        legaliser did not end
                                                                   (10 min)
2bf74a0  area rows 52-84              163.27     157.21   92.68    pass (differential
                                                                   1.316 ns)
2bf74a0  right band                   158.30     144.32   93.72    differential 2.313
                                                                   ns, tap_3 crossing
                                                                   3.287 ns (3.125)
40f0ea8  area rows 52-84              153.44     181.65   93.07    not judged (clock
                                                                   missed)
40f0ea8  area rows 52-84, first form  175.10     182.88   90.40    reset crossing
         of the bump fix                                           6.388 ns (6.250)
c5d3679  area rows 52-84              169.20     180.25   92.00    pass (differential
                                                                   1.436 ns)
c97e288  area rows 52-84              169.20     180.25   92.00    pass (differential
                                                                   1.436 ns)
17a86b9  area rows 52-84              161.60     165.56   94.03    pass (not kept)
f212f59  area rows 52-84              170.94     158.08   68.16    not judged (clock
                                                                   missed)
38af29e  area rows 52-84, luts take   175.75     190.11   91.97    pass (differential
         the nearest clock within                                  1.493 ns)
         eight levels
======== ============================ ========== ======== ======== ===================

* ec3f0de missed cap_clk[0] on the histogram's bump enable, a LUT placed by
  the register access logic 40 rows from the histogram (2.59 and 2.31 ns of
  route), and came within 2.28 MHz of bit_clk on a 24-input OR of the
  pattern misses, seven LUT levels. Each histogram now takes a local copy of
  the host histogram enable, and the end of the check takes four per-ADC
  miss flags kept beside the miss vector (c56aaf5).
* c56aaf5 met every clock. ``make locks`` did not run the hold and crossing
  check then; it does now, before the locks are written.
* The capture-side copy of the round length k (1acb492) put the shift and
  subtraction of the round loads on a single-cycle cap_clk[0] path
  (125.68 MHz). 2bf74a0 sets the loads bit by bit.
* With the retimer area at rows 52 to 84 (2bf74a0, d19fcc0) the retimer's
  differential is 1.316 ns and every crossing passes. bit_clk misses on the
  training state machine, seven LUT levels from a state register through
  the hold, frame and set-count conditions back to the state, with 4.71 ns
  of route::

      Info:   clk-to-q  0.40  0.40 Source shell.adc_rx.frame_good_LUT4_B_D_TRELLIS_FF_Q_2.Q
      Info:    routing  1.61  2.00 Net ... (117,35) -> (118,19)
      Info:    routing  1.26  3.44 Net ... (118,19) -> (119,33)
      Info: 1.65 ns logic, 4.71 ns routing
      ERROR: Max frequency for clock '$glbnet$adc_bit_clk[0]$TRELLIS_IO_IN': 157.21 MHz (FAIL at 160.00 MHz)

  The same path gave 179.82 and 187.37 MHz in the runs of 1acb492 and
  c56aaf5.
* 40f0ea8 keeps the training state one-hot with its next value written per
  state (review row AY). The receiver alone, placed and routed out of
  context with the pads' delay and DDR cells taken out of its netlist,
  routed bit_clk at 195.7 to 221.9 MHz on seeds 1 to 4, against 185.4 to
  198.5 MHz on seeds 1 to 3 before. In the designated run bit_clk met at
  181.65 MHz, but cap_clk[0] missed at 153.44 MHz: the choice between the
  round and the host enable ahead of a histogram's bump registers sat at row
  44, 35 rows from its sources and from the bump registers::

      Info:   clk-to-q  0.40  0.40 Source shell.trigger.sync_round.stage_TRELLIS_FF_DI.Q
      Info:    routing  2.58  2.97 Net ... (20,9) -> (9,44)
      Info:    routing  2.29  5.44 Net ... (9,44) -> (10,9)
      Info: 0.94 ns logic, 5.58 ns routing

* The first form of the fix (not committed), on the RTL of 40f0ea8,
  registered the choice and applied it behind the bump registers and
  bump_any. Its designated run met every clock, but the trigger unit alone
  routed cap_clk[0] at 183.18 to 245.52 MHz on seeds 1 to 4, with the choice
  in the round counters' increment, and the run missed a reset crossing::

      FAIL 1 crossings from ref_clk to bit_clk exceed their bound (rule S reset), worst
        shell.health.por_count_TRELLIS_FF_Q_1 to shell.adc_rx.bit_request_fifo.rd_rst_TRELLIS_FF_Q.LSR
        (ref_clk to bit_clk) takes 6.388 ns against 6.250 ns

  21970bc keeps the choice ahead of bump_any (the unit alone: 217.20 to
  223.26 MHz, against 224.16 to 239.01 MHz before the change), and c5d3679
  registers the capture and core reset requests in ref_clk (review rows AZ
  and BA). The designated run of c5d3679 met every clock, hold and every
  crossing, and its locks were committed.
* c97e288 starts the reset synchronizers asserted, which the simulation
  needed (row BA). Its shell netlist has the same cells, parameters and
  connections, but the locks are keyed to the netlist file, so the release
  run refused them; the designated run of c97e288 gave the same figures to
  the last digit and its locks (b9b2056) are the committed ones: TRIM_C 25,
  TRIM_D 1, residual +10.6 ps, hold 0.359 ns worst, retimer differential
  1.436 ns against 1.560 ns.

* 17a86b9 widens the group phase arcs when they have nothing in common
  (review row BB). Its designated run met every clock, hold and crossing,
  but cap_clk[0] only by 1 %, on a chain of eight LUTs that synthesis made of
  each widened arc beside the arc::

      Info:   clk-to-q  0.40  0.40 Source shell.group_phase_unit.meta_second_TRELLIS_FF_Q_15.Q
      Info:      setup  0.00  6.19 Source shell.group_phase_unit.toggle_arc[1].wide_arc_TRELLIS_FF_Q.DI
      Info: 1.84 ns logic, 4.35 ns routing

  f212f59 forms the widened common part from the registered arcs (the unit
  alone: 3 LUT levels at most, against 4 before the change). Its designated
  run met cap_clk[0] at 170.94 MHz but missed core_clk at 68.16 MHz and
  bit_clk at 158.08 MHz::

      Info:   clk-to-q  0.40  0.40 Source shell.regbus.addr_TRELLIS_FF_Q_1.Q
      Info:    routing  2.61  3.00 Net creg_addr[0] (62,14) -> (21,23)
      Info:    routing  2.66  6.87 Net ... (21,14) -> (77,13)
      Info:    routing  2.35 10.63 Net ... (77,11) -> (21,11)
      Info:    routing  3.00 13.81 Net ... -> (86,9)
      Info: 1.84 ns logic, 12.84 ns routing

  The core_clk path runs from the register bus address through decode LUTs
  that the trigger, receiver and ring units shared; the bit_clk path went
  from the receiver's flip-flops at row 35 to LUTs at row 15 and back, LUTs
  that had no flip-flop within three levels and took the top band of their
  unit. 38af29e gives each unit an address copy of its own and gives such
  LUTs the clock of the nearest flip-flop within eight levels (review rows
  BC and BD). Its designated run met every clock, hold and crossing, and its
  locks (2867457) are the committed ones: TRIM_C 24, TRIM_D 1, residual
  +11.3 ps, hold 0.359 ns worst, retimer differential 1.493 ns against
  1.560 ns, tap hop setup 0.520 ns worst. On its toggle paths the
  measurement without widening would give no code at trim indices 110, 134
  and 135 (maximum figures); with widening every index has a code (probe of
  the designated run with ``model.retiming``).

The retimer areas that never left nextpnr's strict legaliser are described
in ``doc/floorplan.rst``. The cause was not found.

Release run of 2867457
----------------------

``make full FLOW_JOBS=8`` in a clean clone of 2867457 (RTL of 38af29e, locks
of 2867457) with build/ empty exited 2 after 1,936 s (32 min 16 s), with the
sign-off simulations of 38af29e on about eight cores beside it. Figures in
MHz, routed:

==== ========== ========== ======= ======== ========= =======
Run  cap_clk[0] cap_clk[4] bit_clk core_clk sdram_clk usb_clk
==== ========== ========== ======= ======== ========= =======
A 1  171.17     274.57     189.04  93.57    172.21    101.16
A 2  175.75     275.48     187.65  92.34    164.53    102.07
A 3  176.93     273.67     190.59  92.83    168.24    101.05
A 4  176.71     274.57     184.23  93.48    168.27    101.16
B 1  176.71     274.57     186.22  94.52    168.27    100.13
B 2  175.75     274.57     190.69  92.23    167.93    100.04
B 3  176.71     274.57     181.72  92.86    167.93    100.13
B 4  175.75     276.24     184.37  92.63    172.21    100.70
==== ========== ========== ======= ======== ========= =======

``flow/check_runs.py`` passed every check of the full runs: every clock met
(worst ratio 1.070, A 1), hold met (worst slack 0.359 ns in every run),
every crossing within its bound (the closest the retimer differential,
1.516 ns against 1.560 ns in B 1, 1.458 ns at best; the largest share of a
bound 0.972), the tap hop within its window at every trim offset (setup
0.520 ns, hold 0.465 ns worst), the shell placement identical in both
images and eight bitstreams. Utilization of A 1: 46,126 TRELLIS_COMB,
43,592 FF, 144 block RAMs, 8 multipliers; B 1: 44,658, 32,664, 139, 8. The
designated trim TRIM_C 24, TRIM_D 1 leaves +11.3 ps at the maximum
figures. ``model.capture`` passed 23 of 23 checks (DNL -0.083 bin worst with
the 20 ps clock spread, INL with the other image's table 0.020 bin).
``model.selfcal`` passed 64 of 64 cases (residual -27.8 to +11.3 ps, INL
with the other image's table 0.119 bin worst).

The trim map gave a code at every trim index, and no code of the
measurement lay outside the window that the tap hop check judges, at any
group offset in 1 ps steps on the 16 run figures. It failed 11 starts::

    trigger starts inside within outside  held tabled acted failed retrims tables   rounds  spoiled
       1.7n   2560     87   1592       0   968      0     0     11   37917   3217   455171        0
         3n   2560     89   2560       0     0      0     0      0   37962   5189   100813        0
         8n   2560     87   2560       0     0      0     0      0   37970   5177   100794        0
     165MHz   2560     91      0       0     0      0     0      0       0      0    20480    20480
     170MHz   2560     75      0       0     0      0     0      0       0      0    20480    20480
     200MHz   2560     77      0       0     0      0     0      0       0      0    20480    20480
    FAIL start A A_2 min 1.7n n 125 (30,1): inside the m = 6 range, does not converge within 40 ps
    ...
    FAIL start B B_4 min 1.7n n 127 (28,3): inside the m = 6 range, does not converge within 40 ps
    FAIL 968 starts do not converge within 40 ps, 11 of them outside what the trim map allows

Every 3 and 8 ns start converged within 40 ps, every fast-trigger round was
spoiled with no retrim or table, no table came from a round with a
misretimed cell or a trailing-edge count, the fewest codes of a round with
the sweep condition were 6 (SWEEP_CODES 5), and the seven bad cases of the
map were rejected. The 957 other held starts at 1.7 ns lie outside the
reference code's range, which the map allows.

At the minimum figures the trim nearest the calibrated offset (index 137,
-10.4 ps) reads m = 6 or 7, and m = 6 alone is read at indices 126 to 131
(-440 to -245 ps); with 6 as the reference the range of the full rule
therefore reaches about a bin early of the calibrated offset. A start there
gets a passing round under the full rule whose edge difference (-402 ps at
index 127) meets the sweep condition; the granted sweep steps to indices 137
and 147, where m can read 7 and the PLL A rule holds the 1.7 ns rounds, so
the sweep finds no better index and returns to the start, and with no grant
left every later round is held (a trace of start 127 of the designated run
with ``model.trim_map``). A probe of the model, not of the RTL, that retrims
by the edge difference where such a round meets the sweep condition with no
grant left still failed 6 starts (at index 137 after the retrim, or at 125).
No fix is in the RTL.

The placement pictures ``placement_1_3_a.png`` and ``placement_1_3_b.png``
are of the committed seed of this run.

Release run of cceb794
----------------------

``make full FLOW_JOBS=8`` in a clean clone of cceb794 with build/ empty
exited 2 after 1,480 s (24 min 40 s), with the sign-off simulations on
about six cores beside it. Figures in MHz, routed:

==== ========== ========== ======= ======== ========= =======
Run  cap_clk[0] cap_clk[4] bit_clk core_clk sdram_clk usb_clk
==== ========== ========== ======= ======== ========= =======
A 1  169.98     309.21     176.24  91.17    165.98    101.18
A 2  169.69     309.21     173.61  94.01    168.66    101.18
A 3  165.56     309.21     178.44  94.68    168.66    101.20
A 4  169.20     309.21     179.28  92.43    168.66    100.86
B 1  170.01     309.21     178.48  94.02    165.98    100.63
B 2  166.97     309.21     180.25  92.63    168.66    101.18
B 3  165.92     309.21     172.12  93.92    165.98    100.94
B 4  165.86     308.07     180.25  90.61    168.66    101.02
==== ========== ========== ======= ======== ========= =======

``flow/check_runs.py`` passed every check of the full runs: every clock met
(worst ratio 1.035, A 3), hold met (worst slack 0.358 ns), every crossing
within its bound (the closest the retimer differential, 1.463 ns against
1.560 ns in B 4, 1.308 ns at best), the tap hop within its window at every
trim offset, the shell placement identical in both images and eight
bitstreams. Utilization of A 1: 46,057 TRELLIS_COMB, 43,477 FF, 144 block
RAMs, 8 multipliers; B 1: 44,589, 32,549, 139, 8. The group offset is
+722 to +2,159 ps at nextpnr's minimum and maximum figures, and the
designated trim TRIM_C 25, TRIM_D 1 leaves +10.6 ps at the maximum figures.
``model.capture`` passed 23 of 23 checks (DNL -0.081 bin worst with the
20 ps clock spread, INL with the other image's table 0.020 bin).

``model.selfcal`` failed 16 of 64 cases, all the starts from trim index 0
at the maximum figures, in both images and on both inputs::

    A_1/B_1    A   max        0 40 (10,0)     10    10       4      1     0   7   -2528.5  0      -  +5.726 ...  FAIL no convergence, residual, DNL, INL other
      A max from 0: the group phase measurement gives no code at n 40

The trim map failed 560 starts at 3 ns and 560 at 8 ns; every one ended
held at an index where the measurement gives no code, 224 each at indices
38, 39, 40 and 41 at the maximum figures and 224 at index 81 at the minimum
figures (1.7 ns starts ending there count as held outside the reference
code's range, which the map allows)::

    trigger starts inside within outside  held tabled acted failed retrims tables   rounds  spoiled
         3n   2560    256   2000       0   560      0     0    560   32590   4040    86045        0
         8n   2560    256   2000       0   560      0     0    560   32588   4037    86075        0
     170MHz   2560    256      0       0     0      0     0      0       0      0    20160    20160
    B   B_4        min         3n    1 (39,1)  -   7 held      81 -2363.9     22       8 ...
      the group phase measurement gives no code at n 81

Every fast-trigger round was spoiled with no retrim or table, no table came
from a round with a misretimed cell or a trailing-edge count, and the seven
bad cases of the map were rejected. The measurement forms an arc of
sixteenths for each of the four PLL B toggles from the first PLL A sampler
that differs from the first, and takes the code of their common part. In
this placement the samplers of one toggle lie up to 13 rows apart (the
eight sampler tiles between rows 31 and 44 of the capture area), and the
routed paths from one toggle to its samplers differ by 710 to 1,132 ps
(704 to 929 ps in the designated run of 2bf74a0), so near those offsets the
four arcs have no sixteenth in common. The engine measures again after
every retrim and holds every round while no code is given, so a board whose
group comes to such an offset stops calibrating. The models of release 1.2
and of the run of 5586388 found no such index on their routes.

Two boxes for the toggles and samplers were tried in designated runs of
c97e288, neither committed. With rows 36 to 45, columns 4 to 13, nextpnr's
strict legaliser had not ended after 15 minutes and the run was stopped, as
with the retimer boxes above. With rows 28 to 47, columns 2 to 14, the
designated run met every clock (cap_clk[0] 170.39, bit_clk 181.98, core_clk
89.01 MHz), hold and every crossing (residual -1.1 ps), but the paths from a
toggle to its samplers still differed by 743 to 1,140 ps, and the trim map
on its routes (the designated run taken for both images, a probe and not a
release check) held 280 of 640 starts each at 3 and 8 ns at indices 49 to 54
(maximum figures) and 91 to 94 (minimum) where no code is given. The spread
comes from the routes between sampler tiles that each take one clock and
edge, not from the box, so the locks of b9b2056 were kept.

The placement pictures of this run were replaced by those of the run of
2867457.

First release run, of 5586388
-----------------------------

``make full FLOW_JOBS=8`` in a clean clone of 5586388 with build/ empty
exited 2 after 2,001 s (33 min 21 s).

==== ========== ========== ======= ======== ========= ======= ====================
Run  cap_clk[0] cap_clk[4] bit_clk core_clk sdram_clk usb_clk Crossings
==== ========== ========== ======= ======== ========= ======= ====================
A 1  175.35     315.46     187.09  91.06    170.62    97.36   2 over
A 2  176.68     351.62     189.00  90.42    170.39    98.54   2 over
A 3  175.59     351.62     186.01  92.33    172.24    97.70   2 over
A 4  175.41     315.46     189.93  88.23    170.62    99.85   2 over
B 1  175.99     351.62     181.65  90.16    170.01    98.06   2 over
B 2  175.35     351.62     182.78  91.07    170.62    99.64   2 over
B 3  175.32     351.62     189.21  91.20    172.24    98.07   2 over
B 4  175.47     351.62     182.85  92.29    171.70    98.08   2 over
==== ========== ========== ======= ======== ========= ======= ====================

Every clock was met (worst ratio 1.096). Hold was met. Every run missed the
same two crossing bounds, because the shell placement is locked::

    FAIL build/flow/runs/A_1: 1 crossings from ref_clk to cap_clk[0] exceed their bound (rule S reset), worst
      ...histogram_unit[0].half_load_... .LSR (ref_clk to cap_clk[0]) takes 7.001 ns against 6.250 ns
    FAIL build/flow/runs/A_1: bit_clk bit_word: routed delays differ from the measured reference by 2.110 ns, bound 1.560 ns

The round length k reached the loads of the round counters through LUTs
into their LSR pins, which the check judges as a reset (release 1.2: 4.755
to 5.011 ns). The bit clock phase converter's cells were spread over rows 9
to 75 of the right band while the toggle sat at row 44, so the reference
path took up to about 2.5 ns against 0.63 ns for the shortest retimer path.
Both are fixed as described above. The designated trim was TRIM_C 24,
TRIM_D 1 with a residual of +19.3 ps at the maximum figures (group offset
+847 to +2,324 ps). ``model.capture`` passed 23 of 23 checks (DNL 0.103 bin
with the 20 ps clock spread) and ``model.selfcal`` 64 of 64 cases.
ecppack wrote the bitstreams of all eight runs. A LUT4 count of 45,940
(TRELLIS_COMB), 43,502 FF, 144 block RAMs and 8 multipliers for A 1 and
44,472, 32,574, 139 and 8 for B 1.

The trim map ran with the new widths and triggers and failed::

    trigger starts inside within outside  held tabled acted failed ...
       1.7n   2560    239   2360       0   200      0     0      2
         3n   2560    239   2560       0     0      0     0      0
         8n   2560    239   2560       0     0      0     0      0
     165MHz   2560    237      0       0     0      0     0      0   (20,480 rounds, all spoiled)
     170MHz   2560    239      0       0     0      0     0      0   (20,480 rounds, all spoiled)
     200MHz   2560    240      0       0     0      0     0      0   (20,480 rounds, all spoiled)
    FAIL start A A_1 min 1.7n n 141 (34,1): inside the m = 7 range, does not converge within 40 ps
    FAIL start A A_1 min 1.7n n 151 (34,3): inside the m = 7 range, does not converge within 40 ps

On A 1 at the minimum figures the trim index nearest the calibrated offset
can read m = 6 or 7. Both starts ended at index 138 (-12.4 ps) after a
formula retrim of more than two indices, where m = 6 was read against the
reference 7, so the PLL A rule held every round of 1.7 ns pulses. The
engine now takes the reference after every formula retrim. With that
change (commit 19fcb76) the trim map of the same eight runs passes: 242
starts inside, 2,396 within 40 ps at 1.7 ns and 164 held with no table, all
outside the range, every 3 and 8 ns start within 40 ps, every fast-trigger
round spoiled with no retrim or table, and no table from a round with a
misretimed cell or a trailing-edge count (50 s with ten workers)::

    NOTE 164 starts do not converge within 40 ps, 0 of them outside what the trim map allows
    PASS every start converges or holds as the trim map requires, no table comes from a round with a
      misretimed cell or a trailing-edge count, no periodic trigger leads to a retrim or table, and the
      fewest codes are above SWEEP_CODES

The seven bad cases of the map were rejected as they must be.

The placement pictures of this run were replaced by those of a later run.

Against release 1.2
-------------------

========================== ====================== ====================== ======================= =======================
Figure                     Release 1.2 (ebaf912)  Run of 5586388         Run of cceb794          Run of 2867457
========================== ====================== ====================== ======================= =======================
Image A, LUT4 / FF / RAM   45,762 / 42,763 / 144  45,940 / 43,502 / 144  46,057 / 43,477 / 144   46,126 / 43,592 / 144
Image B, LUT4 / FF / RAM   44,294 / 31,835 / 139  44,472 / 32,574 / 139  44,589 / 32,549 / 139   44,658 / 32,664 / 139
Worst cap_clk[0] (160)     164.47 (B 1)           175.32 (B 3)           165.56 (A 3)            171.17 (A 1)
Worst bit_clk (160)        166.44 (A 1)           181.65 (B 1)           172.12 (B 3)            181.72 (B 3)
Worst core_clk (80)        95.39 (A 2)            88.23 (A 4)            90.61 (B 4)             92.23 (B 2)
Worst sdram_clk (133.33)   170.27 (A 3)           170.01 (B 1)           165.98 (A 1)            164.53 (A 2)
Worst usb_clk (60)         105.60 (A 1)           97.36 (A 1)            100.63 (B 1)            100.04 (B 2)
Crossings                  all within bound       two over in every run  all within bound        all within bound
Group offset, min to max   +929 to +2,367 ps      +847 to +2,324 ps      +722 to +2,159 ps       +888 to +2,316 ps
Designated trim, residual  21, 3, -15.8 ps        24, 1, +19.3 ps        25, 1, +10.6 ps         24, 1, +11.3 ps
DNL, 20 ps clock spread    0.112 bin              0.103 bin              0.081 bin               0.083 bin
INL, other image's table   0.031 bin              not recorded           0.020 bin               0.020 bin
model.selfcal              64 of 64               64 of 64               48 of 64                64 of 64
Trim map                   0 of 5,120 held (3     failed, 2 inside       failed, 560 starts each failed, 11 starts
                           and 8 ns)              starts held at 1.7 ns  at 3 and 8 ns held      inside the m = 6 range
                                                                         where m has no code     held at 1.7 ns
========================== ====================== ====================== ======================= =======================

The release 1.2 trim map had the earlier histogram rule and no short pulses
or fast triggers.

Not checked
-----------

The clock arrival at the capture cells is assumed, and hold and crossings
are judged by the project's own tool from the SDF. The group phase
measurement's dead indices of cceb794 and the codes of the widened arcs on
the routes of 2867457 are found by the models on the routed delays; the RTL
was simulated with skewed toggles in ``tb_group_phase``, not with the routed
toggle paths.
