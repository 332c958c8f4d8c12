Seed check of power_up_in_window_a
==================================

``retime/power_up_in_window_a`` runs one seed at k 8 in the top-level
testbench. The engine model was run from the same start over 200 seeds per
row, with the case's own figures: group b at 2,611.6 ps (trim index 0 of the
case), the routed cell delays of run A_1 (``routed_cells_A_1.txt``), 3 ns
pulses, ideal capture instants and no in-group spread, as in the testbench.
"even" draws the pulse phases as the case does (a random start plus the van
der Corput sequence), "random" draws them uniformly and independently, as
the trim map does. Commit c1cc3f4, on this machine with three workers::

    python3 -m model.selfcal --case tests/cases/retime/power_up_in_window_a.case

======= ==== ===== ============== ================= ====================================
Phases  k    Seeds Within 40 ps   Rounds            Final trim
======= ==== ===== ============== ================= ====================================
even    8    200   200            45 to 47          n 93 (-5.6 ps) 187, n 94 (+33.4 ps) 13
even    16   200   200            45                n 93 (-5.6 ps)
random  16   200   200            45                n 93 (-5.6 ps) in 40 of 40 looked at
random  8    200   0              400, all held     n 0, no table
======= ==== ===== ============== ================= ====================================

The check took 28.9 s. The final trims come from ``model.selfcal.simulate``
called directly with the same figures and seeds (40 seeds for random phases
at k 16), and the last row from ``model.selfcal.seed_check(run, 8, 200, 3000,
"random")``. The last row is not part of the check.

The sweep at this start does not rest on noise. With the PLL A hit rule of
release 1.2 the expected code widths at 2,611.6 ps leave code 15 empty
(4 abs(D) = 2.13 N), so the first round of every seed opens the sweep at
both k. With every decoded hit counted, as release 1.1 counted them, no edge
code is empty and 4 abs(D) is 0.944 N, so a sweep would open only when a
round's noise lifts it past N. That is the case the plan had in mind, and
it no longer applies to the release 1.2 rule. What k 8 still costs is the
end point: 13 of 200 seeds settle one index late at +33.4 ps, 6.6 ps inside
the budget, where k 16 settles every seed at -5.6 ps.

With random phases a round at k 8 never passes the 10 % rule (a code of
N/16 = 16 counts must land within 1.6 counts), so no table is loaded. The
testbench case passes at k 8 only because its phases are evenly spread.

The check fails when the start needs noise to open the sweep, or when any
seed of the three checked rows ends outside 40 ps or without a table. It
runs in ``tests/test_selfcal.py`` under ``make pytest``. With cells 6 and 7
of both inputs a period late (``tests/cases/cal/seed_check``) it failed on
all three rows, every seed held for 400 rounds.
