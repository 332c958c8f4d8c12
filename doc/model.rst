Reference model
===============

The package ``model`` is a bit-exact Python model of binning and merging for
both variants, a case expander that turns a test case into the stimulus and
expected files of the testbench, an exhaustive check of the accumulator bank
schedule and a timing model of the trigger capture cells. It needs only the
standard library and numpy, and it is imported with the repository root on
``PYTHONPATH``. ``make pytest`` runs every ``tests/test_*.py``.

============================ =====================================================
Module                       Content
============================ =====================================================
``model.variant``            sizes of variant A and B, common constants
``model.binning``            gain and offset, trigger time to bin, bin records,
                             a buffer of bins
``model.frame``              columns, mean, header, checksum, word order
``model.sequencer``          window start beat, slot reservation, decline rules
``model.waveform``           ADC waveform of the stimulus language
``model.stimulus``           case parser and generator lines
``model.registers``          register classes and reset values
``model.expand``             case expander (``python -m model.expand``)
``model.schedule``           bank schedule check (``python -m model.schedule``)
``model.capture``            capture timing model (``python -m model.capture``)
``model.calibration``        calibration engine arithmetic, vectors and statistics
                             (``doc/calibration.rst``)
``model.selfcal``            the engine's procedure on routed capture delays
                             (``make selfcal``)
``model.retiming``           words as the routed retiming delivers them, from
                             trigger pulses, the group phase code and the
                             histogram hits and spoiled words of the hit rule
                             in force
``model.trim_map``           the engine from every trim index on the routed
                             retiming (``make trim-map``, ``make full``)
``model.expand_cal``         calibration cases: clock knobs, trigger generators,
                             converter model with its counted histogram hits
``model.expand_recovery``    training, lock time-out and register time-out cases
============================ =====================================================

Binning and merging
-------------------

The model follows the binning, bin record, column and frame definitions of
the interface manual exactly. A buffer keeps sum, count, minimum and maximum
per bin and channel, and ``Buffer.record`` packs them into the 72-bit slot,
with the all-zero cleared record for a bin that was never written. A buffer
refuses a 65,536th window and raises an error if a 28-bit sum or a 16-bit
count would wrap. A column takes its minimum and maximum only over bins whose
count is not zero, and the mean is computed in integers as
floor((16 sum + floor(count / 2)) / count). ``Frame.core_order`` gives the
words as the core sends them (payload, then header), and ``Frame.ring_order``
gives them as the ring stores and the host receives them (header first).

Trigger decisions
-----------------

Beats are numbered by smp_stamp / 2 on the delayed stream. For an event with
window start s0 (in channel samples), the window start beat is
w0 = floor(s0 / LANES) and the lane offset is o = s0 mod LANES. A slot that is
reserved for a window is busy until beat

    w0 + 1 + SKEW_MAX + WINDOW_CYCLES - 1 + RMW_LATENCY

which is 140 beats after w0 in variant A and 268 in variant B. The core
decides every event in arrival order:

1. While run is 0 or the core is halted, the event is declined.
2. After the active buffer has accepted TRIGGER_COUNT triggers (0 acts as 1),
   every event is declined until the buffer swaps.
3. The event takes slot 0 if busy_until[0] < w0, else slot 1 if
   busy_until[1] < w0. Otherwise it is declined.

A declined event is counted in DECLINED_TOTAL and in the declined field of the
frame whose buffer is active at the time. Declined events reserve no slot. The
beat number depends on the parity of the capture cycle of the epoch, which a
case does not fix. The expander therefore decides every event for both
parities and reports an error when the two outcomes differ.

Frame timing bounds
-------------------

The model does not know the latency from a trigger edge to its decision in
the core, so it places every buffer swap in edge time. A swap in core cycle S
lies at S - L0 in edge time, where L0 is the shortest latency from a selected
edge to its decision. L0 is fixed by the pipeline, and the model takes it to
be anywhere from 0 to EVENT_LATENCY (1 us). An edge at time t is decided
between t and t + EVENT_SPREAD (50 ns) in edge time, which covers the capture
cycle, the beat alignment of the epoch and the clock crossing. An event
decided in the swap cycle is declined into the closing buffer, and a later
one goes to the next buffer.

