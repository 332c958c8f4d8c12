Floorplan and build flow
========================

The shell is synthesized once and placed once. Its netlist, its placement and
the routing of its timing-critical clock and capture nets are identical in
image A and image B, so the factory timing calibration of a board holds for
either image. The core of each variant is placed in a rectangle of its own
beside the shell.

Synthesis
---------

``flow/synth.sh`` runs three stages, each through ``flow/stage.py``, which
repeats a stage only when the SHA-256 of its command and of the content of its
inputs changes.

============ ================================================= ==================================
Stage        Inputs                                            Output
============ ================================================= ==================================
shell        rtl/pkg, rtl/cdc, rtl/shell                       ``build/flow/shell/ets_shell.json``
core A, B    rtl/pkg, one variant file, rtl/cdc, rtl/core      ``build/flow/core_<image>/ets_core.json``
top A, B     shell and core netlists, rtl/top                  ``build/flow/<image>/ets_top.json``
============ ================================================= ==================================

The shell and the core are each mapped by ``synth_ecp5 -nowidelut`` with their
own module as top. The top stage maps ``ets_top`` with both netlists read as
black boxes, then reads the two netlists back and flattens the hierarchy
without any optimization pass. Every shell cell therefore keeps its name with
the prefix ``shell.``. ``flow/check_shell_netlist.py`` compares the shell
cells of both joined netlists with the shell netlist (name, type and
parameters) and fails on any difference.

The ECP5 library cells are read as empty black boxes by ``read_slang``
(``--empty-blackboxes`` with the installed ``cells_bb.v``), so the RTL can
instantiate EHXPLLL, IDDRX1F, ODDRX1F, DELAYF and DCCA.

Areas
-----

Coordinates are tile columns x (0 to 126) and rows y (0 to 95) of the
LFE5U-85F. Logic tiles span x 2 to 124 and y 2 to 93, less the block RAM rows
(y = 22, 46, 70 and 82, 52 RAMs each) and the multiplier rows (y = 10, 34
and 58). A logic tile holds 8 LUTs and 8 flip-flops.

The core takes one rectangle in the middle of the die. The shell takes a
frame of three bands around it, each beside the pads of the logic placed in
it, so that no shell route to a pad crosses the core and the core never
surrounds a shell cell.

============= ================= ======= ==============================================
Area          Tiles             Logic   Content
              (x0, y0, x1, y1)  tiles
============= ================= ======= ==============================================
core          22, 16, 112, 93   6,552   every core cell, block RAM rows 22, 46, 70 and
                                        82 (156 RAMs), multiplier rows 34 and 58
shell, left   2, 2, 21, 93      1,700   trigger converters (trigger pads on the left
                                        edge), SPI master (pads in the lower left
                                        corner)
shell, top    2, 2, 124, 15     1,599   frame ring, SDRAM controller, USB bridge,
                                        register bus, clock and link health, the ADC
                                        receiver outside its lane clock, and every
                                        other shell cell (SDRAM and USB pads on the
                                        top edge)
shell, right  113, 2, 124, 93   1,020   ADC receiver cells on adc_bit_clk, its bit
                                        clock phase converter and retimer taps (LVDS
                                        lanes on the right edge)
ring memory   78, 22, 84, 22    4 RAMs  the three block RAMs of the frame ring
capture       2, 18, 14, 47     351     first retiming registers and taps of both
                                        trigger converters, group phase toggles,
                                        their samplers and first retiming
                                        registers, around the capture clusters
receiver      64, 2, 124, 15    793     the four slices of the ADC receiver's sample
                                        FIFO, within the top band
retimer       113, 52, 124, 84  360     the bit clock toggle, bit_word, the bit clock
                                        phase converter and the retimer taps up to
                                        the padding chain, within the right band
============= ================= ======= ==============================================

