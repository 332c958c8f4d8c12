Self-calibration on the release 1.1 runs
========================================

``make full`` ran ``python3 -m model.selfcal`` on the eight locked runs of
the release attempt (clean clone of commit fc69082, see
``runs/flow/release_1_1.rst``), with the designated trim from
``constraints/locks/trim.json`` (TRIM_C 19, TRIM_D 3, n 91). The engine's
procedure of ``model/calibration.py`` ran on simulated uncorrelated triggers
with the capture timing of ``model/capture.py`` at nextpnr's minimum and at
its maximum delay figures, each from trim 0 and from the designated trim, for
both inputs of both images and every pair of runs (64 cases). Assumed: k 16,
an in-group clock spread of 20 ps, global insertion difference 0 ps, PLL
alignment 0 ps. It printed ``0 of 64 input cases failed``.

Worst over the four pairs of runs, both images and both inputs (16 cases a
row). DNL is before the engine's table, INL with the engine's own table and
with the other image's engine table, all in bins.

======= ====== ============== ========== ====== ======= ====== ======= =========
Figures Start  Final n (C, D) Residual   Rounds Retrims DNL    INL own INL other
======= ====== ============== ========== ====== ======= ====== ======= =========
min     0      130 (30, 2)    -19.9 ps   42     16      0.123  0.128   0.128
min     91     131 (29, 3)    +19.2 ps   42     16      0.100  0.098   0.098
max     0      91 (19, 3)     +5.7 ps    43-45  17      0.066  0.093   0.093
max     91     91 (19, 3)     +5.7 ps    2      0       0.066  0.089   0.089
======= ====== ============== ========== ====== ======= ====== ======= =========

Every start far from its figure's zero opened the power-up sweep (one sweep,
15 steps and the move to the best n) and ended with a formula retrim or a
table. At the minimum figures the designated trim is 1,440 ps from the
routed zero, and the engine found n 131, so a board at that corner is
usable without a host. All eight runs carry the same capture delays because
the shell is locked, so the four pairs differ only in their random draws.

The capture group crossings of these runs exceed their rule C bound (README
known issues); the model takes the routed delays as they are and does not
check those setup margins.
