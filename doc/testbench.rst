Testbench
=========

The top-level testbench ``tb`` (``tests/tb/tb_top.sv``) drives the board
ports of ets_top with behavioural models of the quad ADC, the trigger sources,
the SDRAM and the FT232H bridge with its host. It reads a stimulus file and an
expected file, both written by ``python -m model.expand`` from a case in
``tests/cases/``, and stops with a non-zero exit and a ``FAIL`` line at the
first mismatch, malformed line, protocol violation or time-out. A run that
reaches ``end`` and passes every check prints ``PASS`` with the number of
frames and columns checked. It is built once per variant with Verilator 5
(``--timing``, 1 ps resolution) against the primitive models in
``sim/primitives/``.

ets_top is built with shortened power-up times, so that a case spends its time
on acquisition.

=================== ======= =====================================
Parameter           Value   Time
=================== ======= =====================================
LOCK_SETTLE_CYCLES  25      1 us of ref_clk
SDRAM_INIT_CYCLES   400     3 us of sdram_clk
TRAIN_DWELL_CYCLES  32      200 ns of bit_clk per delay step
TRAIN_RETRY_CYCLES  16,000  100 us of bit_clk between trainings in the
                            training fault
CAL_K_MIN           8       rounds of 2^8 edges and more
=================== ======= =====================================

CAL_K_MIN is passed to ets_top while ``TB_CAL_K_MIN_PARAMETER`` is defined
in ``tests/tb/cal_params.svh``. Without it (a top level with no such
parameter) the testbench forces the k of both round inputs
(``shell.cal_engine.round_k``) to what CAL_K_MIN = 8 would give.

The calibration engine is enabled at power-up (CAL_CONTROL resets to
0x1003). The expander therefore puts a ``calibration_off`` line before the
first ``epoch`` of every case that is not a calibration case, and the
testbench writes CAL_CONTROL = 0 there as a host write through the bridge and
reads it back. Until that line no trigger has been sent, so the engine has
had nothing to count. A case keeps the engine with ``calibration keep``
(see Calibration cases).

A build with ``TB_HARDWARE_TIMES`` (``make sim-rearm``) keeps the RTL's own
values (2,500, 26,700, 256 and 160,000 cycles) and sets the lock time of every PLL
model (``lock_delay_ns``) to 100 us, an assumed figure, against 10 us in the
other builds.

Models
------

=================== ========================= ===========================================================
Model               File                      Behaviour
=================== ========================= ===========================================================
Quad ADC            ``adc_model.sv``          Takes adc_encode and sends each sample ADC_LATENCY (16)
                                              cycles plus adc_delay after its encode edge, on six lanes
                                              with a frame clock and a centre-aligned bit clock per ADC.
                                              The waveform is the formula of doc/verification.rst. In
                                              variant B the odd ADCs send half a cycle later. Data
                                              lanes have fixed skews of 1 to 61 ps and frame lanes
                                              31 ps, and ``adc_skew`` adds a skew of up to 1,900 ps
                                              either way to a data lane, beyond half a bit only in a
                                              case that ends in the training fault. ``adc_stuck`` holds
                                              a data lane at a level. Every bit clock drifts
                                              against its data by a triangle of 150 ps (``adc_drift``)
                                              with a 400 us period, and ``adc_clock`` moves it by a
                                              step. Until a case sets ``adc_delay``, d is 3,125 ps, so
                                              the drift cannot carry the measured delay across its
                                              wrap at d = 0. The model decodes every transfer on
                                              spi_cs_adc_n and switches its test pattern as given
                                              below. adc_reset and adc_pwdn are not modelled.
Trigger sources     ``tb_top.sv``             Pulses at the times of ``trig`` lines, and square waves of
                                              whole periods for ``toggle``. The two are ORed per input.
SDRAM               ``sdram_model.sv``        16-bit SDR, CL3, four banks of 8,192 rows by 512 columns,
                                              bursts of 1, 2, 4, 8 and full page. Read data is driven
                                              from tOH to tAC with the inverted word, so a wrong capture
                                              phase reads wrong data. Checks the timings in the table
                                              below and the protocol. A clock stopped for longer than
                                              the refresh interval drops the content and the
                                              initialized state, so the controller must run the
                                              power-up sequence again before an activate.
FT232H and host     ``usb_host_model.sv``     60 MHz usb_clk with a settable offset in ppm. The host
                                              sends 8-byte register packets, one outstanding, and parses
                                              every device packet. usb_txe_n rises for 64 cycles after
                                              each 512 bytes taken (53.3 MB/s), or for as many as
                                              ``host_rate`` sets, and during ``host_stall``.
Capture clocks      ``EHXPLLL.sv``            Every output of a PLL model can be delayed: ``output_delay_ps``
                                              for all outputs, ``output_skew_ps`` per output, and a ramp
                                              of the common delay (``ramp_ps_per_us`` from ``ramp_start``
                                              to ``ramp_stop``). The calibration cases set them on PLL A
                                              and PLL B only. The dynamic phase steps of PLL C and D keep
                                              acting, so CLOCK_TRIM still moves group b by 39.0625 ps per
                                              unit of 4 TRIM_C + 5 TRIM_D.
PLL lock and resets ``tb_top.sv``             ``force_unlock`` of ``shell.\clocking .pll_x`` and the
                                              domain reset nets of ets_shell, by hierarchical force.
                                              ``frame_loss`` holds the four ADC frame clocks low.
                                              ``pll_stuck`` and ``pll_second`` hold a PLL unlocked
                                              across the health unit's time-outs
                                              (``tb_recovery.svh``).
SPI                 ``tb_top.sv``             spi_miso follows spi_mosi, so a transfer reads back what
                                              it sent.
=================== ========================= ===========================================================

The SDRAM timings are assumed figures for a 256 Mbit part of the 133 MHz
grade.

========================== =========== ============================================
Check                      Limit       Rule
========================== =========== ============================================
tRCD                       15 ns       activate to read or write, same bank
tRP                        15 ns       precharge to activate or refresh
tRC                        60 ns       activate to activate, same bank
tRRD                       15 ns       activate to activate, other bank
tRAS                       42 ns       activate to precharge (100 us at most)
tWR                        15 ns       last write data to precharge
tRFC                       60 ns       refresh to any command
tMRD                       2 cycles    mode register set to any command
Refresh                    7.8125 us   average interval, at most 8 refreshes owed
========================== =========== ============================================

The model also fails on an activate of an open bank, a read or write of an
idle bank, a refresh with a bank open, a write whose data meets read data on
dq, a mode register set other than CL3 with a sequential burst, and any
activate before precharge-all, two refreshes and a mode register set. The
bus is taken as configured from its first idle cycle, so the values of the
controller's registers before that are not checked.

The bridge model fails when usb_wr_n and usb_oe_n are low together, when
usb_rd_n falls without usb_oe_n low on the edge before, and on a device packet
of unknown type or with non-zero reserved bytes.

Checks
------

Every frame that reaches the host is checked for its own consistency, then
against the expected frame of the same arrival number, payload first. A frame
beyond those expected fails the run.

========================== ========================================================================
Check                      Rule
========================== ========================================================================
Frame format               magic, version, variant, channels, COLUMNS from 7 to 10, column count,
                           length of 16 + 3 C CHANNELS words, reserved header bits zero
Checksum                   word 15 equals the sum of the other received words, modulo 2^16
Sequence                   increases from frame to frame, restarting after a core reset or lock loss
Columns                    min <= max and 16 min <= mean <= 16 max in every non-empty column,
                           all fields zero in an empty column
Against the model          every word except 8 to 10 and 15 equal; words 8 to 10 at a constant
                           offset n0, taken again after a capture reset, a lock loss or a
                           later epoch
Registers at ``end``       every ``reg`` line of the expected file
Trigger accounting         in a run without lock loss or reset, TRIG_EDGES equals the selected
                           edges sent since the host last set ACQ_CONTROL[0] from 0, and
                           ACCEPTED_TOTAL + DECLINED_TOTAL + TRIG_SUPPRESSED + TRIG_DECLINED
                           equals them too
Histogram                  after HIST_CONTROL enable, the 16 counts of each input sum to the
                           selected edges sent on it since the enable, corrected by the
                           ``hist_edge`` lines of the expected file
