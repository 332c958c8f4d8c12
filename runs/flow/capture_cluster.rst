Capture cluster
===============

The placement and routing of the 32 trigger capture cells were worked out on
a stand-in of the trigger path: both trigger pads on the committed pins (A2
and C1, LVDS), ``ets_clocking`` unchanged with its four PLLs and eight DCCA
buffers, 16 capture flip-flops per input written as in ``ets_tdc``, and a
parity register per input as load. The stand-in lived in the scratch area and
is not part of the project. Every run used nextpnr-ecp5 0.11 with
``--placer static`` on the 85k, CABGA381, speed 8. The delays below are
nextpnr's own: ``getNetinfoRouteDelay`` for each capture cell after routing,
and ``getPipDelay`` summed along the route for the clock.

Causes of the old spread
------------------------

The cluster of the first trials put four capture cells with two clock nets
and both clock edges into each logic tile. The tile check of nextpnr's ECP5
placer (``slices_compatible``) compares the clock net, the clock polarity and
the LSR net of every flip-flop in a logic tile, not per slice pair, so those
tiles fail it. A stand-in run with two clock nets per tile logged the same
error as the trials, and no run with one capture cell per tile did::

    ERROR: post-placement validity check failed for Bel 'X9/Y29/SLICEA.K0' (no cell)

The cells are therefore bound one per tile. Any other flip-flop that the
placer adds to a capture tile must share its clock, edge and reset.

The spread itself comes from the route tree, not the distance to the pad.
Shortest-path delays from the pad output (``JPADDIA_PIO``) to the M input of
every flip-flop near bank 7 fall into groups within a few picoseconds, but the
router builds its own tree. In addition, nextpnr charges each pip more when
other pips of the same net leave its source wire. A first tree chosen on
unbound pip delays was predicted at 10 ps and routed at 48 ps. Binding the
tree of trig_in[1] changed these pips, for example::

    X2/Y33/0_0_H02E0101->0_0_H00L0100   241 ps unbound, 273 ps bound
    X2/Y33/0_0_H00L0100->0_0_M1           0 ps unbound,   7 ps bound

Search
------

``flow/hooks/capture_route.py`` runs as a pre-place script and searches as
follows. A shortest-path tree over nextpnr's pip delays is grown from the
first input's pad, and the 16 tiles nearest the pad whose best arrival lies
within a window are taken. The tree to those 16 M inputs is bound to the
net, timed again with the fanout charge, and then released. The second input
is searched in the same way with the wires of the first tree blocked. Both
input orders and windows of 4, 6, 10 and 14 ps were tried, and the candidate
with the smallest larger spread was kept. Sinks were limited to x 2 to 12 and
y 16 to 46, the left branch of clock tap C13 in the upper left quadrant.

=================================== =================== =================== ======================
Candidate                           Spread trig_in[0]   Spread trig_in[1]   Tiles
=================================== =================== =================== ======================
placer and router, no binding       807 ps              629 ps              x 39 to 47
four tiles beside the pad (trials)  191 ps              204 ps              4 per input
trig_in[0] first, window 6 ps       5.0 ps              34.0 ps             one cell per tile
trig_in[0] first, window 10 ps      9.0 ps              48.0 ps             one cell per tile
trig_in[0] first, window 14 ps      8.0 ps              43.0 ps             one cell per tile
trig_in[1] first, window 6 ps       10.0 ps             5.0 ps              one cell per tile
trig_in[1] first, window 10 ps      43.0 ps             11.0 ps             one cell per tile
trig_in[1] first, window 14 ps      43.0 ps             8.0 ps              one cell per tile
=================================== =================== =================== ======================

A window of 4 ps found fewer than 16 tiles for either order.

Chosen cluster
--------------

The cluster with trig_in[1] first and a 6 ps window was committed as
``CAPTURE_CLUSTERS`` in ``constraints/floorplan.py``, with its two routes in
``constraints/capture_routes.json``. The stand-in was then placed and routed
with the committed table, the bels bound in the pre-place script and the
routes bound pip by pip with STRENGTH_LOCKED in the pre-route script.

========== ================ ================= ============ ============ ===============
Input      Tiles            Data arrival      Data spread  Route pips   Clock, in tile
========== ================ ================= ============ ============ ===============
trig_in[0] x 2-11, y 21-44  926 to 936 ps     10.0 ps      82           134 ps, all 16
trig_in[1] x 2-9, y 30-44   669 to 674 ps     5.0 ps       68           134 ps, all 16
========== ================ ================= ============ ============ ===============

Seeds 1 and 2 gave the same delays, because every capture bel and pip is
locked. The search log of the committed run::

    capture search: order (1, 0) window 6 ps, spreads 5.0, 10.0 ps

A copy of the route file with one pip removed and a copy with two bels
exchanged each stopped the pre-route script::

    RuntimeError: capture route of trig_in[0] is broken at X1/Y41/0_-3_V06S0303->0_3_V06S0003
    RuntimeError: capture route of trig_in[1] was made for X6/Y32/SLICEA.FF0 as cell 1.3, the floorplan has X2/Y42/SLICEA.FF0

The search was run again on the joined netlist of image A
(``build/flow/A/ets_top.json``) and wrote a file identical to the committed
one. On the same netlist the 32 bels and both routes were bound in a
pre-place script, and the pips summed along the bound routes gave 926 to
936 ps for trig_in[0] and 669 to 674 ps for trig_in[1], as on the stand-in.

Not checked
-----------

The clock spread could not be measured. nextpnr 0.11 records the global
route of a DCCA output as bare wires between the buffer and the branch wire
(``G_HPBX``), without pips, so ``getNetinfoRouteDelay`` returns 0 ps for every
capture clock and the only timed part is the three pips inside the tile
(``G_HPBX`` to ``CLK0``, ``MUXCLK`` and ``CLK_SLICE``), 134 ps for every cell.
The 20 ps clock limit is met only in this sense. Keeping both clusters on one
spine and one branch is the only measure taken against the real skew.

A place and route run of image A (``flow/pnr.sh``, seed 1, no locks) placed
with the new cluster and logged no validity error, and its pre-route script
bound both capture routes. The router was stopped by the 19 minute time limit
after 69,000 of 170,175 arcs, so no full image has been routed with the
cluster and no capture delays of a full image exist. Hold and the cross-image match of the capture
paths were not checked. The 30 ps design budget is not checked by
``flow/check_runs.py``, which tests the 97.7 ps limit only.
