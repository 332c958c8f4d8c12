Release 1.4 runs
================

Release 1.4 mends four faults of release 1.3 in the RTL and packs the data
bus tristate registers of the SDRAM and USB buses into the I/O cells. Its
release run is that of a8ebcd3 (RTL 26cb4dd, locks from the designated run
of 26cb4dd) below: seven of eight runs met every clock, and image A seed 4
missed cap_clk[0] at 160.00 MHz. Every run in the first table is a
designated run, ``make locks`` alone on image A with seed 1 in a worktree of
its own, beside the simulation runs of ``runs/sim/release_1_4_cases.rst``. The frequencies are
nextpnr's routed figures in MHz.

======== ========================================= ========== ======== ========
RTL      Change against the run before             cap_clk[0] bit_clk  core_clk
======== ========================================= ========== ======== ========
fd08792  none (RTL of 38af29e)                     175.75     190.11   91.97
d2704b5  the four mends, tristate registers in     137.57     192.38   100.10
         the I/O cells, bit clock phase decode
5f1f081  group phase copied beside the receiver    139.10     178.13   102.38
c2cfe92  reading registered before it is taken     136.07     183.42   85.88
4e491ca  scan tests registered a cycle ahead       151.65     196.50   91.41
4179fa0  keep test registered in two steps         171.44     190.04   92.24
8da9dc1  a word copy per tap, a toggle copy per    168.24     175.59   97.15
         converter cell, read phase 19 steps
26cb4dd  retimer pairs bound beside their loads    167.11     194.40   102.28
e55eb66  padding multiplexer named for the retimer 161.58     164.31   101.17
         area (reverted)
======== ========================================= ========== ======== ========

fd08792 was run twice, in two worktrees. Both runs wrote the locks of
2867457 again, with the same trim (TRIM_C 24, TRIM_D 1, +11.3 ps) and a
retimer differential of 1.493 ns, and the routed figures in the table are
those of the second. On it the new routed pad check gave these margins:

==================================== ===== =========== ==========
Paths                                Count Worst setup Worst hold
==================================== ===== =========== ==========
SDRAM commands and addresses         18    1.497 ns    2.751 ns
SDRAM write data                     16    1.497 ns    2.751 ns
SDRAM data bus enables               16    -2.064 ns   4.802 ns
SDRAM read data into dq_capture      16    0.051 ns    2.059 ns
USB inputs                           84    1.893 ns    0.640 ns
USB outputs and usb_data enables     19    -1.107 ns   4.539 ns
==================================== ===== =========== ==========

Both enable misses came from one enable register per bus that reached its
pads through inverters in the fabric: synthesis merges the per-pad copies,
and nextpnr packs a register into the I/O cell as its tristate register only
when it drives the T pin of one buffer alone. Each pad now has its own
TRELLIS_FF holding the inverted enable, instantiated with its BB buffer; a
test design of two pads showed both registers packed as TSREG.

The four runs of the mended RTL missed cap_clk[0] on the bit clock phase
measurement that replaced the raw converter code:

* d2704b5: ``group_phase_valid`` from the group phase unit at (18,53) to
  the measurement's start at (104,13), a route of 5.38 ns. The group phase
  and its valid bit are now copied beside the receiver a cycle late.
* 5f1f081: the decode of the kept reading (five LUT levels, 4.67 ns) and a
  2.52 ns route into the measured phase register, which the placer put
  with the retimer taps 40 rows below. The reading is now registered beside
  its decode and taken a cycle later.
* c2cfe92: one step of the PLL B scan, with the scan range compare, two
  signed instant compares and the bound update in one cycle (7.35 ns). The
  tests are now registered a cycle ahead from an instant kept one cell
  ahead.
* 4e491ca: the test that keeps an earlier reading, from the kept reading
  against the new bounds to the choice of the reading, six LUT levels
  (6.59 ns). It is now registered in two steps after the bounds are formed,
  and the reading is taken at scan 38 (4179fa0).

Each fix was checked by ``make unit-capture`` (the group offset sweep of
``tb_adc_rx`` among it) before or beside the next run.