Swap points                every swap of the sequencer within the ``swap`` bounds of the model,
                           and no more swaps than the model gives
Ring commits               every frame committed to the ring before its ``swap`` line's bound
Sample stream              in a run without lock loss or reset, a beat in every core cycle from
                           the epoch on
Recovery order             acq_halt high while core_rst is asserted, and acq_rearm high for
                           exactly the one cycle after each fall of acq_halt
========================== ========================================================================

The last four checks probe the hierarchy of ets_top, so they are left out of
the netlist run. Every run ends with the frame bytes received after the end of
the first frame over the time to the end of the last (``link:``).

A lock loss adds four checks when the run was acquiring. led_acquire must
fall during the loss and rise again within 1 ms of the release of
``force_unlock``, a later frame must carry the recovered flag, and the next
``wait_ready`` reads back every stored setting that the host wrote and
compares it. A reset of the cap, bit or core domain is a recovery too, with
the same flag and read-back. Frames with the recovered flag fail in a case
without a lock loss or such a reset. ``wait_ready`` first waits for the end of
every scheduled lock loss and reset. Once BITCLK_REFERENCE has been written
valid, every ``wait_ready`` reads SAMPLE_LATENCY and fails if the latency
differs from the last value read.

``host_rate R`` (1 to 53) makes the host pause for ceil(512 x 60 / R) - 512
usb_clk cycles after every 512 bytes, so that it drains at most R MB/s.

The ``trig`` lines of one input may come in any order, so that several
generators can share an input, and each pulse is queued in time order. A
pulse that meets another, or starts before the end of one already due, fails
the run.

Clock stop in a frame packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``usb_clock_stop BYTES LENGTH`` holds usb_clk low once byte BYTES of the next
frame packet has crossed the bus, counted from its type byte, and runs it
again after LENGTH ns. BYTES must lie in the payload (9 or more). The host
model follows the packet boundaries as the bytes are taken, so the stop falls
after exactly that byte. A stop of 30 us lasts long enough for usb_rst.

From the restart every byte of the cut packet must be zero, up to the length
that its header announced, and the next device packet must be the status
packet with HEALTH_STICKY[6] set. The words that crossed the bus before the
stop are compared with the expected frame, except words 8 to 10 and 15, and
the frame counts as received. The command returns once that status packet
has arrived. It fails when no frame packet reaches byte BYTES within 2 ms,
or when the cut packet and its status packet are not complete 500 us after
the restart. The expander expects HEALTH_STICKY[6] at ``end`` and refuses a
later frame whose swap or link time meets the stop.

Requests around a halt
~~~~~~~~~~~~~~~~~~~~~~

``halt_access OP ADDR DATA CYCLES FAULT START LENGTH OUTCOME`` sends a host
read or write at START and waits until the register bus passes it to its
target. CYCLES core cycles later it forces a core reset (FAULT ``core``) or
the lock loss of a PLL for LENGTH ns. The answer must be the OUTCOME that the
case gives, ``ack`` or ``aborted`` (code 6) for a write and ``read`` or
``refused`` (code 3) for a read, and any other answer fails. Only an
acknowledged write enters the testbench's copy of the settings, so the
read-back after the recovery shows that a write answered with code 6 was not
stored and that the replay restored the earlier value.

``rearm_access ADDR DATA`` waits for the next acq_rearm pulse. In the cycle
after it the testbench presents a write of DATA at the register bus port
(hr_req of ets_regbus) by force, and a read of the same address as soon as
the write is answered. Both must be answered without error and the read must
return DATA. The request is presented at the port because the bridge
crossing cannot be steered to one core cycle from the host. It bypasses the
settings store, so the cases use MASK_ADDRESS, which is not stored.

A second ``epoch`` fails unless a lock loss or reset was scheduled after the
previous one. It restarts the ADC waveform and the trigger times, and the
coarse time offset is learnt again. The log gives the position of the new
encode grid against the old one, modulo one capture cycle. After a relock of
PLL A this reads 1,250 or 2,500 ps in the present cases, and 0 ps after every
other fault.

A domain reset is forced on the reset net of ets_shell. From 500 ns before
its release to 1 us after, register reads of that domain run back to back, so
one of them meets the first cycles after the release. Each answer must be a
read response or error code 3 (target in reset). Reads then repeat every 2 us
until one is answered, which must happen within 1.5 ms of the release. The
probe registers are TRIG_EDGES (cap), SAMPLE_LATENCY (bit), CORE_ID (core,
value checked), RING_STATUS (sdram) and ID (usb, value checked). A usb_clk reset loses the packet in progress, so the host drops it
and sends its probe only after the release.

Training with the test pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every acknowledged host write of TRAIN_ON_DATA, TRAIN_ON_FORMAT,
TRAIN_OFF_DATA, TRAIN_OFF_FORMAT and TRAIN_PATTERN is also given to the ADC
model. A TRAIN_PATTERN write counts as a recovery, because the training that
it starts drops frame lock. The model shifts in spi_mosi on each rising spi_sclk edge while
spi_cs_adc_n is low and takes the transfer, left-aligned, at the rise of the
chip select. A transfer of the stored length whose bits equal the stored ON
word switches the test pattern on, and one equal to the OFF word switches it
off. A word stored for the front end (FORMAT[1] set) never matches. While
the pattern is on, every ADC sends TRAIN_PATTERN[11:0] from the next encode
edge, so the frames of a case show whether the pattern was switched off
again. The model counts the transfers and the switches of the pattern.

Each data lane's delay in the model is applied in two halves, each shorter
than a bit. A Verilator delayed assignment waits its delay and then assigns
the value of its right-hand side at that time, so a delay of a bit or more
on a lane that toggles every bit would lose edges. DELAYF in
``sim/primitives/`` is therefore a transport model: it queues every input
edge with its own level and the delay of the tap at that moment, and drives
it out when it is due. Every tap from 0 to 127 passes every edge, so a case
can place lane edges anywhere in the sweep, up to its ends. A tap change
takes effect for the edges that follow it, and a reload to a shorter delay
is held behind the edges already queued.

``check_lanes TAPS`` reads TRAIN_STATUS and the 28 LANE_DELAY registers of
the data and frame lanes. With valid pattern words stored, TRAIN_STATUS[24]
must be clear, and each data lane must sit within TAPS of its frame lane's
tap less its own skew from the frame lane (board and ``adc_skew``) in
25 ps taps. A lane whose setting would lie more than TAPS outside taps 0 to
127 must be reported in TRAIN_STATUS[23:0] and no other lane may be. Without
them, TRAIN_STATUS[24] must be set, no lane reported, and every data lane
must have its frame lane's tap. TRAIN_STATUS[25] and [31:26] must be clear in
both.

``spi_in_training CONTROL`` waits until the test pattern is on and writes
CONTROL to SPI_CONTROL. The write must be answered with code 3 while the
pattern is still on, the only transfer until the pattern goes off must be
the OFF word, and no transfer other than the ON and OFF words may follow in
the next 50 us.

``check_patterns LOW HIGH`` requires the pattern to be off and to have been
switched on LOW to HIGH times since power-up. A range is given because a
replayed TRAIN_PATTERN write that meets a training starts it again.

``check_lanes`` also requires ADC_RX_STATUS[2] clear, and TRAIN_STATUS[29:26]
clear with the reserved bits.

Failed pattern checks
~~~~~~~~~~~~~~~~~~~~~

The ADC model can hold a data lane at a level at its pad (``adc_stuck``),
and ``adc_skew`` reaches 1,900 ps, so that a lane can sit more than half a
bit from its frame lane. The model logs the time of every transfer of the
stored ON and OFF words, whether or not it switches the pattern. The
testbench takes an ON word as the start of a training and an OFF word as its
end. A training whose ON and OFF words lie at least one sweep apart (64
steps of TRAIN_DWELL_CYCLES + 4 bit_clk cycles) has reached its check,
whereas one that a replayed TRAIN_PATTERN write restarts is cut short and is
not counted. The testbench bounds one training by the steps of the
specification's training table plus 10 us, which gives 32 us in the ordinary
build and 122 us with the hardware times.

The read after ``retrain_at_count`` does not judge TRAIN_STATUS[25], because
the next immediate retry starts as soon as the OFF word has gone out, which
is before a host read can reach the receiver.

