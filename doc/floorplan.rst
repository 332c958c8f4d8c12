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

Device regions
--------------

Coordinates are tile columns x (0 to 126) and rows y (0 to 95) of the
LFE5U-85F. Block RAM rows lie at y = 22, 46, 70 and 82 (52 each) and
multiplier rows at y = 10, 34 and 58.

============ ====================== ==================================================
Area         Tiles (x0, y0, x1, y1) Content
============ ====================== ==================================================
Core         26, 16, 112, 93        every core cell, block RAM rows 46, 70 and 82 and
                                    part of row 22 (about 150 RAMs), multiplier rows
                                    34 and 58
Shell        the frame around it    trigger converters beside bank 7, ADC receiver
                                    beside banks 2 and 3, host units below banks 0
                                    and 1
============ ====================== ==================================================

Every core cell is constrained to the core rectangle by a region in the
pre-place script. The shell is not given a region, because a region built
from single bels (``addBelToRegion``) made the static placer of nextpnr 0.11
stall in strict legalisation, and the frame is not a rectangle.
``flow/check_runs.py`` fails when a shell cell of the designated placement
lies inside the core rectangle.

The accumulator of channel c is meant to take the columns from
26 + 87 c / C to 25 + 87 (c + 1) / C of block RAM rows 46, 70 and 82 (C = 4 in
A and 2 in B). These spans are not applied yet, because no region per
channel has been tried with the static placer.

PLL sites
---------

========= ================== ===============================================
PLL       Bel                Reference
========= ================== ===============================================
A         X1/Y4/EHXPLL_UL    ref_clk on the dedicated input of the UL PLL
B         X2/Y94/EHXPLL_LL   ref_90 from PLL D
C         X125/Y4/EHXPLL_UR  ref_clk over the fabric
D         X124/Y94/EHXPLL_LR cap_clk[0] from PLL A
========= ================== ===============================================

The sites are set as BEL attributes in the pre-pack script, because nextpnr
places PLLs while packing. Without them nextpnr put PLL A in the lower left
corner.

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
the CLKI pin of PLL B and is routed over the fabric under the routing lock
unless ets_clocking buffers it as well.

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
toggle less the earliest word, plus hold, must each stay below 1.56 ns. The
toggle paths have no bound of their own, because their arrival is measured.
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

* the trigger input nets to the capture cells,
* the capture clock nets from their PLL outputs, through the global buffer,
  to the shell cells they clock,
* the reference and feedback nets of PLL D and PLL B (cap_clk[0] to PLL D,
  ref_90 to PLL B).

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
flip-flop pairs with the shared constant LUT. Feed cells and paired LUTs are
kept out of the core region in the designated run, because they must sit with
their shell cluster.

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
placement, before routing               any locked cell has left its bel
locked nets                             a locked net is missing from the design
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
shell placement, image A             no shell cell inside the core rectangle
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
