CI in a clean checkout
======================

Release 1.1
-----------

``bash .ci/run`` was run in a fresh clone of commit 3758272 (the RTL and
locks of fc69082) under ``env -i`` with only PATH and an empty HOME, on this
15-core machine while line coverage (four jobs) and the netlist smoke run
were going. It exited 0 after 31 min 36 s (wall), 234 min of user time,
against the twenty-minute aim (README known issues).

=================== ==========================================
Stage               Result
=================== ==========================================
lint                both images clean
pytest              404 passed
unit testbenches    cdc, merge, capture, memory, acquire, host, mask,
                    clocking, health and cal passed
top-level cases     82 of 82 pass, and the must-fail case fails as it must
synth               shell netlist identical in both images (25,811 cells),
                    16 sampling phases with the trim at zero
pack                both images packed
planted faults      4 caught (rows 1, 2, 4, 5; row 2 now by the acquire
                    unit testbench), row 3 listed as equivalent
=================== ==========================================

The top-level cases take about 170 min of simulation in all (``make sim``
wall times in ``runs/sim/release_1_1_cases.rst``), and the longest,
``cal_sweep_a``, 9 to 10 minutes alone, so even on an idle machine of this
size the run is not expected far below twenty minutes.

Release 1.0
-----------

``bash .ci/run`` was run in a fresh clone of commit 01c4c41 in /tmp, under
``env -i`` with only PATH, CI=true and an empty HOME, on this 15-core machine
while the eight nextpnr runs of the release run were going. It exited 0
after 13 min 29 s (wall).

=================== ==========================================
Stage               Result
=================== ==========================================
lint                both images clean
pytest              181 passed
unit testbenches    cdc, merge, capture, memory, acquire, host, mask and
                    clocking passed
top-level cases     44 of 44 pass
synth               shell netlist identical in both images (16,629 cells),
                    16 sampling phases with the trim at zero
pack                both images packed
planted faults      4 passed, 0 failed (row 3 listed as equivalent)
=================== ==========================================

The previous clean-checkout run, of commit fad9412 with 35 cases and 158
pytest tests, took 12 min 6 s.

An earlier clean-checkout run (commit f893d3c) stopped in synthesis, because
a localparam added to ets_shell for the testbench's nominal phase was taken
by the netlist check for a shell parameter. The switch moved into the trim
package (5d412c8 onwards), and the run above is the next one.