A closed buffer swaps once it is closed, once FRAME_INTERVAL has passed since
the previous swap, and once the merge of the other buffer has emptied it.
With T_c the closing trigger edge, S_prev the bounds of the previous swap, FI
the frame interval, T the core cycle (12.5 ns) and M the merge bound, the swap
lies in edge time between

    swap_lo = max(T_c + T, S_prev_lo + (FI + 1) T)

    swap_hi = max(T_c + EVENT_SPREAD + 3 T, S_prev_hi + (FI + 1) T, S_prev_hi + M)

    M = 15 us + 10 us + 0.25 us x C

where C is the column count. The frame interval counts core cycles from the
swap cycle, so its term carries the previous bounds over without widening
them, and a run of frames paced by the trigger count or by FRAME_INTERVAL
keeps bounds about 90 ns wide over any number of frames. A trigger whose
decision may fall between swap_lo and swap_hi is an error of the case. The
merge term has no such precision, because the merge time and the back-pressure
of the ring are known only to the RTL, so a trigger that follows a swap held
by the merge must come after S_prev_hi + M.

The 15 us of M cover the delay line (6.4 us), the longest window (3.2 us) and
the event path, and 10 us cover the merge start and the commit of the header.
A 16-step divider at 80 MHz needs 0.2 us per column, and the full-rate runs
measured 214 us from swap to merge end at C = 1,024 in both variants, so the
0.25 us per column leave a quarter for back-pressure of the ring writer.

A forced close (ACQ_COMMAND[0]) is placed by its register write, known to
lie between two times w_lo and w_hi. Its closing term runs from
w_lo - EVENT_LATENCY + T to w_hi + 3 T, and the FI term is dropped from
swap_lo. Times taken from register writes and recoveries enter edge time as
upper bounds unchanged, because L0 is not negative. Before the first swap
the previous swap is taken as unknown and no later than the write that sets
run. After a recovery, a core reset or an ACQ_COMMAND discard, both buffers
are cleared and the frame interval restarts, so the previous swap is taken as
no later than the release (or the write) plus 2 M at 1,024 columns.

In time from the epoch the swap lies between swap_lo and swap_hi +
EVENT_LATENCY, and its frame is committed to the ring no later than
commit_hi = swap_hi + EVENT_LATENCY + M.

Streaming and the link
~~~~~~~~~~~~~~~~~~~~~~

When a frame is sent to the host (STREAM_CONTROL[0] set when its buffer
closes), the reader takes it once it is free, and skips it if a newer frame
is committed first. The reader takes frame k no later than

    take_hi(k) = max(commit_hi(k), arrival_hi(k - 1))

and the case is an error unless take_hi(k - 1) < swap_lo(k). The frame
arrives between

    arrival_lo = swap_lo + 16 ns x bytes

    arrival_hi = take_hi + link + host stalls

where bytes is the frame packet length (2 (16 + 3 C CHANNELS) + 8). With the
host model's default pacing (53 MB/s) the link term is 10 us + 30 ns x bytes.
A case that sets ``host_rate R`` drains R MB/s, and the link term becomes
3 us plus the time of a byte at R, rounded up to whole usb_clk cycles of the
host's pause and taken 0.1 % slower for drift. At R = 40 and C = 1,024 this
is 619.0 us in variant A and 311.5 us in variant B, against 615.4 us and
308.2 us measured in the full-rate runs from the commit of a frame that did
not queue to its last byte.

Swap points from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The bounds rest on the event latency, the merge time and the link rate, which
only the RTL fixes. For a case without lock loss or reset the expander
therefore writes a line ``swap N LO HI COMMIT`` for every swap into the
expected file, with the bounds in ps from the epoch. The testbench reports
the cycle of every swap and every ring commit and fails when one lies outside
them, so a bound that the RTL breaks is seen even where it has not yet moved
a trigger into the wrong frame. The swap points are only checked, never used
to predict, and every frame is compared word for word, so a trigger predicted
into the wrong buffer fails its frame.

Case expander
-------------

``python -m model.expand CASE --out DIR`` writes ``DIR/stimulus.txt`` and
``DIR/expected.txt``. It exits with status 1 and a message naming the line
on any error, and writes nothing in that case. The stimulus file holds every
line of the case unchanged, comments included, except that each generator
line is replaced by the lines it generates.

Fields
~~~~~~

ADDR, DATA, MASK and the NOISE mask of ``adc`` are hexadecimal, with or
without a ``0x`` prefix. Every other field is a decimal integer. Trigger
times and widths and toggle periods are in ps, toggle START and STOP and every
other time in ns, and ``wait_us`` in microseconds. An unknown command, a wrong number of fields or a
field that does not parse is an error. The case must begin with ``variant``
and end with ``end``, and ``adc`` lines must come before ``epoch``.