The expander refuses a trigger accepted within 20 us of a held lane or with
a lane more than half a bit off, a ``wait_ready`` while a lane is held until
``adc_free`` or while such a lane has the pattern words, and a retrain
command in the fault other than ``train_retrain``. A case in the fault
declines every trigger and no longer predicts the trigger counters or the
totals, because the capture domain restarts with every retry.

=========================================== =================================================================
Command                                     Action
=========================================== =================================================================
``train_interval US``                       the retry interval that the case is written for, 100 (ordinary
                                            build) or 1000 (hardware times); the run fails in the other build
``adc_stuck LANE LEVEL START TRAININGS``    holds data lane LANE at LEVEL from START ns after the epoch, until
                                            ``adc_free`` when TRAININGS is 0, else freed at the ON word of the
                                            training that follows TRAININGS trainings that reached their
                                            check; acq_rearm while the lane is held fails the run, as does a
                                            lane still held at ``end``
``adc_free LANE START``                     frees the lane at START ns after the epoch
``train_fault FAILED US``                   after the end of the last scheduled loss, polls ADC_RX_STATUS
                                            every 2 us until bit 2 is set, failing after US; then
                                            ADC_RX_STATUS[1:0] must be 0, TRAIN_STATUS[25] set and [29:26]
                                            equal to FAILED, the last FAILED trainings must each have started
                                            within one training time of the one before, led_acquire must be
                                            low, and ID, CORE_ID, the health registers and every stored
                                            setting are read back
``train_retries COUNT``                     in the fault, COUNT more trainings, each starting
                                            TRAIN_RETRY_INTERVAL after the start of the one before (1 us early
                                            to 2 us late), each raising TRAIN_STATUS[29:26] by one up to 15
                                            with ADC_RX_STATUS[2] and TRAIN_STATUS[25] kept, and no ring
                                            commit, frame or acquisition throughout
``train_retrain FAULT FAILED``              in the fault, writes ADC_RX_COMMAND[0]; a training must start
                                            within 10 us, and when its OFF word has gone out ADC_RX_STATUS[2]
                                            and TRAIN_STATUS[25] must equal FAULT and [29:26] FAILED. With
                                            FAULT 0 every held lane is freed before the write
``check_train FAULT FAILED``                ADC_RX_STATUS[2] equal to FAULT and TRAIN_STATUS[29:26] to FAILED
``retrain_at_count FAILED``                 during the immediate retries, polls TRAIN_STATUS until it counts
                                            FAILED (1 to 3), writes ADC_RX_COMMAND[0], requires a training
                                            within 10 us and, when the last training started by then has sent
                                            its OFF word, a count of FAILED + 1 and no fault
``loss_at_count FAILED PLL LENGTH``         during the immediate retries, polls TRAIN_STATUS until it counts
                                            FAILED, drops the lock of PLL B or D for LENGTH ns, and requires
                                            the count to read 0 and then 1 at the first failed training of
                                            the recovery
``check_clamped LANES``                     TRAIN_STATUS[23:0] equal to the hexadecimal mask LANES, bits 24 to
                                            29 clear, and ADC_RX_STATUS[2:0] 3 (trained, frame lock, no fault)
=========================================== =================================================================

A write of ADC_RX_COMMAND[0] through ``reg`` is a loss of frame lock, as a
write of TRAIN_PATTERN is. After the epoch the expander places the loss
anywhere in the time of the write, with its quiet time and recovery around
it. A ``wait_ready`` ends a fault in the model once every lane is freed,
at the latest one retry interval and one training after it. A lock loss in
the fault resets the receiver, so the model ends the fault there. When the
fault was open at the loss and no lane is held at its release, acquisition
must re-arm within 1 ms of the release, as after a loss while running. The
first ``wait_ready`` after a fault requires ADC_RX_STATUS[2],
TRAIN_STATUS[25] and TRAIN_STATUS[29:26] clear. A run that ends in the fault
requires no recovered frame, and no commit or frame since the fault.

Lock time-out
~~~~~~~~~~~~~

The testbench follows LOCK_TIMEOUT and RETRY_LIMIT as the host writes them
(values below 16 us act as 16 us and a limit of 0 as 1). ``pll_stuck PLL
START LENGTH`` forces the PLL model unlocked for LENGTH ns. For PLL B, C or
D it then watches the PLL's RST: the loss must reset the PLL within 10 us,
and attempt k, from the fall of RST to its next rise, must last T 2^(k-1),
at most 16 T, where T is LOCK_TIMEOUT, within 1 us early and 2 us late. An
attempt after the fault flag is set lasts 16 T, because retries then go on
at the ceiling. One
failure short of RETRY_LIMIT, PLL_FAULT must show no flag and the count of
failures. After RETRY_LIMIT failures the PLL's flag in PLL_FAULT,
HEALTH_STATUS[12], HEALTH_STICKY[9] and led_fault must be set, and
acquisition must stay halted with no ring commit, all read by the host while
the PLL is still unlocked. PLL A must never see RST and must be flagged T
after the loss, and not at T/2. After the release the PLL must lock, and
acquisition must re-arm within 1 ms of that lock.

``pll_second PLL START LENGTH`` (B, C or D) forces the PLL unlocked until
the unit resets it after its first attempt, which must time out after T
within LENGTH ns. The force is released at that reset, so the second attempt
locks. PLL_FAULT must then show one failure and no flag (unless RETRY_LIMIT
is 1), and acquisition must re-arm within 1 ms of the lock. The cases read
PLL_FAULT again after ``wait_ready``, when the count must have cleared.

The re-arm is timed from the lock of the PLL that was held, which is no
later than the last lock of the chain, so the check is stricter than the
specification's.

Register bus time-out
~~~~~~~~~~~~~~~~~~~~~

``timeout_read ADDR UNIT`` holds the acknowledge of one unit of the register
bus (trig_rb_ack, adc_rb_ack, spi_rb_ack, ring_rb_ack or creg_ack of
ets_shell) low by force and reads ADDR. The answer must be code 4, 64 to 68
core cycles after the request reaches the unit. A second read of ADDR with
the acknowledge free must be answered.

Recovery timing
~~~~~~~~~~~~~~~

In a ``TB_HARDWARE_TIMES`` build every ``lock_loss`` and ``frame_loss`` is
also timed. The run fails when acquisition is halted or the open buffer is
empty at the loss, when acq_halt rises more than 10 ref_clk cycles (400 ns)
after it, when a frame is committed to the ring between the loss and
acq_rearm, or when acq_rearm comes before the lost lock returns or 1 ms or
more after it. The return is the next rising edge of the PLL's LOCK output,
or the release of the frame clocks. The next ``wait_ready`` reads
HEALTH_STICKY, which must hold the flag of the loss (bit 0 to 3 for PLL A to
D, bit 5 for frame lock) and bit 7, and HEALTH_COUNT, whose time must lie
within 2 us below and 1 us above the testbench's own time from the last
entry into the settle step to acq_rearm. The log also gives the settle time,
the time from the release of the domain resets to the fall of the halt, and
the time from the release of sdram_rst to SDRAM ready.

``+pll_lock_us=N`` sets the PLL lock time of such a build, and
``+halt_limit_ns=N`` and ``+rearm_limit_us=N`` lower the two limits, so that
their checks can be seen to fail.

Calibration cases
~~~~~~~~~~~~~~~~~

A case with a ``calibration`` line (``tests/cases/cal_*.case``) is expanded by
``model/expand_cal.py``. Its frames cannot be predicted before the run,
because the tables that the engine loads follow from histograms of the run, and
because every retrim moves group b and resets the capture domain at times that
the engine chooses. The expected file therefore starts with ``deferred``. The
testbench then checks every frame for its own consistency as usual, skips the
comparison with the model and the count of frames and swaps, and writes a
boundary record (``+cal_record=FILE``): every event at the shell and core
boundary with its coarse time, raw code, fine time and generation, every
acq_open with cal_next_gen, every change of cal_hold, acq_held and acq_halt,
every acq_rearm and swap, the trim steps of PLL C and D, every engine retrim,
every change of the group phase m and its valid bit (``phase`` lines) and
every acknowledged host write. The expander puts a ``cal_registers`` line
before the epoch and before ``end``, at which the testbench reads CLOCK_TRIM,
CAL_CONTROL, CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS, CAL_SPOILED and
SAMPLE_LATENCY into the record, again every 2 us while a read is refused
with code 3. ``run_cases.py`` passes the record to
``tests/tb/check_cal.py`` after the run, and the case passes only when both
the testbench and the check pass.