A shell cell takes the band of its name where ``SHELL_NAME_AREAS`` lists
it, else the capture area where ``CAPTURE_NAME`` matches it, else the band
named for its clock (adc_bit_clk), else the band of its unit
(``shell.<unit>.``), else the top band. A LUT takes the clock of the
first flip-flops that it drives within three LUT levels. The ADC receiver's
capture and core clock logic sits in the top band and not beside the lanes,
because it exchanges single-cycle paths at 160 MHz with the trigger
converters on the far side of the die. Its bit clock toggle, bit_word, the bit clock phase converter, the
retimer taps and the registers up to the padding chain are the exception:
they sit in the retimer area, 33 rows of the right band, because the retimer's routed delays must
match the delay of the toggle that the converter measures within 1.02 ns,
and the converter's cells must reach their retiming register within half a
capture period. With them in the top band, the first release attempt missed
both checks (``runs/flow/release_1_0.rst``), and spread over the whole right
band the phase cells went 31 rows from the toggle in the release run of
5586388, where the retimer's differential reached 2.11 ns. In the designated
run of 2bf74a0 with the retimer area the differential was 1.316 ns and
every crossing passed. Retimer areas of rows 24 to 40, 16 to 48, 8 to 56
and 60 to 78 left nextpnr's strict legaliser running for ten or more
minutes without an end, and so did an area of rows 26 to 38 that held only
the toggle and the phase cells. The cause was not found. In every run the
placer put the phase cells of cap_clk[4] to cap_clk[7] at rows 66 to 75.

Within the retimer area the retimer pairs are bound to fixed sites before
placement (``RETIMER_COLUMNS``, ``RETIMER_WORD_ROWS`` and
``RETIMER_TOGGLE_ROWS`` in ``constraints/floorplan.py``, bound by
``flow/pnr_hooks.py`` in the designated run and kept by the lock). The
receiver holds the word in one bit_clk register per tap and the toggle in one
per phase converter cell, and each copy sits in the tile beside its only
load: copy tile at an odd column from 113 to 123, load at the column to its
right, tap t in row 60 + t with eight bits per tile pair, toggle copies with
their inverter LUT in rows 64 to 66. A logic tile takes one clock net and
edge, so a copy and its load need two tiles. Placed freely, the copies stayed
beside the word logic and the taps beside the logic after them, one hop took
up to 2.17 ns, and the differential was 1.767 ns in the designated run of
8da9dc1 and 1.990 and 1.567 ns in unlocked runs of seeds 2 and 3. With the
pairs bound, the designated run of 26cb4dd gave 0.823 ns (word routes 0.640
to 1.510 ns, toggle routes 0.687 to 0.853 ns), and unlocked runs of seeds 2
and 3 of the same netlist 0.902 and 0.738 ns
(``runs/flow/release_1_4.rst``). A reset flip-flop that carries
one of these names stays in the top band, because it drives the whole
capture domain. The four slices of the sample FIFO share one write enable
at 160 MHz and sit in the receiver area, the half of the top band beside the
receiver. Placed anywhere in the top band, one slice went 61 columns from the
others in the designated run of 45376ac, and its write enable took 3.03 ns
of route (cap_clk[0] 155.28 MHz).

The capture area lies within the left band and around both capture
clusters. It holds each trigger converter's registers that take its capture
cells (a_early, a_late on cap_clk[0], b_early, b_late on cap_clk[4]), the B
word, the four taps with their idle clears, the arrived and padding
registers, and the group phase unit's four toggles, 32 samplers and their
first retiming registers. Rule C takes the tap from the phase that the toggle
routes show and judges the B word routes against it, so the spread of the
toggle routes and their difference from the B word routes come straight off
the tap window. In the unlocked run of image A seed 1 of commit 8279688 the
toggle routes spread over 1.5 ns, which left 0.27 ns of setup (clock and
reset plan). A separate group phase area of 28 tiles (12, 23, 15, 29) and
then of 66 tiles (10, 23, 15, 33), meant to shorten that spread, kept the
static placer's strict legalisation from finishing in the unlocked runs of
commits 51e209b (failed after about 6 minutes) and ae99d59 (stopped after 28
minutes), so it was taken out again. Because these cells are placed by the
floorplan and not anywhere in the left band, the designated run of the RTL
puts them next to their capture cells, and the shell lock made from that run
keeps their placement and routes in every locked run. The bit clock phase
converter keeps its place in the right band, beside the bit_clk cells. The top band has no block RAM row, so
the ring's three RAMs take four sites of row 22 below the ring, and these are
cut out of the core area and of every core region.

