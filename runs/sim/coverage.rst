Line coverage
=============

Release 1.1
-----------

``make coverage TB_JOBS=6`` on the release RTL (commit 6ed15e0, whose RTL is
that of 0d498b5) ran all 82 cases with Verilator line coverage in 20 min
25 s, with another testbench run sharing the machine. Every case passed.
Lines of ``rtl/`` covered: 3,610 of 3,824, 94.4% against the 90% target.
The nine new lines are the look-ahead round compares of ``trigger.sv``
(220 of 232 lines, 94.8%). The other files are as in the run below.

``make coverage TB_JOBS=4`` on the RTL of commit fc69082 ran all 82 cases
of ``tests/cases/`` with Verilator line coverage, with the CI run and the
netlist smoke run going beside it. Every case passed. Lines of ``rtl/``
covered: 3,601 of 3,815, 94.4% against the 90% target.

=========================== ========
Least covered file          Lines
=========================== ========
rtl/shell/regbus.sv         74.0%
rtl/shell/cal_engine.sv     91.2%
rtl/shell/spi.sv            92.6%
rtl/shell/adc_rx.sv         92.7%
rtl/shell/tdc.sv            93.2%
=========================== ========

Of the engine's 32 lines not reached, 13 are the cases of its half-bound
table, which Verilator counts as not reached although every round reads it.
The others are the delta saturation, a round spoilt while it is read, a
sweep ended by clearing auto-retrim, the sweep's final retrim when its best
n differs from the current one, a hold lost while the engine waits, a
request dropped after a trim change, and a shadow hand-off withdrawn before
its request. The unit testbench in ``tests/unit/cal`` drives the dropped
request and the sweep's final retrim; it is not part of this figure.

Release 1.0
-----------

``make coverage`` built both testbenches with Verilator line coverage from
commit ef753dd (the RTL of commit 75b7a8f) and ran all 44 cases of
``tests/cases/``, 9 min 3 s on four jobs. Every case passed. Lines of
``rtl/`` covered: 2,881 of 3,092, 93.2% against the 90% target.

=========================== ========
Least covered file          Lines
=========================== ========
rtl/shell/regbus.sv         73.4%
rtl/shell/adc_rx.sv         87.2%
rtl/shell/tdc.sv            91.1%
rtl/shell/ring.sv           91.2%
rtl/core/frame_builder.sv   92.6%
rtl/shell/usb.sv            93.0%
=========================== ========

The first run, from commit 021844c with 35 cases, gave 2,702 of 2,908 lines,
92.9%.

The register bus is the least covered because most error answers (timeout,
read-only writes to shell units, refusal during a replay) are reached only by
the host unit testbench, which is not part of this figure. An earlier run
(commit 9909d96, before the variant B receiver fix, with the B cases stopping
at their first mismatch) gave 92.7%.