Generator
~~~~~~~~~

=========================================================== ==========================================
Line                                                        Expansion
=========================================================== ==========================================
trig_random SEED SRC FIRST COUNT PERIOD JITTER WIDTH        COUNT lines ``trig T SRC WIDTH``
=========================================================== ==========================================

Trigger k is placed at FIRST + k PERIOD + r_k ps, where r_k is the k-th output
of a SplitMix64 generator seeded with SEED, taken modulo JITTER + 1. A time
whose rising or falling edge lies within 5 ps of a sampling instant is moved
later in steps of 11 ps until both edges are clear. PERIOD must exceed
JITTER + WIDTH + 1,000 ps. A JITTER of at least 6,250 ps gives every fine
phase.

Trigger converter
~~~~~~~~~~~~~~~~~

The converter is modelled ideally. A pulse ``trig T SRC WIDTH`` rises at T and
falls at T + WIDTH. A toggle rises at START + k PERIOD and falls PERIOD / 2
later, for every k whose falling edge is no later than STOP. Only edges of the
selected polarity on the selected input (TRIG_CONTROL) are counted in
TRIG_EDGES. Such an edge at time T has coarse time floor(T / 6,250), raw code
floor(16 (T mod 6,250) / 6,250) and fine time from the calibration table of
its input. The decoder finds the edge in capture cycle floor(T / 6,250),
or in the cycle after it for raw code 15. The edge is suppressed, and counted
in TRIG_SUPPRESSED, while the converter is not armed or when it is found less
than H capture cycles after the last qualified edge was found, with
H = max(4, TRIG_HOLDOFF). TRIG_DECLINED stays 0, because qualified events
arrive at most every fourth capture cycle.
The three counters clear with ACCEPTED_TOTAL and DECLINED_TOTAL when a write
sets ACQ_CONTROL[0] from 0, and after a core reset whose replay sets it again.

A selected edge must lie at least 5 ps from every sampling instant, two
selected edges must not be found in one capture cycle, and pulses must be at
least 1,000 ps wide and must not overlap on one input.

Histogram hit rule
~~~~~~~~~~~~~~~~~~

``model.retiming.convert_words(levels, full, consumed=False)`` is the
converter of the histograms, word by word, as given under Histogram hit rule
in the specification. ``levels`` is a boolean array of shape (W + 2, 16): the
raw levels of cells 0 to 15 after the polarity is applied, in cell order,
of the word before the first (row 0), of words 0 to W - 1 and of the word
after the last (row W + 1). ``full`` is one boolean or an array of W, the
rule in force for each word (True for the full rule). ``consumed`` is the
shared pair state left by the word before the first. The function returns a
``Words`` record of arrays over the W words:

============ ===========================================================
Field        Content
============ ===========================================================
found        the decoder marked a rise (acquisition takes the word)
code         raw code of the first rise, -1 where none
counted      the histograms count the word, under its rule
spoiled      the word holds two rises of its rule
consumed     the shared pair state after the word
============ ===========================================================

The trim map, the top-level calibration check and the testbench that
compares the RTL's histogram path with the model all decode through this
function.

Time of commands
~~~~~~~~~~~~~~~~

The testbench runs commands in order, and the expander keeps a lower and an
upper bound on the time at which each line is read. Timed commands (``trig``,
``toggle``, ``lock_loss``, ``reset``, ``host_stall``) must start no earlier than
the upper bound, so they may be scheduled ahead or waited for, with the same
result. A register access adds up to 20 us plus any host stall, ``wait_us``
adds its time to both bounds, ``wait_frames N`` moves them to the arrival
bounds of frame N, and ``wait_ready`` moves the upper bound past every
recovery that may have started and the lower bound to the end of every lock
loss and reset, which the testbench waits out first. Lines before ``epoch``
are taken to run before time 0.

A register write that changes acquisition must not come within 20 us of a
selected edge, nor while a frame is between its close and its upper arrival
bound, nor during a recovery or a reset. A frame that a ``wait_frames`` has
already waited for is held by the host, so it no longer holds off a later
register access. Writes to HEALTH_STICKY,
HIST_CONTROL, BITCLK_REFERENCE, SPI_CONTROL and SPI_TX are free of these
rules. Writes to ADC_RX_COMMAND and RING_READ, a non-zero ADC_CONTROL, and
TRIGGER_COUNT at or below the triggers already in the buffer are not modelled
and are errors. Registers without a documented reset value (TRIG_CONTROL,
TRIG_HOLDOFF, CAL_ID, STREAM_CONTROL, ACQ_CONTROL, TRIGGER_COUNT,
FRAME_INTERVAL, PRETRIGGER) must be written before they are first needed.
A ``check_reg`` of a register whose value the model knows must agree with it.