The frame holds 3,903 logic tiles, 37% of the die, for 29,674 shell cells
(LUTs, flip-flops and distributed RAM write ports), about 48% of its LUT and
flip-flop bels, in the release 1.2 run of ebaf912. The occupation leaves much
of the local routing of the shell tiles free, which the locked image needs,
because its shell routes are found again around a different core. The core
of image A in that run (57,992 cells, 141 block RAMs) takes about 55% of the
bels and 90% of the block RAMs of the core rectangle.

Each area is a region of the pre-place script, built as one rectangle
(``createRectangularRegion``) or, where the ring memory is cut out, as several
rectangles added bel by bel (``addBelToRegion``). Every logic, block RAM and
multiplier cell is constrained to one region. A cluster of the packer (carry
chain, LUT and flip-flop pair, distributed RAM) moves as a whole. A cluster
that contains shell cells takes the band of most of them, and its core cells
(the carry feed cells and paired LUTs of `Cells tied to the shell`_) get no
region, so the cluster is never asked to sit in two areas.

The static placer of nextpnr 0.11 solves for positions without regard to
regions. Only its strict legaliser tests them, searching outwards from the
solved position, and its annealing refinement tests the region of the cell
that it moves but not of the cell that it swaps with (read from its source).
A core region therefore never holds a bel of a shell area, because a core cell
moved there would push the shell cell into the core. Regions with bels added
one by one placed as quickly as rectangles in the full runs. The stall of the
stand-in trials (runs/flow/standin_lock_trials.rst) came with one shell region
shaped as a frame. Its cause was not traced, and the likely one is that most
shell cells are solved far from their nearest legal bel, so every unit here
has a rectangle beside its pads. With the ring memory left inside the
accumulator regions, the ring directory RAM ended at x = 87 in image A and at
x = 89 in image B.

Accumulator block RAMs
~~~~~~~~~~~~~~~~~~~~~~

The 40 block RAM columns of the core rectangle (x = 22 to 111) are shared
equally between the accumulator channels. Channel c of C (C = 4 in image A,
2 in image B) takes columns 40 c / C to 40 (c + 1) / C - 1 in the order of x,
in all four block RAM rows, less the ring memory. Every channel has 32 RAMs in
image A and 64 in image B.

======= ================================ ================================
Channel Image A (x, sites)               Image B (x, sites)
======= ================================ ================================
0       22 to 42, 40                     22 to 64, 80
1       44 to 64, 40                     69 to 111, 76
2       69 to 89, 36
3       91 to 111, 40
======= ================================ ================================

The other core block RAMs (sequencer delay line and mask counters, 13 in A
and 8 in B) may use any block RAM of the core rectangle.

PLL sites
---------

========= ================== ===================================
PLL       Bel                Reference
========= ================== ===================================
A         X1/Y4/EHXPLL_UL    ref_clk on the dedicated input
C         X2/Y94/EHXPLL_LL   CLKOP of PLL A
D         X124/Y94/EHXPLL_LR CLKOS3 of PLL C
B         X125/Y4/EHXPLL_UR  CLKOS of PLL D (ref_90)
========= ================== ===================================

The sites are set as BEL attributes in the pre-pack script, because nextpnr
places PLLs while packing. Without them nextpnr put PLL A in the lower left
corner. Every PLL closes its loop internally, so the fabric carries only the
three reference nets of the chain, and they are routed under the routing
lock.

The eight capture clock buffers are bound in the pre-pack script to DCCs of
the top edge that their PLL output reaches over the dedicated corner route
(``G_JULCPLL0`` and ``G_JURCPLL0`` wires). Binding them before global
promotion keeps these eight DCCs from the buffers that nextpnr inserts for the
other clocks. The script fails when a buffer is driven by another PLL output
than the table names, or when nextpnr's routing graph has no path from that
output to the DCC's CLKI within six pips. TDCC2 and TDCC5 are left free,
because they are the only top DCCs that the usb_clk pin reaches without the
fabric.

