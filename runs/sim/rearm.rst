Re-arm with the hardware times
==============================

``make sim-rearm`` runs ``tests/cases/rearm/rearm_a.case`` and
``rearm_b.case`` on a testbench built with ``TB_HARDWARE_TIMES``. ets_top
keeps its own LOCK_SETTLE_CYCLES (2,500), SDRAM_INIT_CYCLES (26,700) and
TRAIN_DWELL_CYCLES (256), and every PLL model locks 100 us after its
reference and reset have settled. The 100 us lock time is an assumed figure,
because no device figure is at hand. It gives t_C + t_D + t_B = 300 us
against the 735 us that the re-arm budget of doc/specification.rst allows.
The power-up of both runs shows the times in force::

    [502860001000] domain resets released 100.0 us after the settle began
    [609140001000] halt released 106.3 us after the domain resets
    [703718750000] SDRAM ready 200.8 us after sdram_rst fell

Triggers arrive at the rated rate (1 M/s in A, 0.5 M/s in B), 200 (A) or 100
(B) to a frame of 128 columns, and every frame is streamed. After two frames
the lock of PLL A, then B, C, D and last frame lock (the four ADC frame
clocks held low) is lost for 20 us, while the open buffer holds 120 (A) or
60 (B) triggers. Each loss is recovered, a new epoch is set and two more
frames follow before the next loss. Every frame at the host was checked for
its format and checksum and compared word for word with the reference model,
which discards the open buffer at each loss. The testbench times each
recovery as doc/testbench.rst gives (Recovery timing). The re-arm time runs
from the return of the lost lock (the rising edge of the PLL's LOCK output,
or the release of the frame clocks) to acq_rearm.

Results
-------

Both runs passed. Times are in microseconds, halts in nanoseconds after the
loss.

========== ============== ============== ========= ========= ===============
Loss       Re-arm A       Re-arm B       Halt A    Halt B    HEALTH_COUNT
                                                             [31:16], A and B
========== ============== ============== ========= ========= ===============
PLL A      508.556        508.556        124       94        206
PLL B      206.411        206.398        125       100       206
PLL C      407.837        407.863        88        116       206
PLL D      307.131        307.150        119       138       206
frame lock 186.525        186.512        188       175       206
========== ============== ============== ========= ========= ===============

Every re-arm is below the 1 ms limit. HEALTH_COUNT counts from the start of
the settle, and agreed with the testbench's own 206.3 us from the settle to
acq_rearm in all ten recoveries. A PLL loss adds one relock of 100 us and
its 0.6 us hold for each PLL behind the lost one, which is held in reset
until the one before it is ready (PLL A three, C two, D one, B none). A loss
of frame lock leaves the PLLs locked, so its settle began at the loss and
had run 20 us when the frame clocks returned. After a loss of PLL A, each of
the three relocks behind it took its lock time and 0.75 us more, so with the
206.3 us from the settle the 1 ms limit holds for t_C + t_D + t_B up to
about 791 us in these runs. The budget's 735 us is lower because it also
holds trim steps and replay retries, which these runs did not need, and the
clearing of both buffers (about 13 us), which follows acq_rearm.

Each halt came within 188 ns, against the testbench limit of 400 ns. The
sticky flags read after each recovery held the flag of the loss and bit 7:
0x09f after PLL A (A to D and bit_clk lost), 0x082 after B, 0x08e after C,
0x08a after D and 0x0a0 after frame lock, the flags being cleared before
each following loss. No frame was committed to the ring between a loss and
its re-arm, the first frame after each recovery carried the recovered flag,
and the stored settings read back after each recovery. From the log of
rearm_a::

    [1979536250000] recovery A: acq_halt 124 ns after the loss, 120 triggers of the open buffer dropped, LOCK back 120.0 us after the loss, acq_rearm 508.556 us after that
    [2082191708000] rearm A 508.556 us, HEALTH_STICKY 0x09f, HEALTH_COUNT 1 recoveries, 206 us (testbench 206.3 us from the settle)
    [8615855000000] recovery frame: acq_halt 188 ns after the loss, 120 triggers of the open buffer dropped, frame clocks back 20.0 us after the loss, acq_rearm 186.525 us after that
    PASS rearm_a: 12 frames, 6144 columns checked, 3120 triggers sent

Both variants ran side by side on the RTL of commit 6e564a6 with the
testbench, model and cases of this change.

