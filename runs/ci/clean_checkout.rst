CI in a clean checkout
======================

``bash .ci/run`` was run in a fresh clone of commit fad9412 in /tmp, with an
empty HOME and CI=true, on this 15-core machine while four nextpnr runs of
the full flow were going. It exited 0 after 12 min 6 s (wall).

=================== ==========================================
Stage               Result
=================== ==========================================
lint                both images clean
pytest              158 passed
unit testbenches    cdc, merge, capture, memory, acquire, host and mask passed
top-level cases     35 of 35 pass
synth               shell netlist identical in both images, 16 sampling phases
pack                both images packed
planted faults      4 passed, 0 failed (row 3 listed as equivalent)
=================== ==========================================

An earlier clean-checkout run (commit f893d3c) stopped in synthesis, because
a localparam added to ets_shell for the testbench's nominal phase was taken
by the netlist check for a shell parameter. The switch moved into the trim
package (5d412c8 onwards), and the run above is the next one.
