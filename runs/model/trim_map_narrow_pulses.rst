Trim map with pulses below 3 ns
===============================

The specification gives 3 ns as the shortest trigger pulse for the
histograms, and ``make full`` maps 3 and 8 ns pulses. The trim map was run
once more on the eight routed runs of the release 1.2 run of ebaf912 with
pulses of 2.25, 2.5 and 2.75 ns, with the model of c6db433 (unchanged since
ebaf912), k 16 and the seed of ``make full``::

    python3 -m model.trim_map build/flow/runs/{A,B}_{1,2,3,4} --trim constraints/locks/trim.json \
      --widths-ps 2250 2500 2750 --workers 12

Each width has 2,560 starts (160 trim indices, both figures, eight runs).

===== ============== ===== ===============================
Width Within 40 ps   Held  Misretimed round passed
===== ============== ===== ===============================
2.75  2,560          0     0
2.5   2,553          7     0
2.25  2,462          98    0
===== ============== ===== ===============================

No start converged outside the budget. A held start drew 400 rounds with no
retrim, no sweep and no table, from a trim about 2.6 ns off the calibrated
offset (trim indices 6 to 14 and 42 to 49 among the worst listed). Why
these rounds never meet the sweep condition was not traced::

    A   A_1        min     2.25n   42 ( 8,2) held      42 +2569.6    400       0      0      0      0      -  no table on input 0 and 1 after 400 rounds
    starts: 7680, within 40 ps 7575, converged outside 0, held 105
    FAIL 105 starts do not converge within 40 ps

The model exits 1 on these widths, as it must for any held start. Pulses of
2.75 ns and more calibrate from every start in these runs.
