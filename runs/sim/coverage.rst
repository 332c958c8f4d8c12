Line coverage
=============

``make coverage`` built both testbenches with Verilator line coverage from
commit 021844c and ran all 35 cases of ``tests/cases/``. Every case passed.
Lines of ``rtl/`` covered: 2,702 of 2,908, 92.9% against the 90% target.

=========================== ========
Least covered file          Lines
=========================== ========
rtl/shell/regbus.sv         73.4%
rtl/shell/adc_rx.sv         87.1%
rtl/shell/ring.sv           91.1%
rtl/shell/tdc.sv            91.1%
rtl/shell/usb.sv            91.1%
rtl/shell/trigger.sv        93.7%
=========================== ========

The register bus is the least covered because most error answers (timeout,
read-only writes to shell units, refusal during a replay) are reached only by
the host unit testbench, which is not part of this figure. An earlier run
(commit 9909d96, before the variant B receiver fix, with the B cases stopping
at their first mismatch) gave 92.7%.
