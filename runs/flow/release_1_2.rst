Release 1.2 run
===============

Release 1.2 retimes the PLL B capture cells through a tap chosen from a
measured group phase, counts a hit in the histograms only when the PLL A
cells saw its rise, and retries a training whose pattern check fails. The
locks were made again from the designated run of the RTL of d21e277 (image
A, seed 1, commit 043765f), and ``make full`` ran in a clean clone of
043765f with build/ empty. It exited 2 after 1,258 s (20 min 58 s). Release
1.2 is not closed: two of the eight runs meet every clock and crossing, but
image A closes on its committed seed only, and image B's committed seed
misses cap_clk[0].

Designated runs
---------------

Four designated runs were made. Each ran ``make locks`` alone.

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
======== ===================================== =========== ======== =========

The first run stopped in the post-route hook on a Python iteration that
nextpnr 0.11's net user list does not allow, after reporting its clocks. Its
cap_clk[0] path was one tap-clear register that synthesis had merged across
the three converters, 6.0 ns of route from the ADC pins to a trigger
converter. The second run's path ran from the round-mode synchronizer through
the converters' new counted flag to the histogram's flags across the die, and
its bit_clk path through the training timer's load logic. The locks were
made from the run of d21e277, which met every clock; its one failure was a
reset crossing of rule S, 6.385 ns against 6.250 ns, from the core reset
register to the write-side reset synchronizer of the trigger unit's response
fifo. A core_clk copy of the reset beside the fifos moved that crossing, but
its designated run missed bit_clk (146.74 MHz) on the enable of the training
failure count, so the change was taken back (6559a5c) and the locks of
d21e277 kept.

Timing and crossings
--------------------

=============== =========== ====== ======================================
Run             Worst ratio Result Failures
=============== =========== ====== ======================================
A 1 (committed) 1.004       met
A 2             1.043       failed rule S reset crossing 6.381 ns
A 3             1.043       failed rule S reset crossing 6.385 ns
A 4             0.987       failed cap_clk[0] 157.88 MHz, rule S 6.385 ns
B 1 (committed) 0.982       failed cap_clk[0] 157.11 MHz
B 2             0.997       failed cap_clk[0] 159.49 MHz, rule S 6.381 ns
B 3             0.976       failed cap_clk[0] 156.20 MHz, rule S 6.385 ns
B 4             1.005       met
=============== =========== ====== ======================================

The ratio is the worst achieved Fmax over its target of any clock.

Worst Fmax over the eight runs, against release 1.1:

================ ========== ============ ============
Clock            Target     Release 1.1  Release 1.2
================ ========== ============ ============
cap_clk[0]       160 MHz    met          156.20 (B 3)
cap_clk[4]       160 MHz    met          298.51 (B 2)
bit_clk          160 MHz    161.6 (B 1)  170.59 (B 2)
core_clk         80 MHz     81.43 (B 1)  91.74 (B 2)
sdram_clk        133.33 MHz met          166.44 (A 2)
usb_clk          60 MHz     met          102.51 (A 4)
================ ========== ============ ============

Every cap_clk[0] miss is the same path: the histogram's half-round flag,
``at_half``, formed from ``total``, ``low_mask`` and ``half_before`` in a
21-bit masked compare of about seven LUT levels, in the shell's locked
placement, with 5.0 to 5.2 ns up to its last LUT::

    Info: Critical path report for clock 'shell.cap_clk[0]' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source shell.trigger.histogram_unit[0].total_TRELLIS_FF_Q_4.Q
    ERROR: Max frequency for clock 'shell.cap_clk[0]': 157.11 MHz (FAIL at 160.00 MHz)

The logic is that of release 1.1, where it met; the shell placement of the
new locks leaves it at 156 to 160 MHz when routed. No fix was tried in this
release. Hold is met in all eight runs (worst slack 0.359 ns). The rule S
reset crossing is over its bound in five runs and within it in A 1, B 1 and
B 4, with the same locked placement.

The tap hop of the PLL B word passes rule C at all 160 trim offsets with the
chain at both figures and the tap for m and for m off by 1/16 either way; in
the designated run the worst setup margin is 0.441 ns (trim 41, maximum
chain) and the worst hold margin 0.663 ns (trim 112, minimum chain).

Shell, capture and calibration
------------------------------

The shell is identical in the two images: 29,824 shell cells and 1,072
carry feed cells on the same bels, the locked nets on the same pips and every
clock on the same global network (``flow/check_runs.py`` reported no
difference). Utilization of the committed seed:

====== ============ ========== ======= ============ ============ ======= ======
Image  LUT4, 1.1    FF, 1.1    RAM 1.1 LUT4, 1.2    FF, 1.2      RAM 1.2 MULT
====== ============ ========== ======= ============ ============ ======= ======
A      45,524       42,231     144     45,887       42,796       144     8
B      44,056       31,303     139     44,419       31,868       139     8
====== ============ ========== ======= ============ ============ ======= ======

Group offset and trim: +2,325 ps at nextpnr's maximum figures and +871 ps
at its minimum (spread 1,454 ps, release 1.1: 1,463 ps); the designated trim
TRIM_C 25, TRIM_D 0 leaves -18.8 ps at the maximum figures (release 1.1:
TRIM_C 23, TRIM_D 2, -5.6 ps). ``model.capture`` passed 23 of 23 checks: DNL
0.120 bin worst with the assumed 20 ps clock spread (release 1.1: 0.086), INL
with the other image's table 0.030 (0.030). ``model.selfcal`` on the routed
retiming with 3 ns pulses: 64 of 64 cases converge, residual -18.8 to +11.6
ps, DNL 0.120 and INL with the other image's table 0.098 worst (release 1.1,
ideal retiming and step edges: -5.6 to +15.8 ps, 0.092 and 0.104).

Trim map
--------

In ``make full`` the trim map stopped at once, because flow/pnr.sh left the
four runs that missed a clock without their retiming entries::

    error: build/flow/runs/A_4: no retiming entries, run flow/retiming.py on the run first

``flow/retiming.py`` was then run on those four runs and the trim map on all
eight, from the same clone by hand::

    starts: 5120, within 40 ps 5120, converged outside 0, held 0
    starts with a round drawn while a cell is misretimed: 0, with such a round passed: 0 (0 rounds)
    rounds per start 2 to 48, retrims 0 to 18
    fewest non-zero codes of a consistent round with the sweep condition: 6 (SWEEP_CODES 5)
    PASS every start converges within the budget and the fewest codes are above SWEEP_CODES

Every start of the 160 trim indices converges within 40 ps at both figures,
with 3 and 8 ns pulses, both inputs, both images and the four seeds, in 8 s
on three workers; on the release 1.1 runs 3,182 of 12,800 starts were held
(``runs/model/trim_map_1_1.rst``). flow/pnr.sh now runs the extraction
whenever nextpnr has written the SDF, so the next ``make full`` maps every
run. The bad-route case was rejected as it must be. ecppack wrote the
bitstreams of A 1, A 2, A 3 and B 4.

Not done
--------

No further closure attempt was made after this run. The known issues of the
README list the two open targets with their figures and causes.
