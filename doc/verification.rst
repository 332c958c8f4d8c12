Verification
============

The top-level testbench drives the board ports of ets_top with models of the
ADC, the trigger sources, the SDRAM, the USB bridge and its host, and checks
every frame that reaches the host against the reference model in ``model/``.
A test case is a text file in ``tests/cases/``. The model expands it into a
stimulus file for the testbench and an expected file of frames and register
values; the testbench reads both and fails on the first difference.

Stimulus file
-------------

One command a line, fields separated by blanks, ``#`` to the end of a line is
a comment. Commands run in order, and a command that waits blocks the ones
after it. ADDR, DATA, MASK and NOISE are hexadecimal, every other field is
decimal.

================================ ===========================================================
Command                          Action
================================ ===========================================================
variant A|B                      first line; the testbench fails if its build differs
adc A STEP BASE NOISE            waveform of ADC A (0 to 3), see below
adc_delay PS                     board and ADC delay d of the ADC timing, 0 to 12,500 ps,
                                 3,125 ps when not given
wait_ready                       wait until HEALTH_STATUS shows every lock, frame lock and
                                 SDRAM ready, and no recovery in progress
reg ADDR DATA                    register write through the host model, waits for the ack
check_reg ADDR DATA MASK         register read, fails unless (read & MASK) == DATA
epoch                            sets the time origin at the next encode edge whose capture
                                 time (the capture time counter in the cycle that the edge
                                 starts) is even, and again after a recovery as given below
trig T SRC WIDTH                 pulse on trig_in[SRC], rising T ps after the epoch,
                                 WIDTH ps wide (T in increasing order within a source)
toggle SRC PERIOD START STOP     square wave of PERIOD ps on trig_in[SRC], complete periods
                                 from START ns, the last ending by STOP ns
wait_us N                        wait N microseconds
wait_frames N                    wait until N frames in total have reached the host
lock_loss PLL START LENGTH       drop the lock of PLL (A, B, C or D) in the PLL model for
                                 LENGTH ns starting START ns after the epoch
reset DOMAIN START LENGTH        hold the reset of DOMAIN (cap, bit, core, sdram, usb)
                                 asserted, through the testbench's force, LENGTH ns
frame_loss START LENGTH          hold the four ADC frame clocks low for LENGTH ns, so that
                                 frame lock drops, which the model takes as a loss of PLL B
                                 flagged in HEALTH_STICKY[5]
host_stall START LENGTH          host takes no device data for LENGTH ns
usb_drift PPM                    usb_clk frequency offset
adc_skew LANE PS                 skew of data lane LANE (0 to 23) against its frame lane,
                                 at most 1,900 ps either way, before epoch; half a bit
                                 (1,562 ps) or more only in a case that ends in the
                                 training fault
adc_drift PS                     amplitude of the bit clock drift triangle, 150 ps when not
                                 given, at most 400 ps, before epoch
adc_clock PS                     step of the bit clocks against their centred position, at
                                 most 1,400 ps either way, at any time
check_lanes TAPS                 lane placement and TRAIN_STATUS after a training, see
                                 ``doc/testbench.rst``
check_patterns LOW HIGH          the ADC test pattern has been switched on and off LOW to
                                 HIGH times and is off
train_interval US                retry interval of the training fault that the case is
                                 written for, 100 or 1000 us
adc_stuck LANE LEVEL START N     data lane held at LEVEL from START, until adc_free (N 0)
                                 or through N trainings that reach their check
adc_free LANE START              frees a held lane at START
train_fault FAILED US            training fault with FAILED failed trainings, see
                                 ``doc/testbench.rst``