The run of 4179fa0 met hold in every clock (0.359 ns) and every crossing
bound but one, and wrote the committed locks (TRIM_C 25, TRIM_D 0, +11.2
ps at nextpnr's maximum figures); ``make locks`` then failed as it must on
the hold check::

  bit_clk          cap_clk[0]       C differential     96   1.489 ns   1.020 ns
  FAIL bit_clk bit_word: routed delays differ from the measured reference by 1.489 ns, bound 1.020 ns

``flow/check_io.py`` on the same run, by hand:

==================================== ===== =========== ==========
Paths                                Count Worst setup Worst hold
==================================== ===== =========== ==========
SDRAM commands and addresses         18    1.497 ns    2.751 ns
SDRAM write data                     16    1.497 ns    2.751 ns
SDRAM data bus enables               16    1.453 ns    2.740 ns
SDRAM read data into dq_capture      16    -0.134 ns   2.162 ns
USB inputs                           153   0.450 ns    0.411 ns
USB outputs and usb_data enables     19    1.920 ns    4.097 ns
==================================== ===== =========== ==========

The tristate registers in the I/O cells mended both enable misses. The
read capture routes took 1.139 to 2.453 ns, and the phases of
sdram_read_clk that meet both setup and hold lie from 2.009 to 4.037 ns
after sdram_clk, against 1.875 ns set. No release run was made of it.

Retimer and read phase
----------------------

On the run of 4179fa0 the word paths from the 48 bit_word registers to
their four taps took 0.643 to 2.323 ns and the toggle paths into the 16
phase converter cells 0.880 to 1.901 ns. 8da9dc1 gives each tap its own
copy of the word and each converter cell its own copy of the toggle, as
cell instances that synthesis does not merge, and sets the read clock to
19 steps (2.969 ns), the middle of the phases that met both read checks on
4179fa0. Its designated run met every clock and hold but gave a retimer
differential of 1.767 ns (word 0.633 to 2.089 ns, toggle 0.945 to 2.169
ns): the placer put the copies beside the word logic (rows 54 to 65) and
the taps and phase cells beside the logic after them (rows 66 to 84).
Unlocked runs of seeds 2 and 3 of the same netlist gave 1.990 and 1.567 ns.
On the same run ``flow/check_io.py`` gave the read capture 1.242 ns of
setup and 1.011 ns of hold.

26cb4dd binds every copy and its load to fixed sites in neighbouring tiles
of the retimer area (``doc/floorplan.rst``). Its designated run met every
clock, hold (0.359 ns in every clock) and every crossing bound, and wrote
the committed locks (TRIM_C 25, TRIM_D 1, +17.6 ps)::

  bit_clk          cap_clk[0]       C differential     96   0.823 ns   1.020 ns
  bit_clk          cap_clk[3]       C differential     96   0.823 ns   1.020 ns

The word routes took 0.640 to 1.510 ns and the toggle routes 0.687 to 0.853
ns. Unlocked runs of seeds 2 and 3 of the same netlist gave 0.902 and 0.738
ns; seed 2 missed cap_clk[0] (158.55 MHz) on the route of group_phase[3]
from the left band to the bit clock phase converter (4.77 ns), which the
lock of seed 1 does not repeat. ``flow/check_io.py`` on the designated run:

==================================== ===== =========== ==========
Paths                                Count Worst setup Worst hold
==================================== ===== =========== ==========
SDRAM commands and addresses         18    1.497 ns    2.751 ns
SDRAM write data                     16    1.497 ns    2.751 ns
SDRAM data bus enables               16    1.453 ns    2.740 ns
SDRAM read data into dq_capture      16    1.384 ns    1.104 ns
USB inputs                           153   0.974 ns    0.609 ns
USB outputs and usb_data enables     19    1.577 ns    4.097 ns
==================================== ===== =========== ==========

The read capture routes took 1.175 to 2.029 ns, and phases from 1.585 to
4.073 ns meet both read checks. ``placement_1_4_designated_a.png`` is the
placement of this run.

Release run of a8ebcd3
----------------------

``make full FLOW_JOBS=8`` in a clean clone of a8ebcd3 with build/ empty
(the locks of the designated run of 26cb4dd), beside the simulation runs of
``runs/sim/release_1_4_cases.rst``: 55 min 49 s, exit 2. The figures of each
run are nextpnr's routed frequencies in MHz and the project's checks, which
``flow/check_runs.py`` ran on every run (hold, crossings, pad paths):

===== ========== ======== ======== ========== ============ ======== ========
Run   cap_clk[0] bit_clk  core_clk sdram_clk  retimer diff read     read
                                              (bound 1.02) setup    hold
===== ========== ======== ======== ========== ============ ======== ========
A 1   166.94     195.50   97.71    154.89     0.721 ns     1.218 ns 1.049 ns
A 2   168.86     193.35   98.99    158.23     0.840 ns     1.393 ns 1.280 ns
A 3   166.28     190.62   98.37    158.40     0.722 ns     1.241 ns 1.114 ns
A 4   160.00     191.13   99.72    170.42     0.730 ns     1.420 ns 1.052 ns
B 1   166.06     188.11   98.49    154.89     0.747 ns     1.257 ns 1.049 ns
B 2   166.83     195.27   96.87    165.78     0.900 ns     1.384 ns 1.104 ns
B 3   168.89     194.02   100.95   158.45     0.748 ns     1.384 ns 1.049 ns
B 4   166.94     190.26   100.53   158.45     0.777 ns     1.384 ns 1.049 ns
===== ========== ======== ======== ========== ============ ======== ========

Hold slack was 0.359 ns in every run, every crossing was within its bound
and every pad path within its budget. The shell was identical in both
images, ``model.capture`` passed 23 of 23 checks, ``model.selfcal`` 64 of 64
input cases, and the trim map passed (1,181 starts hold without a table as
it allows, no table from a misretimed or trailing-edge round, fewest codes
of a sweep round 6 against SWEEP_CODES 5). Image A seed 4 missed cap_clk[0]:
nextpnr reported 160.00 MHz as a failure at 160 MHz and wrote no bitstream,
so the run failed. Its critical path ran from padding[99] at (114,73) to the
multiplexer in front of word at (114,17), 4.50 ns of route and two LUTs
(6.25 ns). In the other runs the worst cap_clk[0] paths were that one and
the hop of group_phase from the left band to its copy beside the receiver
(5.59 ns of route, no logic). 5bb4820 renames word to padding_word, so that
the floorplan keeps the register and its multiplexer beside the padding
chain and the long route runs from a register to the sample pair registers.

Designated and release run of e55eb66
-------------------------------------

5bb4820 renamed word to padding_word; its synthesis named the first-level
LUTs of the multiplexer after the measurement state, which the floorplan
puts in the top band, so its designated run was stopped before placement.
e55eb66 forms that level in the kept nets padding_low and padding_high. Its
designated run met every clock (cap_clk[0] 161.58, bit_clk 164.31, core_clk
101.17 MHz), hold (0.359 ns) and every crossing (retimer differential 0.712
ns, word routes 0.640 to 1.399 ns, toggle routes 0.687 to 0.922 ns), with
TRIM_C 25, TRIM_D 2 and a residual of -9.1 ps. Its worst cap_clk[0] path
was now the hop of group_phase[1] from (20,56) to its copy beside the
receiver at (112,15), 5.79 ns of route, and its worst bit_clk path ran
through the eye offset carry chain of the training logic.

``make full FLOW_JOBS=8`` in a clean clone of those locks (5ea6bd6, never
on main), build/ empty, exited 2 after 60 min 10 s:

===== ========== ======== ======== ========== ============ ======== ========
Run   cap_clk[0] bit_clk  core_clk sdram_clk  retimer diff read     read
                                              (bound 1.02) setup    hold
===== ========== ======== ======== ========== ============ ======== ========
A 1   162.50     166.25   105.23   162.87     0.721 ns     1.405 ns 0.849 ns
A 2   161.68     169.69   104.35   162.87     0.702 ns     1.235 ns 0.915 ns
A 3   162.50     163.19   105.65   164.53     1.032 ns     1.183 ns 1.104 ns
A 4   166.28     162.47   100.53   165.98     0.894 ns     1.183 ns 0.977 ns
B 1   165.43     166.56   105.65   165.98     0.748 ns     1.173 ns 0.915 ns
B 2   165.43     162.73   104.11   162.34     0.748 ns     1.239 ns 0.915 ns
B 3   162.50     167.62   104.79   162.87     0.863 ns     1.326 ns 0.915 ns
B 4   165.43     170.82   104.26   165.07     0.748 ns     1.199 ns 0.915 ns
===== ========== ======== ======== ========== ============ ======== ========

Every run met every clock and hold (0.359 ns), but image A seed 3 exceeded
the retimer bound by 12 ps (1.032 ns; the pairs' sites are locked, their
routes are not), and the trim map failed three starts of 1.7 ns pulses in
image A seed 4 at nextpnr's minimum figures (trim indices 0, 157 and 158,
inside the range of reference code 8, held without a table after 400
rounds), the failure of release 1.3's known issue. The shell identity, the
pad checks, ``model.capture`` (23 of 23) and ``model.selfcal`` (64 of 64)
passed. The release run of a8ebcd3 has one miss (160.00 MHz) where this
one has two, and its RTL has the longer sign-off simulations, so 5bb4820,
e55eb66 and their locks were reverted on main (a87dcd5), and the release
is that of a8ebcd3 (RTL 26cb4dd).

