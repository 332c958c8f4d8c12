SDRAM interface timing budget
=============================

The SDRAM is a 16-bit SDR part on sdram_clk (133.33 MHz, T = 7.5 ns) with CAS
latency 3 and burst length 1. ets_sdram issues one column command per cycle
within an open row, so a long request runs at one word per cycle apart from the
row changes and refresh. Commands, addresses and write data leave from
registers in the I/O cells, and the data output enables from a fabric
register. The clock leaves inverted through an ODDRX1F, so the part samples
each command half a period after it is launched. Read data is captured in
fabric registers on sdram_read_clk and crosses back to sdram_clk through an
asynchronous FIFO. The figures below stop at the I/O cells. The routed paths
to and from the fabric registers, and the margins that the routed image
gives, are in the SDRAM section of ``doc/timing_budgets.rst``.

Part timing
-----------

Every figure of the part is assumed, for a 133 MHz CAS latency 3 speed grade.
The controller rounds each to whole cycles.

====== ========== ========== ============================================
Name   Assumed    Cycles     Used as
====== ========== ========== ============================================
tRCD   20 ns      3          ACTIVE to READ or WRITE
tRP    20 ns      3          PRECHARGE to ACTIVE or REFRESH
tRC    66 ns      9          REFRESH to any command, also tRFC
tRAS   44 ns      6          ACTIVE to PRECHARGE
tWR    15 ns      2 + 1      last write data to PRECHARGE
tMRD   2 cycles   2          mode register to the next command
tREFI  7.8125 us  1,000      8,192 refreshes per 64 ms, issued every 7.5 us
tAC    5.4 ns                clock to read data valid
tOH    2.7 ns                read data hold after the next clock
tIS    1.5 ns                command and data setup at the part
tIH    0.8 ns                command and data hold at the part
====== ========== ========== ============================================

A refresh that falls due stops the running request after its current command,
closes the row and is issued at most 13 cycles later, so the longest gap
between refreshes is 1,013 cycles (7.6 us). The power-up wait is
SDRAM_INIT_CYCLES (26,700 cycles, 200 us), followed by PRECHARGE ALL, eight
REFRESH commands and the mode register (0x030).

I/O cell delays
---------------

The delays are read from the Trellis timing data of speed grade 8
(``cells.json``). The LVCMOS33 pad delays are the slowest of the three figures
given.

========================= ============ =========================================
Path                      Delay        Source
========================= ============ =========================================
OREG clock to output      1.018 ns     IOLOGIC MODE=OREG, CLK to IOLDO
ODDRX1F clock to output   0.743 ns     IOLOGIC MODE=ODDRX1F, CLK to IOLDO
Output buffer             1.819 to 2.193 ns  PIO LVCMOS33, PADDO to PAD
Enable buffer             2.113 to 2.542 ns  PIO LVCMOS33, PADDT to PAD
Input buffer              0.921 to 0.970 ns  PIO LVCMOS33, PAD to PADDI
========================= ============ =========================================

Board and clock figures are assumed: 0.5 ns of trace each way with 0.1 ns of
mismatch between the clock and any signal, and 0.3 ns of skew between the
arrival of sdram_clk at the output cells and of sdram_read_clk at the input
cells.

Output paths
------------

Times are from the sdram_clk edge n at the I/O cells. A command, address or
write data word is at the pad from 2.84 ns to 10.34 ns (the next launch). The forwarded clock rises at the pad between
6.31 ns and 6.69 ns. The board delay is common to both, apart from the
mismatch.

============================== ========= ========= ========
Check at the part              Available Required  Margin
============================== ========= ========= ========
Setup (6.31 - 3.31 - 0.1)      2.90 ns   1.5 ns    1.40 ns
Hold (10.34 - 6.69 - 0.1)      3.55 ns   0.8 ns    2.75 ns
============================== ========= ========= ========

Input path
----------

The part samples a READ launched at edge n on its clock edge
E = n + 7.5/2 + 2.56 to 2.94 + 0.5 ns, that is 6.81 ns to 7.19 ns. The word is
valid at the part from E + 2T + tAC to E + 3T + tOH. With the return trace and
the input buffer it is valid at the input buffer output from 29.16 ns to
33.33 ns, and the route to dq_capture comes on top.
The register is clocked by sdram_read_clk on the edge that follows edge n + 4,
at 4T + phi with phi the lag of sdram_read_clk (READ_CAPTURE_CYCLES = 4).

The read clock edge less 0.3 ns of network skew must come after the latest
arrival at dq_capture plus its setup time, and the earliest end of the word
at dq_capture must come after the edge plus the skew and the hold time. The
route from each pad to dq_capture is known only on the routed image, so the
margins and the read phases that meet both are given there. PLL C steps its
outputs by 156.25 ps (an eighth of its 1.25 ns VCO period), and the default
of SDRAM_READ_PHASE_STEPS is 19 steps (2.969 ns), the middle of the read
phases that met both checks in the designated run of 4179fa0 (2.009 ns to
4.037 ns, ``runs/flow/release_1_4.rst``).

Simulation applies the same delays in the pad branch of ets_sdram (3.7 ns to
the pads, 3.4 ns on the forwarded clock, and 3.3 ns back to dq_capture: 1.5 ns
of trace and input buffer and 1.8 ns of fabric route, the middle of the
routed 1.14 ns to 2.45 ns of that run), so a part model that drives read data from tAC after its edge to tOH after the
next edge is captured correctly.

Read tag
--------