====== ====== ======== ======== =========
Image  Frames Triggers Sim time Wall time
====== ====== ======== ======== =========
A      12     3,120    9.9 ms   915.7 s
B      12     1,560    9.9 ms   898.2 s
====== ====== ======== ======== =========

Failed runs, cause and fix
--------------------------

The first pair stopped at the first loss, in the SDRAM model, with
``refresh interval: 88 refreshes in 868.0 us``. A loss of PLL A or C stops
sdram_clk until PLL C has relocked, 220.7 us (A) and 120.0 us (C) with the
assumed lock time, and the controller refreshes again only after the settle
and its 200 us start-up wait. The model counted the refresh deficit across
the stop and across the new initialization, and allowed eight refreshes
owed. With the testbench's 10 us lock time the gap had stayed within that.
The ring drops its history after such a loss, so the SDRAM content is not
needed. The model now treats a clock stop longer than the refresh interval
as the end of the initialized state: it drops the content and fails any
activate before a new precharge-all, two refreshes and mode register set,
and counts the refresh interval from there. All 44 cases of ``make sim``
passed on a build with the shortened times, the changed model and the
testbench of this change, run with ``tests/tb/run_cases.py`` outside the
``make sim`` target.

In the second pair rearm_a passed and rearm_b failed at ``end`` with
``register 0x0040 reads 0x000000ff, expected 0x00000104``. The case ended
8 us before its last trigger, so TRIG_EDGES held 255 of the 260 edges. Both
cases now wait 100 us after the last frame. The recoveries of the second
pair gave the same figures as the table.

Checks seen to fail
-------------------

``tests/cases/rearm/bad/empty_buffer_a.case`` loses PLL B after two full
frames and failed with ``no frame in progress at the B loss``. rearm_a run
by hand with ``+halt_limit_ns=100`` failed with ``acq_halt 124 ns after the
A loss, the limit is 100 ns``. These two ran on the build of the first pair,
whose testbench checks are the same. rearm_a with ``+rearm_limit_us=300``
failed with ``acq_rearm 508.6 us after the A lock returned, the limit is
300 us``. The
checks of the sticky flags, of HEALTH_COUNT, of ring commits during the halt
and of a re-arm before the lock returns were not seen to fail.

Not shown
---------

The expander keeps triggers 20 us clear of a loss, so no trigger met a halt,
and the first trigger after a recovery comes 660 us after the new epoch,
because the model bounds the buffer clearing after a re-arm by that of 1,024
columns. The frame in progress at each loss was the open buffer. No loss met
a merge, a ring write or a frame on the link, so the discard of a frame
already in the ring was not exercised, and the ring directory was not read
after a loss. CLOCK_TRIM was 0, so the relocks applied no trim steps (at most
6.7 us in the budget). Each loss lasted 20 us, frame lock was lost by
stopping the frame clocks and not by corrupting them, and one PLL lock time
was used.

Release 1.1
-----------

``make sim-rearm SIM_REARM_JOBS=4`` on the RTL of commit fc69082 ran the
two 1.0 runs and ``rearm_train_a`` and ``rearm_train_b``, which store the
ADC test-pattern words (so every recovery trains each lane on the pattern),
skew two lanes in three up to 0.29 bit against their frame lanes, and leave
the calibration engine enabled at its reset value (a host write of 0x1003
after the first epoch; too few edges arrive for a round to end at k 16). The
lock time-out is at its default (1,000 us), above the 100 us lock time of
the models, so it never fired. All four runs pass: every halt within 194 ns
of the loss, no partial frame, 12 frames each compared word for word.

Re-arm time in us from the return of the lost lock to acq_rearm:

============== ======= ======= ======= ======= ===========
Run            PLL A   PLL B   PLL C   PLL D   frame lock
============== ======= ======= ======= ======= ===========
rearm_a        508.8   206.6   408.1   307.4   186.8
rearm_b        508.8   206.7   408.1   307.4   186.8
rearm_train_a  524.5   223.6   423.9   324.4   203.7
rearm_train_b  524.7   224.0   424.2   324.7   204.0
============== ======= ======= ======= ======= ===========

Training on the pattern adds about 16 us per recovery. The worst case, 524.7
us after PLL A relocks, leaves 475 us of the 1 ms budget. Wall times were
28 to 32 minutes per run with the place and route of the release running
beside them.