Timing lock of the shell's routes (reverted)
--------------------------------------------

The shell's placement is locked, its routes were not: the miss of image A
seed 4 lay on a route between two locked cells, and the retimer miss of
e55eb66 on one-tile hops between locked cells. 5da6aa3 made the designated
run also lock, among the nets whose driver and users are all shell cells,
every net with a cell in the capture or retimer area and every other net
routed longer than 1 ns, so that the locked runs would repeat the
designated run's delays on them. The RTL stayed that of 26cb4dd.

``make locks`` in a worktree of 5da6aa3 (30 min 21 s, with the synthesis of
the release run of a8ebcd3, whose inputs had not changed) gave the same
placement, figures and trim as the designated run of 26cb4dd (cap_clk[0]
167.11, bit_clk 194.40, core_clk 102.28 MHz, hold 0.359 ns, retimer
differential 0.823 ns, TRIM_C 25, TRIM_D 1, +17.6 ps), and a routing lock
of 11,292 nets (13.4 MB) in 1c3d966. Its worst cap_clk[0] path was the hop
of group_phase[1] from (21,57) to (103,14), 5.589 ns of route; the route
from padding[99] into the padding multiplexer took 3.604 ns there.

Three release runs were started, each with ``make full FLOW_JOBS=8`` in a
clean clone with build/ empty, and each was stopped:

* 1c3d966: the pre-route script of every run built the set of cell names
  again for each of the 11,292 nets and had not ended after 22 minutes.
  624482e reads the names once per lock.
* 624482e (the same locks): the image B runs of seeds 2 to 4 ended at
  167.11 MHz on cap_clk[0]. The four image A runs and image B seed 1 made
  no progress in router1 for 22 to 30 minutes (image A seed 1 had taken
  1,259 s for one step of 1,000 arcs, with 81,277 arcs left).
* 8356212: the lock leaves out the 810 nets with a wire in a tile of the
  core area (10,482 nets), because a core cell's input pin is reached only
  from a few wires of its own tile. Image B seeds 2 to 4 ended, kept every
  locked route (``check_locked_routes``, by hand) and met cap_clk[0] at
  164.47, 167.11 and 164.47 MHz, bit_clk at 194.40, 194.17 and 194.40 MHz
  and core_clk at 101.10, 99.70 and 99.14 MHz. Image B seed 1 again made no
  progress in router1, for over 5 minutes at 50,090 arcs left. The router1
  source rips up a conflicting net without regard to the strength of its
  binding.
* e6dda81: locked runs route with router2, which takes locked wires as
  unavailable. All four image B runs and image A seed 1 stopped at once
  with ``Failed to route arc 28.0 of net 'shell.trig_rb_addr[2]', from
  X61/Y15/Q7_SLICE to X15/Y42/B5_SLICE``. That net crosses the core area and
  was not locked. In the designated run it entered logical input B of the
  LUT through the permutation pip ``0_0_D5->0_0_B5_SLICE``, and physical
  input B5 was held by a locked net that entered logical input C through a
  permutation in turn. Router1 used permutation pips on 5,511 of the 10,482
  locked nets; router2 did not take the pip that the arc needed. A lock that
  leaves out every net with a permutation pip, or every net into a LUT with
  an input that is not locked, keeps 5,125 nets and not padding[99].

The timing lock was taken out in 38c0a90: the flow, the locks and the
router are those of e6f5af1 again. The check that every locked run keeps
the routes of its lock (``check_locked_routes`` in ``flow/check_runs.py``)
and the faster lookup of locked nets stay. The timing lock is at 5da6aa3
to e6dda81 (``make locks`` and ``make full`` there); none of it is used by
the build or CI now.

Release run of 38c0a90
----------------------

``make full FLOW_JOBS=8`` in a clean clone of 38c0a90 (RTL 26cb4dd, locks
of the designated run of 26cb4dd, the flow of e6f5af1 with the check of the
locked routes), build/ empty, on an otherwise idle machine: 50 min 38 s,
exit 2. Every figure of the table of the release run of a8ebcd3 came out the
same, run for run: cap_clk[0] 166.94, 168.86, 166.28, 160.00, 166.06,
166.83, 168.89 and 166.94 MHz (A 1 to B 4), bit_clk 188.11 to 195.50 MHz,
core_clk 96.87 to 100.95 MHz, retimer differential 0.721 to 0.900 ns, and
image A seed 1 again took 365,976 router steps. Image A seed 4 again reached
160.00 MHz on cap_clk[0] and wrote no bitstream; ``flow/check_runs.py``
reported that alone (``FAIL build/flow/runs/A_4: no bitstream``). Every
locked run kept the routes of its lock, and the pad checks, the bad I/O
cases, ``model.capture``, ``model.selfcal`` and the trim map passed.
``placement_1_4_a.png`` and ``placement_1_4_b.png`` are the placements of
seed 1 of this run.