Samples
~~~~~~~

The waveform of ADC a at encode edge e after the latest epoch follows the
stimulus language, and e = floor(t / 6.25 ns) from that epoch. A window
that would start before the epoch is an error, because the samples before it
were sent with another origin. In variant B, channel sample 2e + 1 is the odd
ADC's sample of encode edge e.

A relock of PLL A places the capture grid on any of five phases of the 40 ns
reference (0, 1,250, 2,500, 3,750 or 5,000 ps off the old grid), so a case
that triggers after a lock loss of PLL A must set a new epoch. The same line
is allowed after any other lock loss and after a reset of the cap, bit or
core domain, where it also ends the recovery bound early.

Second epoch
~~~~~~~~~~~~

A later ``epoch`` is accepted only after a lock loss or a cap, bit or core
reset and a ``wait_ready`` that follows it. Every event scheduled before it
must already have passed, the active buffer must hold no trigger and no
closed buffer may wait for its swap, and every frame must have passed its
upper arrival bound. The epoch falls between the lower bound of its line and
the upper bound plus two capture cycles, and the times kept from before it
(edges, pulse ends, toggles, stalls, frame bounds, spans of sdram and usb
resets) move to the new origin, widened by that spread.

Because ``wait_ready`` in the testbench returns only once every lock, frame
lock and SDRAM ready is seen and no recovery is in progress, the recovery
spans of earlier faults are dropped at the new epoch. What remains is the
re-arm, in which the core clears both buffers (about 1,050 core cycles after
acq_rearm), covered by a quiet time of 20 us from the epoch. The frame
interval restarts as after a recovery. The last qualified edge of the
converter is kept with the spread of the epoch, and an edge whose holdoff
would differ between the two ends of the spread is an error.

Lock loss and resets
~~~~~~~~~~~~~~~~~~~~

A selected edge must not lie in the quiet time of a fault, which runs from
20 us before its START to the end given below. The recovery bound is 1 ms
from the end of the loss plus a margin of 0.2 ms. A frame that may be between
its swap and its arrival when the fault starts is an error. A buffer that has
triggers but has not swapped when a lock loss starts is discarded with its
declined count, and its frame is never sent.

================ ============================ ==================================================
Fault            Quiet time ends              Effect in the model
================ ============================ ==================================================
lock_loss A, D   START + LENGTH + 1.2 ms      buffer discarded, trigger counters restart at 0,
                                              next frame flagged recovered, HEALTH_STICKY bits
                                              of the lost PLL and recovered set
lock_loss B      START + LENGTH + 1.2 ms      as for A
lock_loss C      START + LENGTH + 1.2 ms      buffer discarded, sequence number restarts at 0,
                                              core totals restart, next frame flagged recovered
reset core       START + LENGTH + 1.2 ms      as for lock_loss C, HEALTH_STICKY[7] set
reset cap        START + LENGTH + 1.2 ms      as for lock_loss A without the PLL bits,
                                              the buffer must be empty
reset bit        START + LENGTH + 1.2 ms      as for reset cap, trigger counters not predicted
reset sdram, usb no trigger restriction       no frame may be in flight until LENGTH + 20 us
                                              after START, no register access during the reset
================ ============================ ==================================================

Every lock loss and every reset of the cap, bit or core domain is a recovery.
The stored settings are replayed, so the model keeps them, also across a core
reset. MASK_ADDRESS returns to 0 after a core reset, while the mask limits and
counters are kept. After a capture domain reset the capture time counter
restarts, so header words 8 to 10 of later frames carry a new offset from the
expected values, which the testbench learns again.

``halt_access`` is taken as the lock loss or core reset that it names,
starting at its START and lasting its LENGTH plus REGISTER_TIME, because the
testbench starts the fault only once the request has reached its target. The
write must go to a stored setting other than ACQ_CONTROL and TRIG_CONTROL, and
the model keeps the written value only when the case expects the answer
``ack``, since the replay restores the stored value after ``aborted``.
``rearm_access`` may write MASK_ADDRESS only, and it is applied after the
fault, so a core reset does not clear it.

