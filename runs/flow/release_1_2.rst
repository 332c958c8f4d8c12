Release 1.2 run
===============

Release 1.2 retimes the PLL B capture cells through a tap chosen from a
measured group phase, counts a hit in the histograms only when the PLL A
cells saw its rise, and retries a training whose pattern check fails. Its
RTL is that of commit 45376ac. The locks were made from the designated run
of 0cd187c (image A, seed 1, commit ebaf912), and ``make full FLOW_JOBS=8``
ran in a clean clone of ebaf912 with build/ empty. It exited 0 after 1,394 s
(23 min 14 s): all eight runs meet every clock, hold and crossing, the shell
is identical in both images, and the capture model, the self-calibration
model, the trim map and ecppack pass.

A first release run, of 043765f (RTL of d21e277), exited 2. It is described
below with the changes that followed it.

Designated runs
---------------

Each designated run ran ``make locks`` alone.

======== ===================================== =========== ======== =========
RTL      Change tried                          cap_clk[0]  bit_clk  core_clk
======== ===================================== =========== ======== =========
475d6a9  tap retimer, training retries, first  149.72 MHz  150.20   not read
         histogram rule
613865a  tap clears with their own reset, net  151.35 MHz  152.77   89.11
         users listed through list()
d21e277  counted hits registered before the    166.22 MHz  176.99   93.65
         histograms, timer load registered,
         final histogram rule
01f34bf  core reset copy beside the trigger    162.58 MHz  146.74   89.94
         unit's fifos
45376ac  round flags from down counters, the   155.28 MHz  179.50   97.37
         reset copy again, failure count
         written a cycle after the check
0cd187c  sample fifo slices in a receiver      164.64 MHz  172.95   99.15
         area
======== ===================================== =========== ======== =========

The first release run took its locks from d21e277. Its misses are in the
section below. The runs of 45376ac and 0cd187c were made after it:

* The round flags of the histograms come from two 22-bit down counters,
  each loaded at the clear with its round point less two, whose sign bit
  ends a carry chain. The 21-bit masked compare that they replace was the
  cap_clk[0] path of every missed run.
* The core reset copy beside the trigger unit's fifos was taken back after
  01f34bf because that run missed bit_clk on the enable of the training
  failure count, five LUT levels after the state register. The count is
  now written a cycle after the check from registered flags, so the copy
  came back.
* In the run of 45376ac one of the four slices of the receiver's sample fifo
  was placed 61 columns from the others in the top band::

      Info:    routing  3.03  3.42 Net shell.adc_rx.streaming_..._TRELLIS_FF_DI_Q[0] (97,9) -> (33,12)
      ERROR: Max frequency for clock 'shell.cap_clk[0]': 155.28 MHz (FAIL at 160.00 MHz)

  The slices now sit in a receiver area, the half of the top band beside
  the receiver (``doc/floorplan.rst``).

The designated run of 0cd187c met every clock, and ``flow/check_hold.py``
on it passed hold and every crossing. The trim was TRIM_C 21, TRIM_D 3 with
a residual of -15.8 ps at nextpnr's maximum figures.

Timing and crossings
--------------------

==== ========== ======= ======== ======= =========== ======
Run  cap_clk[0] bit_clk core_clk Worst   Worst hold  Result
                                 ratio   slack
==== ========== ======= ======== ======= =========== ======
A 1  169.38     166.44  98.60    1.040   0.359 ns    met
A 2  168.83     173.19  95.39    1.055   0.359 ns    met
A 3  169.43     174.83  99.03    1.059   0.359 ns    met
A 4  164.93     168.32  97.42    1.031   0.359 ns    met
B 1  164.47     173.19  99.18    1.028   0.359 ns    met
B 2  164.50     173.19  97.29    1.028   0.359 ns    met
B 3  164.93     167.70  100.25   1.031   0.359 ns    met
B 4  166.92     169.84  97.21    1.043   0.359 ns    met
==== ========== ======= ======== ======= =========== ======

Frequencies in MHz. The ratio is the worst achieved Fmax over its target of
any clock, as ``flow/check_runs.py`` reports it. The worst crossing of every
run is the differential rule C of the bit clock retimer (1.437 to 1.494 ns
against 1.560 ns). The core reset crossing into cap_clk[0] takes 3.223 to
3.247 ns against 6.250 ns (first run: 6.381 to 6.385 ns in five runs). The
tap hop of the PLL B word passes rule C at all 160 trim offsets in every
run, with a worst setup margin of 0.369 ns and a worst hold margin of
0.646 ns. The round length k (ref_clk) now reaches the loads of the round
point counters through LUTs into their LSR pins, so the check judges that
quasi-static crossing under the reset row of rule S (4.755 to 5.011 ns
against 6.250 ns) and not under rule H (12.5 ns).

