Full-size runs of both images
=============================

Both images were synthesized from commit 021844c (``make locks`` at 17:42:
the shell once, each core, the join) and placed and routed with
``flow/pnr.sh`` (nextpnr-ecp5 0.11, ``--85k --package CABGA381 --speed 8``,
static placer, no allow-fail option) at full size, without the shell lock.
Later commits changed the receiver's word window (04aa7ba) and the mask clear
(b6dfda8); those were not placed and routed.

============ ======= ======= ==================
Resource     Image A Image B Device
============ ======= ======= ==================
TRELLIS_COMB 38,217  36,741  83,640
TRELLIS_FF   38,577  27,649  83,640
DP16KD       144     139     208
MULT18X18D   8       8       156
DCCA         14      14      16 global networks
============ ======= ======= ==================

Routed Fmax in MHz, from each run's ``Max frequency`` lines (FAIL in
capitals where a clock is below its constraint):

====== ======== ========== ======= =========== ========== ======= =======
Run    core_clk cap_clk[0] bit_clk sdram_clk   read clock usb_clk ref_clk
target 80       160        160     133.33      133.33     60      25
====== ======== ========== ======= =========== ========== ======= =======
A 1    93.25    193.69     170.88  FAIL 129.72 292.14     101.38  143.84
A 2    98.57    181.55     190.55  FAIL 126.77 305.72     103.57  134.79
A 3    87.95    175.07     184.06  FAIL 131.32 332.45     97.03   137.78
A 4    93.62    205.85     189.54  134.83      286.86     98.16   141.96
A 5    103.44   185.60     188.75  FAIL 129.07 301.93     100.44  134.59
B 1    122.40   209.47     181.19  147.19      292.23     102.80  146.39
B 2    112.08   201.69     190.77  137.32      288.27     105.61  151.45
B 4    113.78   181.06     182.95  FAIL 128.40 302.21     102.83  150.15
B 5    110.22   185.46     183.12  138.52      308.26     96.40   141.86
====== ======== ========== ======= =========== ========== ======= =======

Image A meets every clock on seed 4 only, image B on seeds 1, 2 and 5. Seed
4 is the committed seed (``FLOW_SEED`` in ``mk/flow.mk``), so image A meets
on the committed seed and on none of seeds 1 to 3, and image B meets on two
of seeds 1 to 3 and not on the committed seed. B 3 had not finished routing
when this record was written. A 4 was run twice with the same result; the
second run, after the post-route hook was fixed, wrote the report, the SDF
and the bitstream (``ecppack`` on its textual configuration). B 1, B 2 and
B 5 also packed. The seed runs before the hook fix stopped after routing on
the hook, so they have no bitstream.

The one clock that fails is sdram_clk, 1.6 to 4.9% short in four of five A
runs. Its critical path runs from the ring's write hand-off through the
SDRAM controller's column and command decode, nine LUT levels, to the pad
registers of sdram_ba and the command pins, with 1.25 ns routes between
tiles 63 and 88 of the top edge::

    Info:    routing  1.26  5.37 Net shell.sdram.req_write_..._Z[2] (71,4) -> (88,2)
    Info:    routing  1.25  6.79 Net shell.sdram_ba_..._Z[2] (88,2) -> (63,2)

The fix is a registered command decode one cycle ahead of the pad registers
(the controller's timers already count in whole cycles); it was not made in
this pass. The first runs of the locked flow (runs/flow/shell_lock.rst) had
failed on adc_bit_clk[0] at 127 MHz, on bit_rst reaching the LSR of every lane
register of banks 2 and 3; with the lane registers off that reset, bit_clk
reaches 170.9 to 190.8 MHz in every run above.

``flow/check_hold.py`` on A 4, B 1 and B 2 (SDF and report of each run). The
worst hold slack is 0.359 ns in every clock of B 1 and B 2 and in every clock
of A 4 but sdram_read_clk (0.263 ns). Every crossing is within the bound of
its rule in all three (cap_clk[3] to cap_clk[0], for example, 2.178 ns in
A 4 and 2.204 ns in B 2 against 3.125 ns). From the B 2 report::

    cap_clk[3]       cap_clk[0]       C                 102   2.204 ns   3.125 ns
    usb_clk          ref_clk          F data            459   5.829 ns  80.000 ns
    PASS hold in every clock and every crossing within its bound

``flow/group_offset.py`` on B 2 (B 1 and A 4 in the next table): the PLL references are routed over the
fabric (9,528 ps from PLL A to PLL D, 5,024 ps from PLL D to PLL B), which
leaves the B group 702 ps off after folding at the nominal 90 degrees and
311.4 ps off with the committed trim of 6 steps, which was computed from an
earlier unlocked image A run. Four steps would give -79.2 ps. The check fails
against the 40 ps budget, because without the shell lock the reference routes
of the two images differ.

=========== ============== ============== ============ =============
Run         A to D route   Sum of terms   Residual at  Best setting
                                          6 steps
=========== ============== ============== ============ =============
A 4         +9,480 ps      +13,250 ps     +359.4 ps    4, -31.2 ps
B 1         +9,323 ps      +13,093 ps     +202.4 ps    5, +7.1 ps
B 2         +9,528 ps      +13,202 ps     +311.4 ps    4, -79.2 ps
=========== ============== ============== ============ =============

``python -m model.capture`` on A 4 and B 1 turns these routed figures into
bin widths::

    DNL A input 0                            -0.920    0.250  FAIL
    DNL B input 0                            -0.518    0.250  FAIL
    INL A with table B input 0               -0.410    0.500  pass
    INL B with table A input 0                0.430    0.500  pass
    match data input 0 (ps)                   0.000   20.000  pass
    match clock input 0 (ps)                157.000   20.000  FAIL
    data spread A input 0 (ps)               10.000   97.656  pass
    13 passed, 7 failed

The DNL before calibration and the clock match fail on the group offset
alone: the data arrivals of the capture cells are identical in both images,
because their routes are bound, and their spread is 10 and 5 ps. The plan
is to take the trim from the designated run and lock the reference routes
with the shell, which would leave both images at that run's residual (for A 4
at 4 steps, -31.2 ps). The locked runs of image B stopped in the router in
the earlier lock trials (runs/flow/shell_lock.rst), and no locked pair was
made from the runs above.

Placement pictures: ``placement_a.png`` (A 4) and ``placement_b.png`` (B 2),
shell cells in blue and core cells in orange.