The check reads the edges from the stimulus that was run and the clock knobs
from the case, and the trim steps and group phases from the record. It then
makes these checks.

========================== ========================================================================
Check                      Rule
========================== ========================================================================
Raw codes                  every event pairs with an edge of the selected input in the converter
                           model at the same coarse time (its base taken again after every
                           re-arm) and with the same code, unless the edge lies within 2 ps of a
                           sampling instant
Lost edges                 every edge of the selected input that the holdoff qualifies reaches the
                           boundary, except from 2 us before a halt to 2 us after its re-arm
Tables                     one fine time per code in each generation, counted apart from 30 us
                           around each host table write, and generation 0 equal to the host table
Table shape                every entry of a generation above 0 within 8/256 of a period of the
                           centre of its code in the clock model when the generation was first used
Frames                     the sequencer replayed over the recorded events, for both beat
                           alignments: a buffer per acq_open with its generation (per re-arm and
                           swap without the engine), events of another generation, met by a hold,
                           arriving while the sequencer is not running or before its delay line
                           gives samples declined without taking a slot, closed at the trigger
                           count and taken by the swap; every received frame equals its replayed
                           buffer in every word but 8 to 10 and 15, and words 8 to 10 sit at one
                           offset per re-arm
Complete                   received sequence numbers follow each other; every buffer swapped more
                           than 400 us before the end reaches the host, unless a halt other than
                           an engine retrim follows its swap within 100 us and aborts its merge
Hit rule                   SAMPLE_LATENCY[29] set exactly when [28] is set and [27:24] reads 4,
                           and [28:24] equal to the recorded measurement; CAL_SPOILED[16] one of
                           the rules in force from the epoch on, once a round was judged or spoiled
Spoiled rounds             with the engine enabled, CAL_SPOILED[15:0] unchanged from the epoch to
                           the end when the converter model holds no word of two rises on either
                           input; when every stretch of 2^k counted hits holds one on each input
                           that completes a round (k as written, at most 16) and no host write
                           stops the engine, CAL_SPOILED raised and CAL_ROUNDS unchanged
========================== ========================================================================

The coarse base of a segment is the offset that pairs the most of its first
200 events with an edge of the same code 50 to 400 ns before them. The replay
takes each window's samples at the model's coarse time of the paired edge, so
a base one edge off moves every window of the segment. Where the codes repeat,
several offsets can pair equally many events. In ``cal_sweep_a`` every event
of some sweep steps shows one code, and the ``even`` phases give that code to
every eighth pulse, so offsets 32 capture cycles apart tie. The check then
takes the offset whose events trail their edges by the event path latency of
the segments with a single best offset, within one core cycle, and fails when
not exactly one offset does.

An event reaches the sequencer's decision two core cycles after the boundary
shows it, and the replay places it against the buffer boundaries with that
delay. The replay reads the sequencer's running and delayed_valid signals from
the record, because events are declined while both buffers are cleared after a
re-arm and until the delay line refills. A decline in the cycle of a swap stays
with the closed buffer. The recovered flag is expected on the first frame
swapped after a re-arm with acq_recovery high. A buffer counts declines from
the cycle after acq_rearm and takes its generation at acq_open. An event that arrives while cal_hold is high and the active buffer
holds no trigger is replayed as held, although the core may still accept it
while a merge or frame is in progress. The settings that the replay uses are
those written before the epoch, and a case has one epoch.

The check was seen to fail on a flipped payload bit of a received frame, on a
clock offset of 40 ps that the run did not have (raw codes) and on a CAL_ID
that the run did not write (header word 7). On the records of
``cal_fast_170_a`` and ``cal_drift_short_a`` run on the RTL of commit 9c00b53,
it failed on CAL_SPOILED left at its value from before the epoch, on one
spoiled round added, on SAMPLE_LATENCY[29] cleared and on CAL_SPOILED[16]
cleared, each written into a copy of the record. On the record of
``cal_sweep_a`` run on the RTL of commit 995c60a, it failed on a flipped
payload bit of frames 4 and 12, on the events of one sweep step moved 60 ns
later (no offset at the event path latency) and on frame 4 left out with the
later sequence numbers closed up.

The converter model follows the capture cells of ets_tdc
(``model.expand_cal.convert``). Each cell samples at its phase plus the skew
of its clock, and group b's cells add the group offset, its ramp and the trim
steps. The A cells of a word sample its own capture period, and the B cells
sample the PLL B period that the alignment rule of the tap retimer joins to
it under the group phase m in force. The check takes m from the record, the
expander from the clocks of the epoch with ``model.retiming.phase_codes``,
and the expander refuses a histogram expectation where the codes that m may
read differ in hit rule or alignment. While no measurement is in force the
model gives no hit. The words are decoded by ``model.retiming.convert_words``
under the rule in force (the full rule at m = 4, the PLL A rule otherwise),
which gives each word's raw code, whether the histograms count it and
whether it is spoiled. Far from the calibrated offset the thermometer is
scrambled and the model gives the RTL's codes, not the nominal ones.
``cal_offset_sign_a`` shows the model and the knob with the engine off: all
32 histogram counts read by the host equal the model's.

Random phases make the code counts of a round binomial, so a round of 2^k
edges passes the 10 % test of the engine reliably only from k = 14. The
``even`` phases of ``trig_uncorrelated`` follow the van der Corput sequence,
under which any 2^k consecutive edges put one phase in every 2^-k of the
period, so each code of a round and of either half is within one count of its
width and rounds at k = 8 pass. Such a stream is uncorrelated with the sample
clock in the sense that the engine tests.

========================================== ===================================================================
Command                                    Action
========================================== ===================================================================
``calibration keep`` or ``off``            marks a calibration case; ``off`` writes CAL_CONTROL = 0 before
                                           the epoch, ``keep`` leaves the engine as the case sets it
``clock_offset PS``                        group b PS later than its nominal phase, before the epoch
``clock_skew J PS``                        capture clock J (1 to 7) PS late against cap_clk[0], before the
                                           epoch
``clock_drift RATE START STOP``            group b moves RATE ps per us from START to STOP ns after the
                                           epoch, then stays
``trig_uncorrelated SEED IN FIRST``        COUNT pulses of WIDTH ps on input IN, pulse k at FIRST ns +
``COUNT PERIOD WIDTH random|even``         k PERIOD ps + a phase in one capture period, kept 3 ps from the
                                           instants; PERIOD at least 25,000 ps (40 M/s)
``trig_locked IN FIRST COUNT PERIOD``      pulses at a whole number of capture periods and a fixed phase
``WIDTH PHASE``
``trig_slipping IN FIRST COUNT PERIOD``    pulses that slip P capture periods per 2^K pulses
``WIDTH P K``
``trig_periodic IN FIRST COUNT PERIOD``    COUNT pulses of WIDTH ps on input IN, pulse k at FIRST ns + k
``WIDTH``                                  PERIOD ps to the nearest ps; PERIOD may be shorter than the
                                           capture period, and pulse and gap are at least 1,000 ps
``hist_expect``                            expects HIST_0 and HIST_1 at ``end`` as the converter model counts
                                           them, with HIST_CONTROL enabled before the epoch
``check_group PS``                         group b within PS of its nominal phase, measured at cap_clk[0]
                                           and cap_clk[4]
``check_field ADDR LSB WIDTH LOW HIGH``    register field between LOW and HIGH
``wait_field ADDR LSB WIDTH MIN US``       polls every 5 us until the field reaches MIN, failing after US
``wait_reg ADDR DATA MASK US``             polls every 2 us until the register equals DATA under MASK
``wait_change ADDR LSB WIDTH US``          polls every 5 us until the field differs from its first read
========================================== ===================================================================

When a case enables the histogram through HIST_CONTROL, the expected file
lists each selected edge that the histogram counts other than once as
``hist_edge IN TIME COUNT`` (TIME in ps after the epoch). The converter model
counts the hits that the hit rule in force keeps. Under the full rule at the
nominal group phase every pulse of 1 ns and more is counted once. Under the
PLL A rule a 1 ns pulse that covers no PLL A instant is listed with count 0.
No pulse is listed with count 2. The histogram check adds COUNT - 1 for every
listed edge after the enable to the edges sent. A calibration case judges the
edges at the clocks of the epoch, because the engine's retrims are known only
after the run.