Shell, capture and calibration
------------------------------

The shell is identical in the two images: 29,674 shell cells and 1,064
carry feed cells on the same bels, the 20 locked nets on the same pips and
the 14 clocks on the same global networks (``flow/check_runs.py``). The
group offset is +929 ps at nextpnr's minimum figures and +2,367 ps at its
maximum (spread 1,438 ps). ``model.capture`` passed 23 of 23 checks and
``model.selfcal`` 64 of 64 cases. The trim map ran in ``make full`` on all
eight runs::

    starts: 5120, within 40 ps 5120, converged outside 0, held 0
    starts with a round drawn while a cell is misretimed: 0, with such a round passed: 0 (0 rounds)
    fewest non-zero codes of a consistent round with the sweep condition: 6 (SWEEP_CODES 5)
    PASS every start converges within the budget and the fewest codes are above SWEEP_CODES
    PASS tests/cases/retiming/trim_map_bad_route.json: rejected with 'starts do not converge within 40 ps'

ecppack wrote the bitstreams of all eight runs. The placement pictures of
the committed seed are ``placement_1_2_a.png`` and ``placement_1_2_b.png``.

Against release 1.1
-------------------

==================================== ====================== ======================
Figure                               Release 1.1 (6ed15e0)  Release 1.2 (ebaf912)
==================================== ====================== ======================
Image A, LUT4 / FF / block RAM       45,524 / 42,231 / 144  45,762 / 42,763 / 144
Image B, LUT4 / FF / block RAM       44,056 / 31,303 / 139  44,294 / 31,835 / 139
Worst cap_clk[0] (160 MHz)           met on all runs        164.47 (B 1)
Worst cap_clk[4] (160 MHz)           met on all runs        309.79 (A 1)
Worst bit_clk (160 MHz)              161.6 (B 1)            166.44 (A 1)
Worst core_clk (80 MHz)              81.43 (B 1)            95.39 (A 2)
Worst sdram_clk (133.33 MHz)         met on all runs        170.27 (A 3)
Worst usb_clk (60 MHz)               met on all runs        105.60 (A 1)
Worst hold slack                     0.359 ns               0.359 ns
Group offset spread, min to max      1,463 ps               1,438 ps
Designated trim, residual            23, 2, -5.6 ps         21, 3, -15.8 ps
DNL, 20 ps clock spread              0.086 bin              0.112 bin
INL with the other image's table     0.030 bin              0.031 bin
Engine model, residual               -5.6 to +15.8 ps       -15.8 to +30.6 ps
Engine model, DNL / INL other        0.092 / 0.104 bin      0.129 / 0.150 bin
Trim map, starts held                3,182 of 12,800        0 of 5,120
==================================== ====================== ======================

LUT4 counts are nextpnr's TRELLIS_COMB of the committed seed. The release
1.1 trim map ran the earlier histogram rule on those routes
(``runs/model/trim_map_1_1.rst``). The release 1.1 engine model used ideal
retiming and step edges; release 1.2 uses the routed retiming and 3 ns
pulses.

First release run (043765f)
---------------------------

The first run, in a clean clone of 043765f, exited 2 after 1,258 s. A 1 and
B 4 met every clock and crossing. A 4 and B 1 to B 3 missed cap_clk[0]
(156.20 to 159.49 MHz), all on the histogram's half-round flag::

    Info:   clk-to-q  0.40  0.40 Source shell.trigger.histogram_unit[0].total_TRELLIS_FF_Q_4.Q
    ERROR: Max frequency for clock 'shell.cap_clk[0]': 157.11 MHz (FAIL at 160.00 MHz)

Five runs took 6.381 to 6.385 ns against the 6.250 ns of rule S on the
reset crossing from the core reset register into the write-side reset
synchronizer of the trigger unit's response fifo. The trim map of that
``make full`` stopped on the four runs that had missed a clock, because
flow/pnr.sh wrote no retiming entries for them; it was then run by hand on
all eight and passed (5,120 of 5,120 starts within 40 ps). flow/pnr.sh now
extracts the entries from every run that wrote an SDF, and the second run's
map ran inside ``make full``.

Not checked
-----------

The clock arrival at the capture cells is assumed, because nextpnr gives the
global network no delay (README known issue 2). Hold and crossings are
judged by the project's own tool from the SDF (known issue 7).
