Self-calibration on the release 1.0 routed delays
=================================================

The engine's procedure was run by ``model/selfcal.py`` on the routed capture
delays of the eight locked runs of the release 1.0 ``make full`` (image A and
B, seeds 1 to 4, under /var/cache/monmouth-ets/release_1_0_b/build/flow)
with the designated trim of that release (TRIM_C 27, TRIM_D 0, n = 108)::

    make selfcal BUILD=/var/cache/monmouth-ets/release_1_0_b/build

which runs ``python3 -m model.selfcal`` on runs/A_1 to A_4 and B_1 to B_4
with ``--trim constraints/locks/trim.json``. It exited 1 with 48 of 64 input
cases failed. The shell is locked, so all eight runs carry the same cell
delays and the same reference routes (607 ps at nextpnr's minimum figures and
2,047 ps at its maximum, folded into one period), and the four pairs differ
only in their random draws.

Assumed
-------

- k = 16, rounds alternating between input 0 and input 1, both inputs with
  uncorrelated rising trigger edges, each edge more than two periods from the
  next, at most 400 rounds per case, seed 20261222.
- The in-group clock spread is 20 ps, the capture model's figure, applied
  as +10 ps and -10 ps on alternate instants so that every bin is 20 ps wider
  or narrower, identically in both images.
- Global insertion and PLL alignment are 0 ps, as in the capture model.
- A cell is retimed at the first cap_clk[0] edge of its window (rising for
  cells 0 to 8, falling for 9 to 15) with no setup or clock-to-output margin.
- A case has converged when, after its last retrim, a table has been
  accepted on both inputs. The residual is the reference-chain offset after
  the final trim, as ``flow/group_offset.py`` reports it. DNL is that of the
  code widths at the final trim, INL is taken with the engine's own table of
  that case and with the table of the other image's case.

Results
-------

Worst over the four pairs and both inputs:

====== ====== ======= ========== =========== ========== ======= ========= ========== ======
Image  Figure Start   Final n    Residual    Rounds     DNL     INL own   INL other  Result
====== ====== ======= ========== =========== ========== ======= ========= ========== ======
A, B   min    0       0          +607.0 ps   400 held   +1.605  none      none       fail
A, B   min    108     108        -1,424.2 ps 400 held   +3.718  none      none       fail
A, B   max    0       0          +2,047.0 ps 400 held   +5.289  none      none       fail
A      max    108     108        +15.8 ps    2          +0.092  +0.079    +0.081     pass
B      max    108     108        +15.8 ps    2          +0.092  +0.081    +0.079     pass
====== ====== ======= ========== =========== ========== ======= ========= ========== ======

Only the case that starts at the designated trim with the maximum figures
converges, and there the trim is already right, so the engine loads its
table without a retrim::

    A_1/B_1    A   max      108 108 (27,0)      2     0       0     +15.8  0     15  +0.089   +0.036    -0.067  pass
    A_1/B_1    A   min      108 108 (27,0)    400   400       0   -1424.2  0      -  +3.718        -         -  FAIL no convergence, residual, DNL, INL other

Cause
-----

The 10 % rule on the non-edge codes holds every round whose B group offset
is outside about -425 to +429 ps. Beyond one bin the B cells overtake A
cells, the decoder's bubble smoothing and first-rise priority give non-edge
codes of the wrong width (code 8 is 0.45 bin at +607 ps), and a held round
can neither start a sweep nor advance one. The three failing starting
offsets are 1.6, 3.6 and 5.2 bins from the nearest good trim, so the engine
never computes anything. The same 48 cases fail with no in-group spread
(``--spread-ps 0``).

The engine's rules were not changed here. As a check of the remedy, the same
runs were made with ``--sweep-on-hold``, a rule that is not the engine's:
a round held by the 10 % rule alone, with both halves agreeing, starts a
sweep and advances a running one. All 64 input cases then pass (exit 0):

====== ====== ======= ================= ============= ======= ========= ==========
Image  Figure Start   Final n           Residual      DNL     INL own   INL other
====== ====== ======= ================= ============= ======= ========= ==========
A, B   min    0       144 or 145        -18.0, +21.1  +0.118  -0.092    +0.147
A, B   min    108     144 or 145        -18.0, +21.1  +0.118  +0.079    +0.144
A, B   max    0       108               +15.8 ps      +0.092  -0.084    -0.084
A, B   max    108     108               +15.8 ps      +0.092  +0.106    +0.106
====== ====== ======= ================= ============= ======= ========= ==========

Every case that swept took 19 rounds (16 of them in the sweep) and 17
retrims, and the engine ends at
either of the two trims around the minimum figures' offset, because the
measured delta includes the edge cells' own skew (13 ps measured against
15.8 ps of chain residual at the maximum figures). In one of the four pairs
a false hold at the designated trim started a needless sweep, which returned
to n = 108 after 22 rounds and 16 retrims.

Not checked
-----------

No RTL of the engine was run. The retrim protocol, the stops, the shadow load
and the generations are outside this model, and so are the falling trigger
polarity, setup margins of the retiming flip-flops and any spread other than
the alternating 20 ps pattern.