Two selected edges in one capture period give the converter one hit, so
TRIG_EDGES counts a train faster than the capture clock fewer times than it
is sent. For an input whose edges come closer than two capture periods, the
expander gives the model's count as ``found_edges IN COUNT`` when it differs
from the edges sent, and the trigger accounting takes it in their place.

A ``reg`` write of CLOCK_TRIM in a calibration case halts and re-arms like
``trim``, and so does every retrim by the engine (cal_trim_valid), which the
testbench counts apart from losses. A frame flagged recovered after a retrim
by the engine fails the run. The histogram check of a HIST_CONTROL write
lapses when the host enables the engine again, because the engine then drives
the histogram.

Routed capture cells
~~~~~~~~~~~~~~~~~~~~

The cases of ``tests/cases/retime`` run on a build of their own,
``build/tb_retime``, made with ``TB_CELL_DELAYS`` (``make sim-retime``). Only
that build has the delay hook of ets_tdc: each converter (parameter INDEX, 0
and 1 for the trigger inputs and 2 for the bit clock phase) passes cell j to
its retiming registers through a transport delay of
``tb.cell_delay_ps[INDEX][j]`` ps, 0 unless a case sets it. Synthesis and
the other builds never define it, so they see the RTL that is synthesized.

A ``cell_delay`` line gives a PLL B cell its route, from its clock edge to
the D pin of its retiming register (clock to Q plus wire), and that
register's setup and hold. At every edge of the cell's clock the testbench
places the arrival against the edges that may retime the cell: the
cap_clk[0] edge of release 1.1 (rising for cells 4 to 7, falling for 12 to
15) and both edges of cap_clk[4], on which release 1.2 retimes the PLL B
cells within their group. An arrival inside a window from setup before such
an edge to hold after it is moved 1 ps outside the window, before or after
it with equal chance per edge, so the register takes the new sample or the
previous one. Windows that overlap are taken as one. The draws come from a
generator of their own with a fixed seed, so a run repeats exactly. Note that
at the trims where a cap_clk[4] edge lies within setup and hold of a
cap_clk[0] edge, an arrival that only the other register would see is drawn
as well, so those trims are emulated more harshly than the routes give.

The figures are in ``tests/cases/retime/routed_cells_A_1.txt``, which
``tests/cases/retime/make_cell_delays.py`` writes from a routed run folder of
``make full``, here run A_1 (image A, committed seed) of commit 1ad0784. The
route is nextpnr's maximum figure in the run's SDF: clock to Q of the cell
flip-flop (395 ps) and the wire to the retiming register, which must agree
with the run's crossing list. Setup and hold are the SDF figures of the
retiming register at the maximum, 0 and 231 ps. The untrimmed group offset is
that of ``flow/group_offset.py`` for the run, 2,260 ps at the maximum
figures and 797 ps at the minimum. The generator prints every cell's slack
at trim 0 and the cells off their intended edge at every trim index.

================= ============ ===========================================================
Converter         Route, ps    Closest to its retiming edge at trim 0, maximum figures
================= ============ ===========================================================
input 0           775 to 1,138 cell 15, 272 ps before its falling edge; cell 7, 342 ps before
                               its rising edge
input 1           778 to 1,153 cell 15, 329 ps; cell 7, 478 ps
bit clock phase   1,199 to     cell 15, 57 ps before its edge; cell 7 arrives 457 ps after its
                  1,716        edge, past the hold, and is taken a cycle late
================= ============ ===========================================================

So in this emulation no trigger input cell sits at its retiming edge at trim
0. A cell of a trigger input is inside its window or a cycle late at trim
indices 7 to 62 (56 of 160), which a sweep from trim 0 visits at n = 10 to
60, six of its 16 steps. The bit clock phase converter has a cell off its
edge at 74 of the 160 indices, trim 0 among them.

In a case with ``cell_delays``, ``check_cal.py`` takes the codes of events
timed by the host table (generation 0), which come before the engine's first
table and may hold misretimed cells, as the converter gave them. They place
the events in the replay of the sequencer, and the log counts how many of
them differ from the ideal retiming of the converter model. From the first
event of an engine table on, every event must match the model, every
qualified edge must reach the boundary, and every frame of a generation above
0 is compared with the replay. The check fails when no event was timed by an
engine table or no received frame follows the first table.

``retime/power_up_routed_a`` runs at k = 8, the smallest k of the test
build. Its sweep from trim 0 takes 17 retrims, each of which waits for a
buffer swap, so the case simulates about 2.5 ms and takes about 7.5 minutes
of wall time at k 8 (``runs/sim/retime_cases.rst``), where a round of both
inputs lasts about 8 us against a frame interval of 64 us. Its pulses are 3
ns wide. At the untrimmed offset the
falling edges of wider pulses fill codes 7 and 15, and the converter model of
``model/expand_cal.py`` then gives 8 ns pulses a sweep condition in about one
round in ten at k 8 only by chance (4 \|D\| about 0.94 N, so never at k 16),
and pulses of 1.25 ns, the shortest that the specification allows, none at
all. With 3 ns pulses every round at trim 0 opens the sweep (round counts in
``runs/sim/retime_cases.rst``).

``retime/power_up_in_window_a`` starts nine trim units later, where the
random windows of cells 7 and 15 keep every round of the release 1.1 RTL
short of the sweep condition. Note that the converter model with ideal
retiming meets the sweep condition there in only about one round in 20 at
k 8, so the pass of a retimer that decodes ideally rests on the noise of
k 8 rounds as well. At the k of the images the sweep may not open at this
offset with any retiming, and the case then shows the sweep condition, not
the retiming.

=========================== ================================================================
Command                     Action
=========================== ================================================================
``cell_delays FILE``        before the epoch: every PLL B cell that FILE (named from the
                            repository root) lists gets its route, setup and hold, sent to
                            the testbench as ``cell_delay CONVERTER CELL ROUTE SETUP HOLD``
``cell_window IN J MIN``    fails unless at least MIN level changes of cell J of converter
                            IN have so far arrived inside a window of its release 1.1
                            retiming edge, and both ways were taken
=========================== ================================================================

Commands
--------

