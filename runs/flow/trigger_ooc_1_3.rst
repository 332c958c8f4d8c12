Trigger unit out of context, release 1.3
========================================

The histogram hit rule of release 1.3 adds logic to both converters and to
the round stage of ets_trigger, whose capture clock cap_clk[0] met its
160 MHz in the release 1.2 images by 2.8 %. The unit was therefore placed and
routed alone before and after the change, aiming at a third above its clock
(213 MHz). Each run is

::

   flow/ooc_unit.sh OUT ets_trigger "cap_clk[0]=160 ... cap_clk[7]=160 core_clk=80" \
     rtl/pkg/ets_pkg.sv rtl/cdc/*.sv rtl/shell/tdc.sv rtl/shell/trigger.sv

followed by nextpnr-ecp5 on the same netlist with ``--seed 2``, ``3`` and
``4`` (otherwise the options of the script). The figures are the routed ones.
The engine was timed in the same way on ref_clk (25 MHz) from
rtl/cdc/ets_sync.sv and rtl/shell/cal_engine.sv.

The first RTL of the rule (14b9de7) routed cap_clk[0] at 206.5 to 214.5 MHz.
None of its critical paths ran through the new logic. They were the polarity
setting, routed across the die from the register port into the bubble
smoothing of a converter, and the address decode of the settings strobes. A
trial with only those two paths changed routed at 206.4 and 204.3 MHz (default
seed and seed 2), limited by the decoder's previous-period flag, compared from
the encoded edge position, and by the counter enable of a histogram, which
the spoil update shared.

Commit 0f70811 copies the polarity into a register beside each converter,
takes the previous-period flag from rise[0] (the first marked rise is at
position 0 exactly when rise[0] is set), decodes the settings strobes a cycle
later from the registered address picks of the read path, and takes the
spoil update from the total flag instead of the counter enable. A setting
now takes effect two capture cycles after its access instead of one.

========================= ======== ======== ======== ======== ==========
cap_clk[0], routed MHz    default  seed 2   seed 3   seed 4   worst path
========================= ======== ======== ======== ======== ==========
main 3144d39              229.04   210.44   211.24   216.36   tap hop
first RTL 14b9de7         214.50   206.48   209.03   212.40   polarity
0f70811                   235.52   225.33   228.36   224.06   round mode
========================= ======== ======== ======== ======== ==========

The worst path column names the critical path of the lowest seed: on main the
half-cycle hop of a tap register into ``arrived``, on 14b9de7 the polarity
route, on 0f70811 the synchronized round mode into the histogram increments.
core_clk routes at 164.7 to 179.7 MHz on 0f70811 and 163.9 to 176.2 MHz on
main, against 80 MHz. ets_cal_engine routes ref_clk
at 101.69 MHz on main and 100.91 MHz on 14b9de7 (default seed only), against
25 MHz.

These are single units out of context. The figures of the full images, with
the shell lock of release 1.2 no longer matching the new cells, come from the
release runs and were not made here.