================================ ============= =============
Buffer                           PLL output    DCC
================================ ============= =============
capture_buffer[0].group_a        A CLKOP       X67/Y0/TDCC0
capture_buffer[1].group_a        A CLKOS       X67/Y0/TDCC3
capture_buffer[2].group_a        A CLKOS2      X67/Y0/TDCC1
capture_buffer[3].group_a        A CLKOS3      X67/Y0/TDCC4
capture_buffer[0].group_b        B CLKOP       X67/Y0/TDCC9
capture_buffer[1].group_b        B CLKOS       X67/Y0/TDCC11
capture_buffer[2].group_b        B CLKOS2      X67/Y0/TDCC8
capture_buffer[3].group_b        B CLKOS3      X67/Y0/TDCC10
================================ ============= =============

Capture clusters
----------------

Each trigger input has 16 capture cells (``shell.trigger.tdc[n].cell[j]``),
one per logic tile, at the bels of ``CAPTURE_CLUSTERS`` in
``constraints/floorplan.py``. Their placement and routes are described under
`Capture cluster placement`_.

Globals
-------

The design needs 15 of the 16 global clocks: cap_clk[0] to cap_clk[7],
ref_90, bit_clk, core_clk, sdram_clk, sdram_read_clk, usb_clk and ref_clk.
nextpnr 0.11 promotes a net to a global only when it has at least five clock
pins, so a capture clock with four capture cells stays on fabric routing
unless a DCCA is instantiated on it in ets_clocking. ``flow/check_runs.py``
fails when a capture clock reaches its cells without a DCCA. ref_90 feeds only
the CLKI pin of PLL B and is routed over the fabric under the routing lock.

nextpnr 0.11 lets only globals 0 to 7 drive pins that it does not count as
clock pins, and block RAM clock pins are among those. It hands out globals in
cell order and gives a pure clock net the lowest free number, so pure clock
nets can take all of globals 0 to 7 first. In the first run of image A, the
capture clocks cap_clk[1] to cap_clk[7] and sdram_read_clock took globals 0
to 7, and core_clk, cap_clk[0], sdram_clock and ref_clk were left to the
fabric router. No more than 8 globals may drive such pins, and their order
has to be settled before a full run can close.

Timing between clocks
---------------------

nextpnr 0.11 times only paths that are launched and captured by the same
clock net. A path between two clock nets is listed as a "Max delay" line and
in ``critical_paths`` of the report, with no requirement, whether the two
clocks come from one PLL (cap_clk[1] into cap_clk[0]) or are unrelated
(cap_clk[0] into core_clk). ``set_false_path`` has no effect. The retiming of
capture cells into cap_clk[0] is therefore checked by ``flow/check_runs.py``:
every capture-to-capture path must be shorter than half a capture period
(3.125 ns). Every crossing net between other domains is listed with its
routed delay in ``capture_delays.json``.

Hold and the paths between two clock nets are checked after routing by
``flow/check_hold.py``. It reads the SDF that nextpnr writes with ``--sdf``
(``ets.sdf``) and the ``critical_paths`` and ``detailed_net_timings``
sections of ``report.json``. The SDF holds the routed delay of every
connection and, from the speed 8 database, the minimum and maximum delay,
setup and hold of every cell. The report names the clock of every launching
and capturing pin.

Every clock pin is traced back through its global buffer to the PLL output or
pad that drives it, and the routed delay of that trace is its clock arrival.
Every clock-to-output arc starts a path. Arrivals are propagated through
routing and logic in topological order, and each pin keeps the minimum
arrival and the maximum data delay for every launching clock and edge. The
longest path found in each clock must equal the critical path that nextpnr
reports for it within 2 ps, which shows that no arc of the SDF was lost.

