Release 1.3 runs
================

Release 1.3 counts every rise of the smoothed word in the histograms while
the group phase equals a reference code, spoils a calibration round whose
words hold two rises, and counts a training without frame as a failed
training with its result kept in TRAIN_RESULT. It is not closed. One
release run was made, from a clean clone of 5586388 (locks from the
designated run of c56aaf5) with build/ empty, and it exited 2: every clock
was met in all eight runs, but every run missed two crossing bounds and the
trim map held two starts that it must converge. The fixes for both are in
the RTL of 2bf74a0 and the floorplan of d19fcc0, whose designated run met
hold and every crossing but missed bit_clk at 157.21 MHz. No locks were
made from it, so ``constraints/locks`` still holds those of 5586388, which
do not match the shell netlist of the current RTL, and ``make full`` was not
run on the current commit.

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
1acb492  area rows 24-40, 16-48,      legaliser did not end (10 to 15 min)
         8-56, FF only 16-48, phase
         cells only 26-38
1acb492  right band                   125.68     179.82   89.83    differential 1.698
                                                                   ns (bound 1.56)
2bf74a0  area rows 60-78              legaliser did not end (10 min)
2bf74a0  area rows 52-84              163.27     157.21   92.68    pass (differential
                                                                   1.316 ns)
2bf74a0  right band                   158.30     144.32   93.72    differential 2.313
                                                                   ns, tap_3 crossing
                                                                   3.287 ns (3.125)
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
  c56aaf5. No fix was tried.

The retimer areas that never left nextpnr's strict legaliser are described
in ``doc/floorplan.rst``. The cause was not found.

Release run of 5586388
----------------------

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

The placement pictures ``placement_1_3_a.png`` and ``placement_1_3_b.png``
are of the committed seed of this run.

Against release 1.2
-------------------

==================================== ====================== ======================
Figure                               Release 1.2 (ebaf912)  Release run of 5586388
==================================== ====================== ======================
Image A, LUT4 / FF / block RAM       45,762 / 42,763 / 144  45,940 / 43,502 / 144
Image B, LUT4 / FF / block RAM       44,294 / 31,835 / 139  44,472 / 32,574 / 139
Worst cap_clk[0] (160 MHz)           164.47 (B 1)           175.32 (B 3)
Worst bit_clk (160 MHz)              166.44 (A 1)           181.65 (B 1)
Worst core_clk (80 MHz)              95.39 (A 2)            88.23 (A 4)
Worst sdram_clk (133.33 MHz)         170.27 (A 3)           170.01 (B 1)
Worst usb_clk (60 MHz)               105.60 (A 1)           97.36 (A 1)
Crossings                            all within bound       two over in every run
Group offset, min to max             +929 to +2,367 ps      +847 to +2,324 ps
Designated trim, residual            21, 3, -15.8 ps        24, 1, +19.3 ps
DNL, 20 ps clock spread              0.112 bin              0.103 bin
Trim map                             0 of 5,120 held (3     failed, 2 inside
                                     and 8 ns)              starts held at 1.7 ns
==================================== ====================== ======================

The release 1.2 trim map had the earlier histogram rule and no short pulses
or fast triggers.

Not checked
-----------

No release run was made of the current RTL, so its clocks, crossings and
trim map over eight runs are not known. The clock arrival at the capture
cells is assumed, and hold and crossings are judged by the project's own
tool from the SDF.
