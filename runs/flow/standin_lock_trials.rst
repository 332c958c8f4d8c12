Stand-in lock trials
====================

The flow was first brought up on a small stand-in of ets_shell, ets_core and
ets_top (about 880 shell cells and 320 core cells) with the real PLL settings,
16 capture cells per trigger input, the IDDRX1F and DELAYF lanes and the
tristate SDRAM and USB buses. The stand-in lived in the scratch area and is
not part of the project. Every run used nextpnr-ecp5 0.11.1 with
``--placer static`` and seed 1 on the committed LPF.

Regions and the static placer
-----------------------------

A core region and a shell region built bel by bel (``addBelToRegion`` on an
empty rectangle) made the static placer stop in strict legalisation, with no
progress for several minutes on 851 cells. A single rectangle per region
works. The core is therefore confined to one rectangle and the shell is left
to the frame around it, which the placer does not enforce: in the designated
stand-in run 786 shell cells were placed inside the core rectangle, and
``flow/check_runs.py`` reports them.

Capture cells in a 4 x 4 tile region gave "Unable to find legal placement
for all cells". An 8 x 8 region placed, with data arrivals spread by 748 ps
and 606 ps. Binding the cells to the four tiles nearest their pad, one cell
per slice and both edges of a capture clock in one slice pair, brought the
spread down to 191 ps and 204 ps. nextpnr still logs a validity error for the
first tile of input 0 ("post-placement validity check failed for Bel
'X2/Y33/SLICEA.K0' (no cell)") and continues.

Locked image B
--------------

With the placement lock of the designated image A run applied to every shell
cell, image B stops in the first iteration of the annealing refinement that
follows the static placer::

    Info:   at iteration #1: temp = 0.000000, timing cost = 322, wirelen = 14711
    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)

The same abort followed with the lock given as BEL attributes instead of
bound bels, without the core region, and with only the trigger cells locked.
Locking only the 32 capture flip-flops, with the routing lock of all 13 locked
nets, ran to the end. Cells that the packer joins into LUT and flip-flop
clusters appear to be the trigger, and this is not yet resolved.

=================================== =============== ================= ============
Run                                 Shell locked    Capture delay A-B Result
=================================== =============== ================= ============
B, every shell cell bound           1012 cells      none              abort
B, every shell cell as BEL attr     1012 cells      none              abort
B, trigger cells only               trigger unit    none              abort
B, capture cells only, routes       32 cells        0 ps data, 0 ps   routed
                                                    clock
=================================== =============== ================= ============

Clocks
------

nextpnr derived every PLL output constraint from the PLL parameters and the
LPF frequency of ref_clk. It promoted only cap_clk[0] of the eight capture
clocks to a global, because a net needs five clock pins for promotion.
cap_clk[1] to cap_clk[7] reached their cells over fabric routing with
arrivals of 1.8 ns to 7.2 ns. Paths between two clock nets were listed only
as "Max delay" lines, and the report had no hold section.

Not done
--------

No locked run of image B with the whole shell locked has completed, the
capture spread of 97.7 ps was not reached, and hold was not checked.