The quiet time of 1.2 ms is the re-arm limit of 1 ms with a margin, and it
holds for any recovery that meets the specification. With the shortened
settle and training times of the testbench, the design re-arms 24 to 56 us
after a relock, but a quiet time tied to those figures would let the model
predict triggers in a window where a slower, still compliant recovery
declines them. Cases that trigger
after a recovery therefore set a new epoch after ``wait_ready`` instead,
which ends the quiet time at the recovery that the testbench has seen.

Expected file
~~~~~~~~~~~~~

``frame N W0 ... Wn`` lists the frames that reach the host, numbered from 0
in order of arrival, header first, as four-digit hexadecimal words. Words 8
to 10 hold coarse times counted from the epoch. ``reg ADDR DATA MASK`` lines
follow with four-digit addresses and eight-digit data and masks. They cover
ID, CORE_ID, every stored register with a known value, FRAME_SEQUENCE and
BUFFER_TRIGGERS. TRIG_EDGES, TRIG_SUPPRESSED and TRIG_DECLINED are left out
after a bit domain reset. ACCEPTED_TOTAL and DECLINED_TOTAL are left out
after a lock loss of PLL A, B or D and after a capture or bit domain reset,
because it is not settled whether the replayed ACQ_CONTROL write counts as
setting run. HEALTH_STICKY is listed after any lock loss or cap, bit or core
reset, under a mask of the bits of the lost PLLs and bit 7 (recovered).
A case without lock loss or reset also gets a ``swap N LO HI COMMIT`` line
for every buffer swap, in order, as described under the frame timing bounds.

Bank schedule check
-------------------

``python -m model.schedule`` checks the schedule of the two window slots of
one channel cycle by cycle. A window opened with start cycle c reads word k
(bank k mod 4) at cycle c + k and writes it at c + k + RMW_LATENCY, so a read
at c + k + 5 or later returns the update. A schedule fails when a bank takes
two reads or two writes in one cycle, or when a word is read again before the
previous write of it is visible. The skew of a new window is the smallest
value in 0 to SKEW_MAX that gives D > RMW_LATENCY and D mod 4 != 0 against
every window still writing.

Every conflict involves two windows, so the check first simulates two windows
cycle by cycle for every distance D from 0 to WINDOW_CYCLES + 5, with equal
and with different phases. It then runs three sets of trigger sequences
against that table: every pair of fine phases at every beat distance up to
the busy span plus one (D = P included), every three-trigger sequence in
which the third trigger reuses a slot (five phase patterns, since only phase
equality matters), and a breadth-first search over every sequence of at most
one trigger a beat, with all phases equal, until no new slot state appears.
A test compares the table with a full simulation of random three-window
schedules.

========= ============ ============== ============== ======
Variant   Pairs        Triples        Search states  Result
========= ============ ============== ============== ======
A         36,352       50,055         36,112         pass
B         17,280       181,575        137,616        pass
========= ============ ============== ============== ======

Each weakening is a ``--weaken`` option:

========================== ==================================================== ==========
Weakening                  Rule                                                 Result
========================== ==================================================== ==========
none                       as above                                             pass
distance-at-latency        D >= RMW_LATENCY                                     pass
distance-below-latency     D >= RMW_LATENCY - 1                                 fail
no-bank-rule               D mod 4 not checked                                  fail
ignore-write-tail          busy span without RMW_LATENCY, skew only against     pass
                           windows still reading
free-after-last-sample     busy span of WINDOW_CYCLES, skew only against the    fail
                           window in the other slot
========================== ==================================================== ==========

With RMW_LATENCY = 4, D = 4 is already excluded by D mod 4 != 0, so
D >= RMW_LATENCY gives the same schedule. A window in its write tail cannot
meet a new one while the busy span includes SKEW_MAX, because the new window
then opens after the old one has finished reading. The search finds the
failure of the last weakening only with four triggers (beats 0, 128, 129 and
258 in variant A), where a skewed window is still reading when its slot is
taken again.

Capture timing model
--------------------

``python -m model.capture A.json B.json --trim TRIM.json`` reads the routed
delays of both images and the trim of the designated run and prints one row
per check. ``--trim`` is required when the delay files carry routed reference
routes, and refused when they do not. The model exits with status 1 on any
violation and 2 on a file that is missing, malformed or incomplete (both
inputs, 16 cells each with instants 0 to 15 once, numeric delays and a BEL,
a group offset from ``flow/group_offset.py`` wherever reference routes
appear, and a trim within the register fields).