The tag that marks a captured word is taken from sdram_clk into
sdram_read_clk. It is launched at edge n + 3 and sampled on the falling edge
of sdram_read_clk at n + 3 + phi + T/2, so it has 6.72 ns of setup at the
default phase and T/2 - phi = 0.78 ns of hold. The two clocks come from PLL C
with a fixed phase, so this is a single timed path, not an asynchronous
crossing. nextpnr does not check a path between two clocks, so its routed
delay must be read from the post-route report and must stay below 5.2 ns. In
the out-of-context run below it is 0.91 ns.

========================================= ========================= ===========
Crossing                                  Mechanism                 Bound
========================================= ========================= ===========
read_pipe to tag_fall                     timed, same PLL           5.2 ns
tag_fall to tag_rise                      half cycle, one clock     timed
dq_capture and tag to sdram_clk           ets_async_fifo, 16 words  synchronized
========================================= ========================= ===========

Efficiency
----------

A row of 512 words takes 512 column cycles plus ACTIVE and tRCD (4 cycles)
and the close (tWR 3, PRECHARGE and tRP 4), about 523 cycles. A refresh every
1,000 cycles costs 9 cycles of tRC and one more row change. The expected
efficiency of a long request is therefore close to 97%, against the required
70% (186 MB/s of 266.7 MB/s).

``tests/unit/memory/tb_sdram_rate.sv`` drives ets_sdram alone with requests of
16,384 words and checks every word that is read back, through the part model
in ``tests/tb``.

========= ========= ======== =========== ===========
Request   Words     Cycles   Efficiency  Rate
========= ========= ======== =========== ===========
write     16,384    16,928   96.8%       258 MB/s
read      16,384    16,881   97.1%       259 MB/s
========= ========= ======== =========== ===========

The ring writes every frame once and reads it once when it is sent, so at the
bridge limit of 40 MB/s the SDRAM carries 80 MB/s.

Unit closure
------------

Both units were placed and routed out of context with ``flow/ooc_unit.sh`` on
the 85k device. ets_sdram was built with ``-D ETS_OUT_OF_CONTEXT``, which
leaves out the ODDRX1F and the tristate buffers because such a build has no
pads. The figures are the routed ones.

============ ============ ========== ========== ===== ===== ======
Unit         Clock        Target     Routed     LUTs  FFs   RAMs
============ ============ ========== ========== ===== ===== ======
ets_sdram    sdram_clk    178 MHz    196.6 MHz  352   193   0
ets_sdram    read_clk     178 MHz    217.2 MHz
ets_ring     sdram_clk    178 MHz    178.3 MHz  1,533 1,076 3
ets_ring     core_clk     107 MHz    169.1 MHz
ets_ring     usb_clk      80 MHz     144.2 MHz
============ ============ ========== ========== ===== ===== ======

The LUT column counts TRELLIS_COMB cells, the RAM column DP16KD blocks
(write buffer, read buffer and slot directory of the ring). ets_ring meets
sdram_clk by 0.25 MHz only. About 4 ns of its 5.6 ns paths there are routing,
so the margin depends on the placement.

The first routed ets_ring reached 110 MHz on sdram_clk. An unregistered
DP16KD read takes 4.25 ns from its clock, so the buffer outputs now feed
registers directly. The other changes took counter comparisons and buffer
decisions off the paths into the first-in first-out read and write enables.

========================================================= ===============
Change                                                    sdram_clk
========================================================= ===============
first version                                             109.6 MHz
incremental payload counters, registered next slots       130.3 MHz
two-entry stages after the input and before the output    145 to 152 MHz
FIFO, registered buffer room and request decisions
word taken every second cycle, registered chunk sizes     155 to 162 MHz
outputs of the RAMs straight into registers, no collision 174.5 MHz
logic on the RAMs
registered skip decision, miss counter and timer flags    178.3 MHz
========================================================= ===============

The full-size runs of commit 021844c still missed sdram_clk (126.8 to 131.3
MHz on four of five image A seeds), on a path from the ring's write hand-off
through the controller's column and command decode to the pad registers.
Commit 00613e1 decides every command, bank, address, write word and output
enable into a fabric register stage that the pad registers copy, decodes the
column slot and req_ready a cycle early, and keeps four late ring flags as
registers. Command spacing, CAS latency and refresh are unchanged, and
simulation assertions in ets_sdram check tRCD, tRP, tRC, tRAS, the write
recovery, tMRD and the refresh interval in the unit testbench. The same
units, timed again before and after the change (``flow/ooc_unit.sh``, routed
MHz), and the two joined through ``tests/unit/memory/ooc_memory.sv``:

============================ ========= ========= ========
Unit and clock               Before    After     Target
============================ ========= ========= ========
ets_sdram, sdram_clk         222.77    231.27    178
ets_sdram, read_clk          325.73    334.00    178
ets_ring, sdram_clk          177.75    185.91    178
ets_ring, core_clk           206.70    206.14    107
ets_ring, usb_clk            208.81    194.59    80
both joined, sdram_clk       168.01    180.67    178
============================ ========= ========= ========

The worst joined path is now a block RAM output of the ring (4.26 ns from
its clock) into its hold register. Three unlocked full-size runs of that
commit's shell with the older clocking (A 2, A 4, B 4) reached 167.1, 146.2
and 175.5 MHz on sdram_clk, where they had reached 126.8, 134.8 and 128.4.

Not checked
-----------

The board delays, the clock skew and the part figures are assumptions. The
read tag path is not yet read from a routed image of the full design. Packing
of the pad registers into the I/O cells (syn_useioff) was not seen to
succeed: the out-of-context build has no pads, and a build of ets_sdram alone
with the SDRAM pins of ``constraints/ets.lpf`` stopped because its unit ports
other than the SDRAM pins had no pins. If nextpnr does not pack a register, it
stops with an error, so the first full build will show it.