train_retries COUNT              COUNT retries in the fault, each counted
train_retrain FAULT FAILED       retrain command in the fault and its outcome
check_train FAULT FAILED         ADC_RX_STATUS[2] and TRAIN_STATUS[29:26]
retrain_at_count FAILED          retrain command at a count of FAILED, count kept
loss_at_count FAILED PLL LENGTH  loss of PLL B or D at a count of FAILED, count cleared
check_clamped LANES              exactly these lanes clamped, by a passing training
spi_in_training CONTROL          SPI start while training holds the SPI master, answered
                                 with code 3, before the first epoch or in a recovery
timeout_read ADDR UNIT           read with UNIT's acknowledge held low (trig, adc, spi,
                                 ring, core), answered with code 4
pll_stuck PLL START LENGTH       PLL held unlocked for LENGTH ns across its time-outs
pll_second PLL START LENGTH      PLL B, C or D held unlocked until its first attempt after
                                 the loss times out, within LENGTH ns
end                              wait for outstanding frames, then compare and finish
================================ ===========================================================

The model takes no sample from a training, a skew or a step of the bit
clocks, so these leave the expected frames as they are. Every write of
TRAIN_PATTERN starts a training, which drops frame lock and is handled as a
loss. A case writes it before its first epoch, and the model then expects
HEALTH_STICKY[5] and [7] and flags the next frame recovered. ``pll_stuck`` and ``pll_second``
count as a lock loss of their PLL. ``pll_stuck`` also expects
HEALTH_STICKY[9] at the end.

Times START are in ns after the latest epoch. The waveform of ADC A at encode
edge e is, with u = e - e0 + 2^24 taken modulo 2^32 and e0 the encode edge of
the latest epoch,

    noise  = ((((u + A) * 2654435761) mod 2^32) >> 16) & NOISE
    sample = (BASE + STEP * u + noise) mod 4096

In variant B the odd ADC of a pair
takes its sample on the falling encode edge, and that sample belongs to encode
edge e.

A trigger edge at time T after the epoch has coarse time n0 + floor(T / 6250)
and raw code floor(16 (T mod 6250) / 6250), where n0 is the capture cycle of
the epoch. Cases keep every edge at least 5 ps away from a sampling instant,
and no window starts before the epoch.

A relock of PLL A can bring the encode and capture clocks back on another
phase of the 40 ns reference, and the encode clock stops while the lock is
lost, so the waveform and trigger times of the first epoch no longer hold
after it. A case therefore sets a new epoch after a recovery. The line is
accepted only after a lock loss or a reset of the cap, bit or core domain,
followed by ``wait_ready``, and only while no trigger, toggle, lock loss or
reset is scheduled beyond it, no window or closed buffer is open and no frame
may still be on its way to the host. No selected edge may follow it by less
than 20 us, because the core clears both buffers after the re-arm.

Expected file
-------------

=================================== ====================================================
Line                                Meaning
=================================== ====================================================
frame N W0 W1 ... Wn                frame N as it reaches the host, header first, in hex,
                                    N from 0 in arrival order
reg ADDR DATA MASK                  register value at the end of the run
=================================== ====================================================

Header words 8 to 10 carry absolute coarse times. The testbench checks them as
a constant offset n0 from the expected value over all frames up to a lock
loss, a reset of the capture domain or a later epoch, after each of which the
offset is taken again, and checks word 15 as the checksum of the received
words. Every other word is compared exactly.

Full-length runs
----------------

Cases in ``tests/cases/fail/`` must fail. Each gives the start of its
expected failure message in a ``# fails with:`` line, and ``make sim`` fails
unless every one of them stops with that message.

Two sets of runs are made outside CI. ``make sim-full`` shows the rated
trigger rates (``runs/sim/full_rate.rst``). ``make sim-rearm`` is built with
the RTL's own settle, SDRAM start-up and training times and shows the halt,
flag, discard and re-arm of a loss of each PLL and of frame lock
(``runs/sim/rearm.rst``), in rearm_train_a and _b with the pattern words
stored, so that every recovery trains with the ADC test pattern.
``SIM_REARM_JOBS`` (2) sets how many of its cases run at once.