The sampling instant of cell j is

    t_j = 390.625 j + c_j - d_j   (ps)

where d_j is the routed data arrival and c_j the clock arrival. For the
PLL A group (instants 0 to 3 and 8 to 11) c_j is the routed ``clock_ps``.
For the PLL B group (instants 4 to 7 and 12 to 15) the unfolded reference
routes that the post-route dump includes in ``clock_ps`` are replaced by the
group residual after the trim,

    r = fold(o + 156.25 TRIM_C + 195.3125 TRIM_D) + g + a   (ps)

where o is the image's own reference offset (the three chain routes and the
static phases of PLLs C and D, less 1,562.5 ps) and fold takes the value
into -3,125 to +3,125 ps. The figures that nextpnr 0.11 does not give are
constants of the model:

=============================================== ======= =====================================
Assumed figure                                  Value   Reason
=============================================== ======= =====================================
clock spread within a PLL group, s              20 ps   the budget, since nextpnr gives the
                                                        global network no delay
global insertion, B group against A group, g    0 ps    both groups leave through the top DCC
                                                        row, and a real difference is a group
                                                        offset that the trim takes out
PLL alignment of CLKOP to CLKI, a               0 ps    no routed figure exists
=============================================== ======= =====================================

Bin q spans t_q to t_(q+1), with t_16 = t_0 + 6,250 ps. DNL is the width of
each bin over 390.625 ps, minus one. It is reported nominal (s = 0) and in
the worst case, in which the two edges of every bin move apart by s, so that
s / 390.625 = 0.051 bin is added to the magnitude of each DNL and of the
uncalibrated INL. The calibration table follows the code-density method.
With triggers uncorrelated to the capture clock, the count of a raw code is
proportional to its bin width, so entry q is the bin centre from the
cumulative widths, 256 (W_(q-1) + w_q / 2) / 6,250 rounded to an integer,
where W_(q-1) is the sum of the widths below q. Equal widths give the reset
table 16 q + 8. The uncalibrated INL is the error of each bin centre against
the reset table. The cross-image INL is the error when the cells of one
image are read with the table of the other, including the shift of t_0
between the images. It is computed without s, because the cells of both
images sit on the same BELs of the same global network, so the spread is
common to both. DNL and INL are defined as in section 5.3
(Charakteristische Fehler) of the thesis "Entwicklung eines FPGA-basierten
128-Kanal Time-to-Digital Converter für Teilchenphysik-Experimente".

================================================ ===================
Check                                            Limit
================================================ ===================
DNL of each input in each image, before          +/-0.25 bin
calibration, nominal and with the clock spread
INL of each image with the other image's table   +/-0.5 bin
Data arrival spread over the 16 cells of one     97.66 ps (a quarter
input                                            bin)
Data and clock arrival of each cell, image A     20 ps each
against image B
Reference offset o, image A against image B      20 ps
Cells on a different BEL in the two images       0
================================================ ===================

The uncalibrated INL is printed for information and has no limit.

``flow/group_offset.py RUN --trim-out TRIM.json`` on the designated run
writes the trim, and ``flow/group_offset.py RUN --trim TRIM.json`` on the
other image applies the same trim. Both write ``group_offset_ps`` into the
run's ``capture_delays.json``, which the model reads.

Until routed delays exist the model runs on the cases
``tests/cases/capture_*.json``, which are written by
``tests/cases/model/make_capture_cases.py``. The good cases pass and each bad
case fails on its own check. The cases without a trim file carry no
reference routes, so their ``clock_ps`` is used as given.

========================== ======================================================
Case                       Result
========================== ======================================================
good_nominal               pass
good_group_offset          pass, PLL B group 40 ps (A) and 32 ps (B) late
good_routed                pass, residual +7.8 ps after TRIM_C 6, TRIM_D 1
bad_spread                 data spread 128.5 ps, DNL 0.33 on input 1
bad_match                  data of one cell 26 ps apart
bad_dnl                    PLL B group 110 to 115 ps late, DNL -0.35
bad_offset                 PLL B group 210 ps late in image B, INL 0.57, match
bad_residual               residual +60 ps after the trim, DNL of input 1 -0.21
                           nominal and -0.26 with the clock spread (bin 7, where
                           the data arrivals of cells 7 and 8 add 21.5 ps)
bad_missing_cell           malformed, exit status 2
========================== ======================================================