For a path launched and captured by the same clock, the hold slack is the
minimum arrival (clock arrival, clock to output, routing and logic) less the
maximum clock arrival at the capture cell and its maximum hold time. The
clock route that all sinks of a clock share is counted once, at one delay. A
path from one edge to the other gains half a period. Every clock must have a
slack of zero or more.

A path between two clock nets is given a rule of the crossing tables in
``doc/clock_reset_plan.rst`` from its structure, and its pair of clocks must
be listed under that rule. A first synchronizer stage is a flip-flop whose
output feeds only flip-flops of its own clock, directly. A row whose
primitive is ets_reset_sync covers asynchronous reset pins, and every other
row covers data pins. A row whose first cell names a register (bit_word,
toggle) covers only paths from that register. The delay compared with the
bound is the maximum of clock to output, routing, logic and setup.

=============================================== ==== ========================================
Path                                            Rule Bound
=============================================== ==== ========================================
into a first synchronizer stage                 S    destination period
into a first stage, Gray pointer at either end  F    shorter of source and destination period,
                                                     listed in either direction
write clock of a distributed RAM to its output  F    two destination periods
into an asynchronous reset pin                  S    destination period
between clocks listed under rule C              C    bound of the row, less the clock
                                                     arrival difference
any other path                                  H    two destination periods
=============================================== ==== ========================================

For rule C the clock arrival of a PLL fed by another PLL includes its
reference route less its feedback route, below the last PLL that both clocks
share. For two clocks of one frequency the arrival difference is taken within
half a period either way, because their edges repeat every period. The
retimer paths from bit_word are compared with the toggle paths into the phase
cells. The latest word less the earliest toggle, plus setup, and the latest
toggle less the earliest word, plus hold, must each stay below the bound of
the retimer row of the clock and reset plan (1.02 ns). The toggle paths have
no bound of their own, because their arrival is measured.
A block RAM with its ports on two clocks is listed as a crossing inside the
RAM, which has no routed delay, and its pair must be listed under rule F.

The check fails on a missing file or report section, an SDF line that is not
parsed, a cell type without a rule, a report that names a cell missing from
the SDF, a combinational loop, a clock reached through logic, a clock
without a frequency and a crossing that is not listed.

============================================== ================= ===========================
Assumed figure                                 Value             Source
============================================== ================= ===========================
slice flip-flop hold, M and DI                 0.231, 0.232 ns   Trellis speed 8, SLOGICB
slice flip-flop setup, M and DI                0                 Trellis speed 8, SLOGICB
slice clock to output                          0.329 to 0.395 ns Trellis speed 8, SLOGICB
distributed RAM write clock to read output     0.706 to 0.717 ns Trellis speed 8, SDPRAME
delay on the global clock network              0                 nextpnr 0.11 routing model
PLL feedback pin against reference pin         aligned exactly   assumed
============================================== ================= ===========================

The write-clock-to-output arc of the distributed RAM is read from the Trellis
database, because nextpnr leaves it out of the SDF. nextpnr gives the global
clock network no delay, so skew between the sinks of one global is zero in
these figures and is not checked. Hold between two capture group clocks is
not checked. Paths from pads and from PLL lock outputs into synchronizers
start at no clock and are not listed.

Locks
-----

A designated run (image A, committed seed 1, no locks) is started by
``make locks``. Its post-route script writes the placement of every cell and
the routed wires and pips of these nets:

* the data and clock nets of the capture cells (the trigger inputs and the
  capture clocks, through the global buffer, to the shell cells they clock),
* the PLL output ahead of each capture clock buffer,
* every net from a PLL output to the CLKI or CLKFB pin of a PLL (the three
  reference nets of the chain, PLL A to C, C to D and D to B).

The nets are found by these pins, never by their names, and the lock records
each net with its driver pin (cell and port). A locked run looks the net up by
that pin, so a net renamed in the RTL keeps its route.