========================== ================================================================
Command                    Action
========================== ================================================================
``make sim``               builds both variants and runs every ``tests/cases/*.case``,
                           four at a time (``TB_JOBS``, twelve in CI), failing if any case
                           fails, and the cases of ``make sim-fail`` and
                           ``make sim-retime``, beside them under ``make -j``
``make sim-fail``          runs ``tests/cases/fail/*.case``, each of which must fail with the
                           message that its ``# fails with:`` line gives
``make sim-full``          runs ``tests/cases/full/*.case``, the full-rate runs, and
                           ``tests/cases/full/retime/*.case`` on the build of
                           ``make sim-retime``, outside CI
``make sim-rearm``         builds both variants with ``TB_HARDWARE_TIMES`` in
                           ``build/sim_rearm/`` and runs ``tests/cases/rearm/*.case``,
                           outside CI
``make coverage``          builds with line coverage, runs every case and reports the line
                           coverage of ``rtl/`` against the 90 % target, failing below it
``make sim-netlist``       runs the synth stages of the checkout (``make synth``, which redoes
                           only a stage whose inputs changed), writes each image's netlist
                           as Verilog and runs ``smoke_a`` and ``smoke_b`` on them with the
                           installed ECP5 cell models
``make sim-4state``        runs ets_top in Icarus and fails if any control output is
                           unknown in 500 ref_clk samples taken from 60 us on
``make sim-retime``        builds variant A with ``TB_CELL_DELAYS`` in
                           ``build/tb_retime/`` and runs ``tests/cases/retime/*.case``
========================== ================================================================

Builds and logs go to ``build/tb/``. A run of one case by hand:

.. code-block:: sh

   python -m model.expand tests/cases/basic_a.case --out build/tb/runs/basic_a
   build/tb/a/sim +stimulus=build/tb/runs/basic_a/stimulus.txt \
     +expected=build/tb/runs/basic_a/expected.txt +case=basic_a

``+timeout_us=N`` sets the time-out in simulated microseconds (3,000 by
default, 4,000 in ``make sim`` and ``make coverage``). For diagnosis, ``+trace_registers`` prints every register access,
``+trace_events`` prints every boundary event with its coarse time counted
from the epoch, ``+trace_link`` prints every ring commit and stream start, ``+received=FILE`` writes every received frame in the format
of the expected file (``run_cases.py`` puts it beside the log), and
``+dump=FILE`` writes a waveform from a build made with ``--trace``. ``+finish_on_fail`` ends a failing run with ``$finish`` instead of
``$fatal``, so that a coverage run still writes its counts; the log keeps
the ``FAIL`` line, and ``run_cases.py`` judges a case by its log. It prints
each verdict as its case ends and writes it to ``verdict.txt`` beside the log,
so a run that is stopped early still shows which cases ended.

The split of each case's wall time into the expander, the simulator and
``check_cal.py`` goes to ``stages.txt`` beside the verdict.

``make sim`` and ``make coverage`` start the cases in the order of
``tests/tb/case_times.txt``, longest first, and a case that the table does
not list starts ahead of all. Started in name order, a run of twelve jobs
could leave a case of two minutes to run alone at the end. The table holds
the wall seconds of each case from a run of twelve jobs and is written by
``run_cases.py --record-times FILE``. Only the order depends on it, so a stale
table costs time and never a verdict. The simulator takes 98 % of the case
time (``runs/ci/clean_checkout.rst``), so no case waits less or checks less
for the sake of CI time.

``tests/tb/compare_checks.py`` runs the expander and ``check_cal.py`` of
another revision and of the tree on the outputs of a saved run and fails if
any stimulus, expected file or check output differs. It is used before any
change to the calibration model or the check that is meant to change speed
only:

.. code-block:: sh

   python3 tests/tb/compare_checks.py build/tb/runs --reference a610780 tests/cases/*.case

Cases
-----

Every case writes all the settings it depends on. Cases whose point lies in
the shell alone (a PLL lock loss of B or D, a capture or bit reset) are run
on variant A only, because the shell netlist is the same in both images.

======================== ===================================================================
Case                     What it shows
======================== ===================================================================
basic_a, basic_b         two frames of eight triggers at random phases with 400 ns of
                         jitter, windows apart, then a 16-bit SPI transfer to the ADC (A)
                         or front end (B); basic_b runs usb_clk 200 ppm fast
overlap_a, overlap_b     triggers closer than a window, so two windows of a channel
                         overlap; overlap_a runs usb_clk 300 ppm slow
declined_a, declined_b   a third trigger while two windows are open is declined and
                         counted in the header and in DECLINED_TOTAL
slot_reuse_a, _b         a third trigger swept in 6.25 ns steps across the end of the
                         first window's writes; offsets whose outcome depends on the beat
                         alignment of the epoch are left out
count_interval_a, _b     two triggers a frame and a 200 us FRAME_INTERVAL, so the triggers
                         after the count are declined until the swap
toggle_a, toggle_b       a 100 MHz toggle on the unselected input, then on the selected
                         input at the minimum holdoff; accepted, declined and suppressed
                         add up to the edges sent
calibration_a, _b        both calibration tables loaded with non-default entries, then 64
                         edges at one per capture cycle; the histogram total equals the
                         model's counted hits, which under the full rule take every pulse
                         including those of 1 ns, and the frames use the new table
lock_loss_{a,b,c,d}_a    lock loss of one PLL with non-default settings loaded and four
                         triggers in the buffer, which is discarded; settings and tables
                         read back, re-arm within 1 ms, then a new epoch and a frame
                         flagged recovered
lock_loss_a_b, _c_b      the same for PLLs A and C in variant B
reset_{cap,bit}_a        reset of the capture or bit domain alone before the first trigger,
                         with register reads across the release, and the recovery that
                         follows
reset_core_a, _b         reset of the core domain alone between frames; the settings are
                         replayed and read back, and the next frame has sequence number 0
                         and the recovered flag
reset_{sdram,usb}_x      reset of one domain alone between frames, in both variants
host_stall_a, _b         the host takes no data for 60 us while a frame is sent
usb_clock_cut_a, _b      usb_clk stopped for 30 us after byte 101 of the first frame packet
                         (3,112 bytes in A, 1,576 in B): the rest of that packet as zero
                         bytes, the status packet of HEALTH_STICKY[6], then the next frame on
                         a packet boundary, compared with the model
run_counters_a, _b       a first run that counts five edges, one suppressed by the holdoff and
                         one declined in the core, then ACQ_CONTROL set to 0 and back to 1:
                         TRIG_EDGES, TRIG_SUPPRESSED, TRIG_DECLINED, ACCEPTED_TOTAL and
                         DECLINED_TOTAL read 0, and a trigger of the second run closes the
                         buffer that the first one left into a frame that matches
relock_a, relock_b       BITCLK_REFERENCE set for an ADC delay of 6,000 ps, the delay moved
                         to 6,400 ps across the cycle boundary and PLL A relocked; the
                         latency must not step, and HEALTH_STICKY[8], cleared once the
                         reference is measured, stays clear
mask_a, mask_b           mask limits on the last columns of the last channel and the first
                         of channel 0, a counter clear and a limit change between frames,
                         and the counters read across the channel wrap at the end
smoke_a                  one frame of four triggers, for the netlist run
halt_access_a, _b        a write one core cycle before a core reset (aborted, the replay
                         restores the stored value), a read one cycle before one (refused), a
                         write 80 cycles before one (acknowledged, stored and replayed) and a
                         write one cycle before a PLL B lock loss (acknowledged); after each
                         recovery a write and a read in the first cycles after acq_rearm
halt_access_pll_a, _b    requests just before a loss of PLL C or PLL A, which stop
                         core_clk: a write one cycle before (aborted), a read one cycle
                         before (refused) and a write 80 cycles before (acknowledged)
reg_timeout_a, _b        a read with the acknowledge of each unit held low (A) or of the
                         core (B) is answered with code 4, and the next read goes through
train_skew_a, _b         every data lane skewed, to 0.4 bit late (A) or early (B), trained
                         with the pattern words at their write and after a loss of PLL B (A)
                         or D (B); lanes placed on their own eyes, two late lanes of B
                         (8 and 14) clamped at tap 0 and reported, yet passing their check,
                         so both trainings pass and the frame matches
train_edge_lane_a        one lane 0.4 bit late, trained with the pattern words, again after a
                         loss of PLL B, and the bit clocks stepped 500 ps earlier after the
                         first frame; every frame matches
train_write_a            the pattern words written after power-up: the TRAIN_PATTERN write
                         is a loss of frame lock (HEALTH_STICKY[5] and [7], the settings
                         replayed, the first frame flagged recovered)
fail/edge_lane_nowords_a train_edge_lane_a without the pattern words, so the lane keeps its
                         frame lane's tap and the second frame must not match
train_spi_a              SPI starts in the training at the pattern words' write and in the
                         recovery after a loss of PLL B, refused with code 3
train_nowords_a          words stored without TRAIN_PATTERN[31]: release 1.0 placement,
                         TRAIN_STATUS[24], no test pattern, at power-up and after a loss
train_stuck_a            data lane 9 held high and a retrain command after a frame: four
                         failed trainings in a row, the fault with frame lock down and the
                         registers readable, twelve retries 100 us apart counted to the
                         saturation at 15, six triggers in the fault and no frame; the
                         lane freed, the next retry passes, the fault and the count clear,
                         and the next frame matches
train_far_lane_a         data lane 14 0.6 bit (1,875 ps) late with the frame lanes near tap
                         30, so its setting lies near tap 80 on the neighbouring bit: the
                         pattern words' training fails four times, the fault holds, three
                         retries follow, and eight triggers give no frame, ACCEPTED_TOTAL 0
train_retry_once_a       data lane 20 held low through the first training after a loss of
                         PLL B and freed as the repeat starts: no re-arm before the repeat,
                         no fault, the count clear, and the next frame matches
train_retrain_a          data lane 3 held high: in the fault a retrain command fails at once
                         (count 7, fault kept) and the next retry follows 100 us after its
                         start; a retrain with the lane freed then passes, clears the fault
                         and the count, and the next frame matches
train_count_kept_a       data lane 11 held high: a retrain command at a count of 2 during the
                         immediate retries keeps the count, its training counts 3 and the
                         fault follows at 4; in a second recovery a loss of PLL B at a count
                         of 2 clears it, the first failed training after it counts 1 and the
                         fault returns at 4; each fault ends with a passing retrain and a
                         frame that matches
train_loss_fault_a       data lane 5 held high: a loss of PLL B in the fault clears the count,
                         and four failed trainings in a row raise the fault again at 4; a
                         second loss, during which the lane is freed, ends the fault and
                         acquisition re-arms within 1 ms of the release
lock_timeout_{a,b,c}_a   PLL A, B or C held unlocked past its time-outs and fault flag,
                         then released; B with LOCK_TIMEOUT 20 us and RETRY_LIMIT 3, C with
                         5 and 0 (acting as 16 us and 1), A with 32 us
lock_second_a, _c_b      PLL B and D (A) or C (B) locking on the second attempt after a loss
full/rate_a              1 M triggers/s without a pause, 625 to a frame of 1,024 columns, the
                         host draining 40 MB/s
full/rate_b              0.5 M triggers/s without a pause, 157 to a frame of 1,024 columns,
                         the host draining 40 MB/s
rearm/rearm_a, _b        the rated trigger rate, 200 (A) or 100 (B) triggers to a frame of
                         128 columns, and a loss of PLL A, B, C, D and frame lock in turn
                         while the open buffer holds 120 (A) or 60 (B) triggers, each for
                         20 us and recovered before the next, with the hardware times
rearm/rearm_retry_a      with the hardware times, a loss of PLL A while the buffer holds 120
                         triggers, with data lane 17 held through one failed training after
                         the relock, then through three (the TRAIN_RETRY_LIMIT repeats):
                         re-arm within 1 ms of the lock's return, the count clear, every
                         frame compared
rearm/rearm_train_a, _b  rearm_a and _b with the pattern words stored, data lanes skewed
                         from 0.16 bit early to 0.37 bit late and the bit clocks 750 ps
                         ahead, so that every recovery trains with the test pattern; lane
                         placement checked after the first training and at the end
======================== ===================================================================

The calibration cases and the k that each uses follow. k = 16 is the reset
value of CAL_CONTROL, and the cases that set a lower k write CAL_CONTROL
before the epoch, first 0 and then the enable with k. The engine sets up its
rounds with k = 16 as soon as acquisition is up and takes a new k only for
the next round, which at k = 16 would wait for 2^16 edges. Group b offsets are against the nominal 90 degrees.

=========================== ==== ================================================================
Case                        k    What it shows
=========================== ==== ================================================================
cal_offset_sign_a           off  group b 100 ps late and two clocks skewed, engine off: the host
                                 histogram of both inputs equals the converter model's, codes 3
                                 and 11 wider and 7 and 15 narrower
cal_formula_a               10   group b 150 ps late from trim 0, acquisition off: one retrim to
                                 n = 156 (CLOCK_TRIM 0x27), then a table loaded at once
cal_threshold_a             12   group b 26 ps late: rounds measure about 26 ps, below the 30 ps
                                 retrim threshold, so a table and no retrim
cal_threshold_retrim_a      12   group b 34 ps late: a round measures 34 to 35 ps, above the
                                 threshold, so one retrim to n = 159 and then a table at -5 ps
cal_sweep_a                 10   group b 410 ps late from trim 0 empties codes 7 and 15: the
                                 power-up grant starts a sweep, which ends at n = 150 (0x223)
                                 with a table, while acquisition takes one trigger a
                                 microsecond on input 0, so the check pairs the events of every
                                 sweep step with the model at the m that the step measured and
                                 compares every frame
full/cal_power_up_formula_a 16   the formula case with the engine at its reset values and no host
                                 write at all, edges on both inputs
full/cal_power_up_sweep_a   16   the sweep case with the engine at its reset values and no host
                                 write at all
cal_drift_250_a, _b         8    group b drifts 250 ps late over 1.25 ms of acquisition at the
                                 rated trigger rate: retrims at swaps, within 40 ps at the end,
                                 every frame compared with its generation's table
cal_drift_500_a, _b         8    the same with 500 ps, and in B 4 M/s of uncorrelated edges on
                                 input 1, so that a round follows the last retrim
cal_drift_short_a, _b       8    cal_drift_250_a and cal_drift_500_b with pulses of 1.7 ns, the
                                 shortest that the histograms take under the full rule: the full
                                 rule in force throughout, no round spoiled, retrims at swaps,
                                 within 40 ps at the end, every frame compared. Fail under the
                                 PLL A rule of release 1.2
cal_fast_170_a              8    170 MHz at 50 % duty on both inputs, group b 60 ps late: every
                                 round spoiled under the full rule, none passed or held, no
                                 retrim, trim, host table and generation 0 kept, and the frames
                                 of the edges that a holdoff of 64 cycles qualifies compared
cal_locked_a                8    a trigger locked to the sample clock at the rated rate: every
                                 round held, no retrim, generation 0 and the host table kept
cal_slipping_a              8    a trigger slipping 2.3 periods per round: the same
cal_retrim_kept_a           10   a retrim (group b steps 120 ps late) with the engine's own table
                                 in force at 32 M/s: generation and table kept and restored over
                                 the replayed host table, one retrim to n = 157 (0x126)
cal_lossb_kept_a            10   a PLL B loss of 20 us in mid-round with the engine's own table in
                                 force: no retrim, no held round, generation and table kept
cal_stop_{trim,table,hist}  10   a host write of CLOCK_TRIM, CAL_TABLE_0 or HIST_CONTROL while a
_retrim_a                        retrim request waits for the swap of a 1,000-trigger buffer:
                                 engine off, cause 1, 2 or 3, request cancelled and counted,
                                 frames of generation 0 go on
cal_stop_{trim,table,hist}  10   the same while a shadow table waits for that swap: the shadow
_shadow_a                        is never loaded
cal_hist_clear_a            10   a host histogram clear in mid-round: engine off with cause 3;
                                 enabled again, it loads a new generation from exact rounds
cal_holdoff_a               10   a holdoff of 32 cycles under 32 M/s edges: rounds end at the
                                 histogram's own total, tables match the code centres
cal_swap_burst_a, _b        10   a table armed while the first buffer waits out FRAME_INTERVAL
                                 and loaded at the next swap under a 40 M/s burst: no event of
                                 the old table in the new buffer
cal_sweep_stop_a            8    five locked phases on input 0 fill codes 0, 1, 2, 4 and 5, so the
                                 first round opens a sweep and step 1 retrims to n = 10. Clearing
                                 auto-retrim during the step's round ends the sweep at that round
                                 with CAL_STATUS[3] and [4] clear, and no step follows once
                                 auto-retrim is set again
cal_far_trim_latency_a, _b  off  the bit clock 263.7 sixteenths after its encode edge, no valid
                                 BITCLK_REFERENCE, a frame at trim 0, then a host CLOCK_TRIM of
                                 n = 50 (group b 1.95 ns late): SAMPLE_LATENCY reads a delay of
                                 263 or 264 and latency 25 at both trims, HEALTH_STICKY[8] stays
                                 clear, and the frames after the re-arm match the replay
retime/power_up_routed_a    8    trim 0 with the routed cell delays of run A_1 and group b at its
                                 untrimmed offset (2,260 ps), 3 ns pulses at 20 M/s on both inputs
                                 and acquisition running: the power-up sweep passes six steps with
                                 trigger cells in their retiming window or a cycle late (cells 7
                                 and 15 of input 0 taken either way at n = 10), ends within 40 ps
                                 with a table, and the frames after it match the model
retime/power_up_in_window_a 8    the same started with group b at 2,611.6 ps (trim index 9 of run
                                 A_1), where cells 7 and 15 of input 0 and 15 of input 1 sit in
                                 their release 1.1 window: a sweep, a table within 40 ps and the
                                 frames after it. Fails on the release 1.1 RTL, where every round
                                 is held short of the sweep condition and no table is loaded
full/retime/                16   power_up_in_window_a at the reset value of k, with 3.4 M edges
power_up_in_window_k16_a         per input 25 ns apart, the table awaited for 90 ms
                                 (``make sim-full``)
=========================== ==== ================================================================

The engine counts rounds on both inputs, each finishing on its own edges, so
the cases that need its rounds without acquisition send uncorrelated edges to
both inputs, and the register checks take counts of rounds as ranges.

The relock cases clear HEALTH_STICKY[8] before the lock loss, because at
d = 6,000 ps the measurement taken before BITCLK_REFERENCE is written lies
at its wrap, and the change to the unwrapped value sets the bit.

The full-rate runs send triggers at the rated rate from the first to the
last, and the trigger count closes a buffer every 625 us (A) or 314 us (B).
A frame packet takes 615.4 us (A) or 308.2 us (B) at 40 MB/s, so the frames
follow each other on the link with a few microseconds between them, and the
next trigger after a closing one lands in the new buffer. FRAME_INTERVAL is
set to the link time of one frame, shorter than the trigger count takes, so
it never holds a swap back.

The expander refuses an edge within 20 us of a lock loss, a reset or a
register write, so the resets in these cases meet register traffic, the
sample stream and refresh, but no trigger.

Tap retimer unit testbench
--------------------------

``tests/unit/retime/tb_retime.sv`` (``make unit-retime``, Verilator with
``TB_CELL_DELAYS``) runs ets_group_phase and two ets_tdc on one pad, one
decoding rising and one falling edges, with ideal PLL A clocks and a PLL B
group whose phase it sets at every relock. It relocks PLL B 240 times: at the
16 steps of 390.625 ps, at each of them again 0.5 ps later, at the 160 trim
units of 39.0625 ps, and at 48 phases 3 ps either side of the instants and
around the 12/16 boundary. Each relock draws new cell delays through
``tb.cell_delay_ps``, either none, each cell 30 to 120 ps short of its
retiming edge, or random up to that. Some relocks also assert the capture
reset, and pad edges keep arriving while the group is unlocked and measured.

After every relock the testbench checks that m is within 1/16 of the group
phase. From the cycle in which the measurement is in force it compares every
joined word with a model that samples the pad at each cell's instant and
places the B cells by the alignment rule, and every hit, code and coarse time
with the decoder's answer on those words. Before that cycle no hit may
leave either converter. The run of commit 51e209b checked 11,914 words and
2,982 rising and 3,098 falling hits, with a worst measurement error of 1/16.
On commit f35694e, with the padding of m = 12 and 13 removed from the tap
table, or with the hit gating removed, the testbench failed.

``tests/unit/retime/tb_group_phase.sv`` (also run by ``make unit-retime``)
drives ets_group_phase alone, with PLL B relocked at every 1/64 of a
sixteenth and every 1 ps within 24 ps of each sixteenth, under five sets of
per-clock offsets within 10 ps (none, the 20 ps in-group spread alternating
by clock index, two ramps and a 20 ps A-to-B split). It checks that valid
falls with the lock, rises within 52 cycles, and that m is within 1/16 of
the group phase plus the widest A-to-B offset of the set. The run of commit
f30b4e3 saw valid after 51 cycles at every phase and a worst error of 1/16
plus 20 ps (1.0512 sixteenths) with the alternating and ramp sets, and
failed with cap_clk[5] and cap_clk[6] swapped (``TB_SWAP_B_CLOCKS``).

Histogram hit rule unit testbench
---------------------------------

``tests/unit/hist/tb_hist.sv`` (``make unit-hist``, Verilator with
``TB_CELL_DELAYS``) runs ets_group_phase and four ets_tdc with the clocks of
tb_retime. Pad 0 idles low and pad 1 high, and each pad feeds one converter
that decodes rising edges and one that decodes falling edges, so every
stimulus is seen in both polarities. ``tests/unit/hist/run.sh [BUILD_DIR]
[RTL_ROOT] [MODEL_ROOT]`` takes the RTL and the model from any two trees,
this checkout by default.

Each cell reaches its retiming register through a routed figure. The PLL B
cells of inputs 0 and 1 take their routes from
``tests/cases/retime/routed_cells_A_1.txt`` (775 to 1,153 ps), and the PLL A
cells, which that file does not list, the ``data_max_ps`` of
``tests/cases/retiming/tap/A`` (950 to 1,052 ps). Every route lies between
the hold of its cell's own edge and the setup of its retiming edge, at least
13/16 of a period later, so no cell is misretimed at any group offset, and
``check_hist.py delays`` refuses a figure outside that window.

PLL B is relocked at each of the 160 trim offsets (39.0625 ps steps from the
nominal 4/16). The testbench waits until the measurement is in force and 64
more cycles, and then runs a window of stimulus with the measured m. The
toggle samplers have a hold of 232 ps in the hardware, which lets it read a
second code near each sixteenth, while ideal flip-flops never do. At every
offset where ``model.retiming.phase_codes`` allows such a code, a further
window gives it to the converters' group_phase input in place of the
measured m, so m = 4 also runs at trim units 10 to 15, where a PLL B instant
has passed its PLL A neighbour. The reference code is 4, the m read at the
calibrated offset when the toggles reach their samplers at their clock
edges.

Each window drives both pads at once, at independent random phases. Every
pad edge is kept at least 10 ps from every sampling instant of both groups.

=========================== ================================ =================== ===============
Stimulus                    Width                            Low time            Count
=========================== ================================ =================== ===============
single pulses               1.7 to 8 ns, half of them within 1.7 to 14.2 ns      60 per pad
                            600 ps of 1.7 ns
narrow pulses               150 ps to 1.7 ns                 150 ps to 1.7 ns    150 per pad
trains at 161, 165, 170     50 % duty                                            about 200
and 200 MHz                                                                      capture periods
                                                                                 each
=========================== ================================ =================== ===============

The shortest width is SHORTEST_HISTOGRAM_PULSE_PS of ``model.trim_map``
(1.7 ns), which ``run.sh`` reads from the model and passes to the
testbench. The narrow pulses are below every width
that the specification supports and stand for glitches and much faster
triggers. Only they can put two rises within four instants, because the
smoothing needs two instants of each level.

The log holds every cap_clk[0] and PLL B edge of a window, every pad edge,
the outputs of each cycle in which hit, counted or spoiled is set, and each
change of rule. ``check_hist.py compare`` takes each cell's level at its
sampling instant, joins each PLL B period to a word by the alignment rule
with the m that the converters were given, applies the polarity and decodes
the words of every window with ``model.retiming.convert_words``, the full
rule being in force when m is valid and equal to the reference. Hits leave a
fixed number of cycles after their word, found from their coarse times and
codes (9 with the RTL below). Word by word, hit must equal found, and
counted, spoiled and rule must equal the model's, and every hit must carry
the model's code. No hit may leave outside the compared words, while the
pads idle or the group is relocked. A measured m must be a code that the
model gives with 1 ps windows, which covers the ties of coinciding clock
edges. Any difference fails the run, printed with the trim index, m, the
converter, the word and both values.

Run of commit 637668c (``tests/unit/hist/run.sh`` on the RTL of 368fc7a and
the model of 91fc02c, each exported with ``git archive``), 244 windows at
the 160 offsets, all four converters summed:

=========== ======= ======== ======= ======= ======= ===========
Rule        Windows Words    Found   Counted Spoiled Differences
=========== ======= ======== ======= ======= ======= ===========
full        26      100,640  93,101  93,052  9,958   0
PLL A       218     843,484  783,749 773,167 82,510  0
=========== ======= ======== ======= ======= ======= ===========

The whole suite took 59.6 s of wall time on two cores (``taskset -c 4,5``),
three Verilator builds included.

``run.sh`` then plants two faults in a copy of the RTL's ets_tdc and runs
trim units 150 to 159 and 0 to 15 (38 windows), and it fails unless the
comparison finds a difference for each. In the same run, dropping the head pair from the
full rule, so that a rise at p = 0 counts even when the word before used the
shared pair up, gave 18 differences in counted. Letting two rises within one
group of four cells no longer spoil a word gave 13 differences in spoiled.
The second fault is not seen with pulses and gaps of 1.7 ns and more.

The testbench does not drive ets_trigger, so the spoiled rounds, the rule
and m latched per round, CAL_SPOILED and SAMPLE_LATENCY[29] are not
compared here. Every sample is a point in time, so neither metastable nor
misretimed cells, nor clock spread, occur. The reference stays 4 and valid,
no capture reset comes during stimulus, and the group is relocked only
while the pads idle.