Only the branches from the driver to pins on shell cells are kept, because a
branch to a core cell has no counterpart in the other image. On a global net
the walk back from a pin stops at the first wire that the global router bound
without a pip, so the spine between the global buffer and that wire is not in
the lock. It follows from the global number, which the global router gave out
in the same order in both images (cap_clk[0] on global 13).
``flow/make_locks.py`` keeps the shell cells, their carry feed cells and these
routes and writes ``constraints/locks/shell_placement.json`` and
``constraints/locks/shell_routing.json``, which carry the SHA-256 of the shell
netlist they were made from. Every later run of either image binds the shell
cells with STRENGTH_LOCKED in the pre-place script and the locked wires and
pips in the pre-route script. The code is in ``flow/shell_lock.py``.

Cells tied to the shell
~~~~~~~~~~~~~~~~~~~~~~~

The ECP5 packer of nextpnr 0.11 puts some cells from outside the shell into
clusters with shell cells, and the static placer moves a cluster only as a
whole. Two cases occur in the shell netlist:

* Every carry chain that is entered or left over general routing gets feed
  cells (``$nextpnr_CCU2C_<n>``) at its ends. The packer numbers them over the
  whole design, so the same feed cell has a different name in each image.
  The shell has 165 such links into and out of its chains.
* A flip-flop is paired with the LUT that drives its D input. Every constant
  D input is driven by one shared constant LUT (``$PACKER_GND`` or
  ``$PACKER_VCC``), which is paired with whichever flip-flop the packer
  reaches first. That was ``shell.health.sync_status`` in image A and
  ``shell.ring.out_fifo.wr_reset`` in image B.

A lock that named only ``shell.*`` cells bound the members of a shell carry
chain and left its feed cells free. The static placer takes a cluster as
placed when the first cell of a cluster group is placed, so the feed cells
were never legalised, and the annealing refinement aborted on the first
unplaced cluster root::

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)

Feed cells are therefore recorded under the shell cell that they join and
their distance from it along the chain (``carry_in:1:<shell cell>``), never
under their own name, and bound with the shell. A core LUT paired with a
shell flip-flop would be bound to the LUT bel of the same slice position, and
a shell LUT may not pair with a core carry chain. The pre-pack script gives
each shell flip-flop with a constant D input a LUT of its own
(``<flip-flop>$tie``, 40 in the current shell) on a new net, so that no shell
flip-flop pairs with the shared constant LUT. Feed cells and paired LUTs get
no region in the designated run, because they must sit with their shell
cluster in its band.

A LUT that drives the D inputs of several flip-flops reaches one of them over
the slice-internal DI path and the others over the M input. The packer's pick
depends on the whole design, and in the current netlists 36 shell flip-flops
take DI in one image and M in the other. A flip-flop left on DI by image B but placed
away from its LUT by the lock cannot be routed, because its DI wire is
reached only from the LUT output of its own slice, and that output carries
another net. This stopped every locked image B in the router, at the
flip-flop's D arc::

    Warning: Failed to find a route for arc 3 of net shell.ring.head_start_..._TRELLIS_FF_DI_Q[2].

    sink X62/Y7/DI2_SLICE <- X62/Y7/DI2 <- X62/Y7/F2, held by shell.ring.dir_write_slot_..._D[2]

The placement lock therefore records the D input port of every shell
flip-flop (``data_ports``), and the pre-place script of a locked run moves each
shell flip-flop whose port differs to the locked port before binding.

The strict legaliser of the static placer may rip up a bound cell that is not
in a cluster, so every locked cell is checked again before routing.

======================================= ===================================================
Check                                   A locked run fails when
======================================= ===================================================
shell netlist                           its SHA-256 differs from the one in the locks
shell cells                             a shell cell is added or missing
carry feed cells                        a feed cell key is added or missing
locked bels                             a bel is taken or wanted by two cells, or a bel of
                                        a feed cell or paired LUT is not valid
flip-flop D ports                       the lock has no port for a shell flip-flop, or one
                                        side has no D input
placement, before routing               any locked cell has left its bel
locked nets                             the driver pin of a locked net is missing from the
                                        design
======================================= ===================================================

Checks of the full runs
-----------------------

``make full`` places and routes both images on the committed seed and on
seeds 2, 3 and 4, two runs at a time, and ``flow/check_runs.py`` then reads
every report.

==================================== ==============================================
Check                                Limit
==================================== ==============================================
every clock of every run             achieved Fmax at or above its constraint
hold                                 worst hold slack of every clock at or above zero
                                     (``flow/check_hold.py``)
every crossing                       listed in the clock and reset plan and within the
                                     bound of its rule
seeds                                committed seed and one other seed close
shell placement, A against B         identical bel for every shell cell
carry feed cells, A against B        identical bel for every feed cell
locked nets, A against B             identical wires and pips
locked nets, every run               the wires and pips of the lock, matched by driver
                                     pin (``check_locked_routes``)
shell placement, image A             no shell cell inside the core area
capture path, A against B            data and clock arrival within 20 ps
data arrival spread of one input     at most 97.7 ps over the 16 cells
capture clocks                       driven by a DCCA
every clock constraint               the frequency of ``constraints/clocks.py``
capture retiming                     below 3.125 ns
==================================== ==============================================

The routed delays go to ``build/flow/<image>/capture_delays.json``. The clock
arrival of a cell is the routed delay from its PLL output, through the global
buffer, to the clock pin, plus for PLL B the routed reference delays of
cap_clk[0] to PLL D and ref_90 to PLL B, less the feedback route of each PLL
that closes its loop outside the PLL. The PLL itself is taken to align its
feedback input with its reference input exactly, which is an assumed figure.

Capture cluster placement
-------------------------

Each trigger input drives its 16 capture cells over one fixed route tree,
and every capture cell is the only capture cell in its logic tile. The
placer of nextpnr 0.11 requires one clock net, one clock edge and one LSR net
for all flip-flops of a logic tile, so a tile cannot hold two capture clocks
or both edges of one. The other flip-flops of a capture tile remain free for
cells on the same clock and edge.

The bels are listed per input in ``CAPTURE_CLUSTERS`` of
``constraints/floorplan.py`` (cell j of input n is entry j), and the two
routes are in ``constraints/capture_routes.json``. In the designated run the
pre-place script binds the 32 bels and the pre-route script binds both routes
pip by pip with STRENGTH_LOCKED, through ``flow/hooks/capture_route.py``.
Both are then carried into image B by the placement and routing locks. The
pre-route script fails when a route does not start at the pad, is not a
connected tree, misses a capture cell's M input, was made for other bels or
meets a wire that is already taken.

========== ==== ============================ =================== ===========
Input      Pad  Tiles                        Data arrival        Spread
========== ==== ============================ =================== ===========
trig_in[0] A2   x 2 to 11, y 21 to 44        926 to 936 ps       10 ps
trig_in[1] C1   x 2 to 9, y 30 to 44         669 to 674 ps       5 ps
========== ==== ============================ =================== ===========

The arrivals are nextpnr's routed delays from the pad to the M input, read on
a stand-in with the same pads and clocking. Both clusters lie in the left
branch of clock tap C13 (x 0 to 12) in the upper left quadrant (y 0 to 46),
so every capture clock reaches them over one spine and one branch. nextpnr
gives no delay for the global route before the branch wire, so the clock
arrival it reports differs only in the pips inside the tile, which are the
same for every cell.

The table and the routes are produced together by the search in
``flow/hooks/capture_route.py``, which runs as the pre-place script of a
nextpnr run on any netlist that contains the two trigger pads and writes the
file named by ``ETS_CAPTURE_OUT``::

    ETS_CAPTURE_OUT=constraints/capture_routes.json nextpnr-ecp5 --85k \
        --package CABGA381 --speed 8 --lpf constraints/ets.lpf \
        --json build/flow/A/ets_top.json \
        --pre-place flow/hooks/capture_route.py

The search grows a shortest-path tree over nextpnr's pip delays from each pad
and takes the 16 tiles nearest the pad whose arrivals lie within a narrow
window. The tree is then bound and timed again, because nextpnr adds delay to
a pip for every other pip of the net that leaves the same wire. The second
input is searched around the first input's wires. The bels of the output are
copied into ``CAPTURE_CLUSTERS``.
