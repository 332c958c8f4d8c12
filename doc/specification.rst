Specification
=============

The acquisition engine digitizes four 12-bit ADCs at 160 MS/s, measures the
phase of each trigger in 16 bins of the 6.25 ns sample period, and places
each sample that follows in a 390.625 ps bin of that trigger's window. Every
bin keeps a sum, a count, a minimum and a maximum over successive triggers.
A full buffer is merged into 128 to 1,024 pixel columns (minimum, maximum,
mean and an empty flag), written as a frame into a history ring in SDRAM and
sent to the host over a synchronous USB FIFO bridge.

The design is built as two images on one LFE5U-85F-8 in CABGA381. Both
images share a shell that is synthesized once, placed once and locked,
because each board stores a single factory timing calibration that must hold
for either image. The variant core sits beside the shell and meets it only on
core_clk, through the boundary given in ``doc/interface.rst``.

============ ================================================= =====================================
Part         Units                                             Same in both images
============ ================================================= =====================================
Shell        clocking, ADC receiver, two trigger converters,   netlist, placement, and the routes of
             calibration engine, health and settings store,    the capture nets, the PLL references
             register bus, USB bridge, SDRAM controller and    and feedback, and the capture clocks
             frame ring, SPI master
Core         sequencer, two window slots, bin accumulators,    no
             column mergers, frame builder
============ ================================================= =====================================

Variants
--------

Variant A keeps the four ADCs as four channels. Variant B pairs ADC 0 with
ADC 1 and ADC 2 with ADC 3. The odd ADC of a pair is set over SPI to sample
on the falling encode edge, so each pair becomes one channel at 320 MS/s.
Both variants take 640 MS/s in total and use the same shell.

===================================== ============= ==============
Figure                                Variant A     Variant B
===================================== ============= ==============
Channels                              4             2
Channel sample period                 6.25 ns       3.125 ns
Bins per channel sample (PHASES)      16            8
Window (WINDOW samples)               256, 1.6 us   1,024, 3.2 us
Bins (BINS)                           4,096         8,192
Channel samples per core cycle        2             4
Window in core cycles                 128           256
Bin updates per channel per cycle     4             8
Rated trigger rate                    1 M/s         0.5 M/s
===================================== ============= ==============

Clocking
--------

ets_clocking holds four PLLs in a chain. PLL A takes the 25 MHz oscillator,
divides it by 5 and multiplies by 32 to a 640 MHz VCO, and gives cap_clk[0:3]
at 0, 22.5, 45 and 67.5 deg of 160 MHz. Its phase step of an eighth of a VCO
period is 195.3 ps, half a bin, so the rising and falling edges of these four
clocks give eight of the sixteen sampling instants. PLL C takes PLL A's CLKOP,
PLL D takes PLL C's ref_160, and PLL B takes PLL D's ref_90 and gives
cap_clk[4:7] at 90, 112.5, 135 and 157.5 deg. Every PLL closes its loop
internally (FEEDBK_PATH INT_OP, CLKFB tied to CLKINTFB), so the only fabric
nets of the chain are the three references.

==== ==== =========== ======== ======= ================ ============================================
PLL  Site Reference   CLKI_DIV VCO MHz Stepped output   Outputs
==== ==== =========== ======== ======= ================ ============================================
A    UL   oscillator  5        640     none             cap_clk[0:3], DIV 4, 0 to 67.5 deg, CLKFB_DIV 32
C    LL   PLL A CLKOP 2        800     CLKOS3, 156.25   core_clk (CLKOP, DIV 10, fed back), sdram_clk
                                       ps               (CLKOS, DIV 6), sdram_read_clk (CLKOS2, DIV 6,
                                                        19 steps later), ref_160 (CLKOS3, DIV 5, 0 deg)
D    LR   ref_160     1        640     CLKOS, 195.3125  CLKOP (DIV 4, fed back), ref_90 (CLKOS, DIV 4,
                                       ps               8 steps later)
B    UR   ref_90      1        640     none             cap_clk[4:7], DIV 4, 90 to 157.5 deg
==== ==== =========== ======== ======= ================ ============================================

The sites (UL X1/Y4, LL X2/Y94, LR X124/Y94, UR X125/Y4) are set by the flow,
not by the RTL. PLL A's site is fixed by the oscillator pin.

The output that closes a PLL's loop stays at the phase of its reference, and
the other outputs of that PLL are rigid against it. A capture group made of
one PLL's four outputs can therefore be moved only through that PLL's
reference, and a step on a non-fed-back output of an intermediate PLL moves
everything behind it by an eighth of that PLL's VCO period. One stepping PLL
gives one step size, 195.3 ps at 640 MHz or 156.25 ps at the 800 MHz VCO
maximum. Two stepping PLLs in series with different VCOs give steps of
156.25 a + 195.3125 b = 39.0625 (4 a + 5 b) ps, and 4 a + 5 b takes every
integer, so the group offset can be set in units of 39.0625 ps. The device's
four PLLs sit at the corners, and a PLL takes CLKI only from fabric wires or a
dedicated pad, so every link is a fabric route between corners. The shortest
chain through all four corners is three edge hops (A to C along the left edge,
C to D along the bottom, D to B along the right), about 302 tile lengths. A
two-hop chain would be about 212 but has a single stepping PLL.

PLL B is not fed from ref_160 or cap_clk[0] directly, because its fed-back
output would then repeat 0 deg and leave 157.5 and 337.5 deg unsampled, so
PLL D makes the 90 deg reference. No capture PLL is fed from the oscillator
apart from PLL A, because the divide-by-5 input divider of PLL A can lock in
five positions, and independently fed PLLs could differ by multiples of
1.25 ns after a relock. PLL C's input divider of 2 may lock on either of two
cap_clk[0] edges. That moves core_clk and the SDRAM clocks by 6.25 ns, which
the asynchronous core cannot see, and leaves ref_160 unchanged modulo its
period.

core_clk and the SDRAM clocks come from PLL C, so a loss of PLL A also stops
them until PLL C relocks. The core and SDRAM domains are then reset, the
register bus answers code 3, the health registers stay readable on usb_clk,
the SDRAM is neither clocked nor refreshed for the relock time (well under
its 64 ms retention), and the ring restarts, as after a loss of PLL C. This
is the cost of the vernier. The clocks, their globals and the crossings
between them are given in ``doc/clock_reset_plan.rst``.

The group offset is set at run time by CLOCK_TRIM (0x0004), which moves the
B group later by 39.0625 (4 TRIM_C + 5 TRIM_D) ps modulo 6.25 ns. TRIM_C
(0 to 39) counts steps of ref_160 and TRIM_D (0 to 3) steps of ref_90, both in
the delay direction. Every one of the 160 residues of a period is reachable,
so the residual after the trim is at most 19.5 ps. The netlist does not
depend on the trim, so neither do the locks. The step sequencers are
described under Clock and link health.

Each capture clock leaves ets_clocking through a DCCA of its own. Both groups
leave through the top DCC row, group A on TDCC0, TDCC3, TDCC1 and TDCC4 and
group B on TDCC9, TDCC11, TDCC8 and TDCC10, so their paths to the centre are
alike. core_clk and the SDRAM clocks leave PLL C through left DCCs. nextpnr
0.11 allows block RAM clock pins and PLL inputs only on globals 0 to 7, and
with the eight capture DCCA cells the clocks with such loads keep them. The
chain references are taken on the PLL side of the buffers and route on the
fabric.

The encode clock is an ODDRX1F on cap_clk[0] driving an LVDS output on an A/B
pair of bank 7.

Shifted-clock sampling with two PLLs and the trim of the offset between the
two PLL groups follow section 7.2 (Generierung der Taktsignale) of the thesis
"Entwicklung eines FPGA-basierten 128-Kanal Time-to-Digital Converter für
Teilchenphysik-Experimente". The matched routing of the capture register
follows its section 7.1 (Das TDC-Register), and DNL and INL are defined as in
its section 5.3 (Charakteristische Fehler).

ADC receiver and lane alignment
-------------------------------

ets_adc_rx captures 31 lanes (24 data lanes, the four frame clocks and the
bit clocks of ADCs 1 to 3) with a DELAYF and an IDDRX1F each, on bit_clk
from the bit clock of ADC 0. Each lane carries two bits of a sample per bit
clock period, so a sample of 12 bits takes six lanes at 320 Mb/s.

Training
~~~~~~~~

Training sweeps all delays together from tap 0 in 64 steps of two taps and
dwells TRAIN_DWELL_CYCLES (256) bit_clk cycles at each step. A tap is taken
as 25 ps, so the sweep covers 3.2 ns, one bit period and a little more. On
each clock lane (frame clocks and the three spare bit clocks) the sweep finds
the first edge after a stable value and centres the lane half a bit (62 taps)
away from it. After the taps are set, the frame clock gives the word
alignment. A frame seen high on the rising sample marks the first bit pair in
the first half of the period, and a frame seen high on the falling sample
marks it in the second half, which is the case for the odd ADC of a pair in
variant B. Training passes when all four frames are seen after the taps are
set and every frame matches through the 64 check cycles that follow, and frame
lock is then declared. Four missed frames in a row drop the lock and start a
new training. A lane that never toggles during the sweep
is reported as a lane fault in ADC_RX_STATUS[31:8].

With unknown data a data lane has no edge that the sweep can find, so each
data lane needs the ADC's test pattern to be centred on its own eye. The
settings store keeps the SPI words that switch the pattern on and off
(TRAIN_ON_DATA, TRAIN_OFF_DATA, each with its length and chip select) and the
12-bit word that every ADC then sends (TRAIN_PATTERN). When TRAIN_PATTERN[31]
is set, every training runs as follows:

1. The receiver takes the SPI master and sends TRAIN_ON_DATA.
2. After TRAIN_DWELL_CYCLES, all 31 lanes are swept together as above.
3. Each data lane is set to its frame lane's centre plus its own offset from
   it, wrapped into (-62, +62] taps. The lane then samples the bit that the
   frame lane marks, never its neighbour. A setting below tap 0 or above
   tap 127 is clamped and reported in TRAIN_STATUS[23:0].
4. The frame clock gives the word alignment, and during the 64 check cycles
   both bits of every data lane are compared with TRAIN_PATTERN. A mismatch
   on any lane fails the training and sets TRAIN_STATUS[25].
5. The receiver sends TRAIN_OFF_DATA and releases the SPI master. A training
   that passed its check then declares frame lock. One that failed declares
   neither training nor frame lock and is repeated, as given under Failed
   training.

After the sweep the centres and settings are worked out one lane per cycle,
the clock lanes first. A lane's offset is taken from eye centres found in the
same sweep. In this scheme an eye that lies whole between two edges is
centred on its own middle, because an edge cut off by the end of the sweep
would move the centre by half that edge's width and the error would enter
every offset from that frame lane. The pattern must give each lane two different bits (for example 0xAAA
or 0x555). A lane whose two bits are equal shows no edge, keeps its frame
lane's centre, fails no check and is reported as a lane fault. A lane more
than half a bit from its frame lane is set on the neighbouring bit and fails
the pattern check, which is why the pin plan keeps every data lane within
0.4 bit of its frame lane. The delay range is one bit, so a lane can move
only as far as its frame lane's centre leaves room. With the frame centre
near tap 0, lanes later than their frame lane are clamped at tap 0, which
lies between the frame centre and their own, so they sample no worse than in
the scheme without pattern words. A clamped lane is reported in
TRAIN_STATUS[23:0] and fails the training only if its pattern check fails,
because it can still sit well inside its eye.

Without pattern words (TRAIN_PATTERN[31] clear) the SPI master is not used,
every data lane takes the centre of its own ADC's frame lane, and
TRAIN_STATUS[24] is set. A lane skewed from its frame lane is then sampled
off its eye centre by the skew, and one skewed by more than half its eye
width is sampled in its edge.

Every write of TRAIN_PATTERN, including the write replayed after a recovery,
starts a new training, so a training that began before the replay uses the
restored words. A training that restarts with the pattern on first waits for
the pattern-off transfer. TRAIN_PATTERN is held on core_clk and read when a
training starts, so a bit_clk reset alone keeps it. A core reset clears it
with the transfer words, so after a core reset the receiver starts no
training until the replay has ended, as given under core_rst. The training
time with
TRAIN_DWELL_CYCLES = 256 is given below, in bit_clk cycles of 6.25 ns and
core_clk cycles of 12.5 ns.

=================================================== ================
Step                                                Time
=================================================== ================
pattern request to core_clk, SPI claim              6 core cycles
pattern-on transfer, up to 32 bits at 20 MHz        133 core cycles
pattern-on back to bit_clk, then one dwell          260 bit cycles
sweep, 64 steps of 256 + 4 cycles                   16,640 bit cycles
lane settings, tap setting, settle and check        380 bit cycles
pattern-off transfer and its return to bit_clk      139 core cycles
Total with pattern words                            111 us
Total without pattern words                         106 us
=================================================== ================

A replayed TRAIN_PATTERN write that meets the pattern-on transfer adds one
on and one off transfer (3.4 us), so training ends at most 115 us after that
write. tb_adc_train (``tests/unit/capture/run.sh``) measures 110.7 us from
the write to frame lock with 24-bit transfers and 106.4 us without pattern
words.

Failed training
~~~~~~~~~~~~~~~

A training fails in one of three ways, with or without pattern words:

===== ================================ ====================================================
Cause Failure                          Point at which the training is complete
===== ================================ ====================================================
0     none, the training passed        end of the 64 check cycles
1     pattern mismatch, some data lane end of the 64 check cycles
      differed from TRAIN_PATTERN in
      a check cycle (pattern words
      only)
2     no frame after the taps were     end of the settle after the tap setting, when some
      set                              ADC shows its frame on neither sample
3     frame lost during the check      first check cycle in which some ADC's frame is not
                                       where the word alignment put it
===== ================================ ====================================================

The receiver counts failed trainings in a row in TRAIN_STATUS[29:26] and
repeats a failed training at once, TRAIN_RETRY_LIMIT (3) times. When the
count exceeds TRAIN_RETRY_LIMIT, that is after four failed trainings in a
row, it raises the training fault ADC_RX_STATUS[2] and from then on starts
one training every TRAIN_RETRY_INTERVAL until one passes. A dead or missing
frame lane therefore ends in the training fault like a data lane that fails
its check. TRAIN_RETRY_LIMIT is derived from the re-arm budget under Re-arm
time.

===================== ======================== ====================================
Parameter             Value                    Use
===================== ======================== ====================================
TRAIN_RETRY_LIMIT     3                        immediate retries after a failed
                                               training
TRAIN_RETRY_CYCLES    160,000 bit_clk cycles   TRAIN_RETRY_INTERVAL, 1 ms, from the
                                               start of a failed training to the
                                               start of the next one in the fault
===================== ======================== ====================================

The start of a training is the cycle in which ADC_RX_STATUS[7:4] counts it,
which is the return of the state machine to its first state. A training is
in progress from its start until it declares frame lock, the receiver waits
in the fault, or the receiver holds its training after a core reset (see
core_rst), and ADC_RX_STATUS[3] is set for that time. Through the immediate
retries it stays set from one training to the next. TRAIN_STATUS[23:0] and
[25] describe one training: they clear when it starts and are written after
its lane settings and at the end of its check. TRAIN_STATUS[25] is written
only by a training that reaches the end of its check. A training ends in
this order:

1. At the point of completion given in the table above, the training is
   counted, one bit_clk cycle later. A passing training clears
   TRAIN_STATUS[29:26] and ADC_RX_STATUS[2]. A failing one raises
   TRAIN_STATUS[29:26] by one, saturating at 15, and sets ADC_RX_STATUS[2]
   in the same cycle when the new count is 4 or more. TRAIN_RESULT is
   written in the same cycle. With pattern words ADC_RX_STATUS[0] is set at
   the end of a passing check and stays 0 until then. Without pattern words
   it is set when the frames are seen after the settle, before the check,
   and it falls again if the check then loses a frame.
2. With pattern words the receiver sends TRAIN_OFF_DATA and releases the SPI
   master, after a failure of any cause.
3. After a pass, frame lock is declared (ADC_RX_STATUS[1]).
4. After a failure with a count of 3 or less, the next training starts at
   once, pattern-on transfer and sweep included. With a count of 4 or more
   the receiver waits until TRAIN_RETRY_CYCLES bit_clk cycles after the start
   of the failed training and then starts the next one, at once if that time
   has already passed. During the wait the pattern is off and the SPI master
   is free for the host.

TRAIN_RESULT (0x0074) keeps the result of the last completed training until
the next one completes, so the host can read why a training failed while the
retries and the wait go on. bit_rst clears it.

========= ==============================================================================
Bits      Content
========= ==============================================================================
[23:0]    data lanes that differed from the pattern in a check cycle before the training
          was complete. 0 for cause 2 and without pattern words
[27:24]   ADCs whose frame lane showed no frame, at the end of the settle (cause 2) or in
          the check cycle that lost the frame (cause 3). 0 for causes 0 and 1
[29:28]   cause, as in the table above
[31]      a training has completed since bit_rst
========= ==============================================================================

A failed training of any cause takes at most as long as a passing one, up to
115 us from its start to the start of the next, and with
TRAIN_RETRY_INTERVAL the trainings in the fault start 1 ms apart. One that
finds no frame skips the 64 check cycles, and one that loses a frame ends its
check early. tb_adc_train (``tests/unit/capture/run.sh``) measures 110.7 us
between the starts of failed trainings with the hardware dwell. Its retry
build (TRAIN_DWELL_CYCLES 32, TRAIN_RETRY_CYCLES 6,400) checks the count,
the fault, the interval, TRAIN_RESULT and ADC_RX_STATUS[3], the retrain
command and the TRAIN_PATTERN write in the retries, trainings that see no
frame and that lose a frame in the check, a bit_clk reset in the fault and
the saturation at 15.

A host command ADC_RX_COMMAND[0] = 1 or a write of TRAIN_PATTERN ends the
training in progress, or the wait of the fault, and starts a new training at
once. The training that it ends is not complete, so it is not counted and
leaves TRAIN_RESULT as it was, and the count and the fault are kept, so that
only a passing training clears them. A command or write that finds the count
at 3 or more and whose training fails therefore sets or keeps the fault and
is followed by the wait. A write of TRAIN_PATTERN with bit 31 clear starts a
training without pattern words, which clears both when it passes. While the
receiver is locked and the health unit is in its run state, whatever
ACQ_CONTROL[0] holds, such a command or write drops frame lock and is handled
as a loss (below).

bit_rst clears the count, the fault and TRAIN_RESULT with the rest of the
receiver. The health unit asserts bit_rst with cap_rst for every loss of
PLL A, B, C or D, a loss of bit_clk, a frame lock lost while running and
every retrim, so a PLL loss during the retries or in the fault ends them,
and the recovery that follows trains with a count of 0 and again has
TRAIN_RETRY_LIMIT immediate retries. Its re-arm is counted from the return
of the lock, as for any loss. A core reset alone does not reset the bit_clk
side of the receiver, so the count, the fault and TRAIN_RESULT are kept. What
it does to a training is given under core_rst.

While the receiver retries or is in the fault, ADC_RX_STATUS[1] stays 0, so
the health unit stays in step 5 of its recovery and acquisition stays halted.
Every domain reset has been released by then, so every register answers.

Word assignment
~~~~~~~~~~~~~~~

Each ADC's word starts at the pad at its sampling edge less its tap delay.
The nominal start of ADC a is c = 0 after ADC 0's word, or c = T/2 for the
odd ADCs while ADC_CONTROL[2] is set, which the host does in variant B
together with the ADCs' own falling-edge setting. A word that starts within
[c - T/2, c + T/2) of ADC 0's word belongs to the same encode edge, which
leaves T/4 of guard for the tap measurement beyond a board skew of T/4 either
way. ADC_CONTROL is a stored setting, so the bit is replayed after a
recovery. ADC 0 always takes
the middle one of three held words, so any other ADC can move by a period
either way. This costs one bit_clk cycle of latency.

Retimer and sample latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The assembled word (48 bits, one sample of each ADC) leaves bit_clk through a
retimer without a synchronizer. It is registered on four capture phases (0,
3/16, 8/16 and 11/16 of a capture cycle, all on PLL A clocks), and the tap
nearest half a cycle after the measured bit_clk edge is used. Each tap takes
the word from a bit_clk register of its own, placed in the tile beside it. With the edge
known to one code this keeps at least 5/16 of a cycle less one code (1.56 ns)
of setup and hold. The bit_clk edge is located by a toggle on bit_clk, held
in 16 flip-flops that each drive one cell of an ets_tdc of 16 capture cells
from the tile beside it, the same converter as a trigger input, whose joined word (cells in thermometer order, the B cells
retimed by the group phase m) the receiver decodes itself.

The receiver measures the delay from an encode edge to the bit_clk rising
edge of its sample modulo one capture cycle, in 1/16 cycle. Once the group
phase is in force it waits 16 cycles, holds two successive words and bounds
the toggle's edge by the first change among the PLL A cells, taken in time
order from cell 11 of the word before. These bounds are 1/16 apart, or 5/16
across the gaps at 4/16 and 12/16. Inside a gap the PLL B cells are scanned
in time order at the instants that m gives them (m, or m - 16 for m >= 12,
plus 0 to 3 and 8 to 11), and each cell inside the gap moves the lower bound
up to its instant while it shows the level before the edge, until the first
that shows the level after it, which sets the upper bound. The reading is the
middle code of the bounds. Because m is within 1/16 of the true phase, the
bounds can be a sixteenth off on the PLL B side.

The bounds stay 5/16 apart where the trim puts the PLL B instants on the PLL
A instants, so one code cannot be had there from a single measurement. The
table gives the worst figures over every edge position and every m that the
group phase measurement can give, taken from ``model.retiming.bit_sweep``
with the B group 0.018/16 past the trim offset.

============================== ======= ======== ================
Trim offset n                  Offsets Reading  Tap margin
============================== ======= ======== ================
0 to 20, 60 to 100, 140 to 159 82      1 code   4/16 (1.56 ns)
21 to 59, 101 to 139           78      2 codes  3/16 (1.17 ns)
============================== ======= ======== ================

The phase against PLL A does not depend on the trim, so a reading is kept
through a retrim and the capture reset that comes with it as long as a coarse
measurement (bounds more than 1/16 apart) agrees with it, the PLL B bounds
taken a sixteenth wider for that test. A measurement with bounds 1/16 apart
always replaces it. The kept reading and its valid bit have no reset and are
cleared at configuration. A reading taken at the calibrated offset therefore
holds within one code, with at least 4/16 (1.56 ns) of tap margin, at every
offset while the delay stays within a code of it. The retimer's timing
check must use the figure of a fresh measurement, 3/16 of a cycle (1.17 ns),
because a bring-up or a drift of more than a code can meet the worst
offsets.

The receiver unwraps the reading into (R - 8, R + 8], where R is
BITCLK_REFERENCE. Without a valid reference R is 267,
which centres the window on a delay d in [0, T). The latency in capture
cycles is computed from R alone, for the latest word that the unwrap window
allows, and earlier words are padded up to it through a register chain of
up to four stages. A relock
therefore gives the same latency as long as the true delay stays within
half a cycle of R, less the reading error (two codes at the worst offsets),
even when it crosses a cycle boundary. When the unwrapped
delay moves by more than 4/16 cycle or the latency changes between two
measurements, latency_changed raises HEALTH_STICKY[8]. The measurement also
starts again when the group phase leaves force.

The comparison with the previous measurement is made on core_clk. Each
measurement crosses to core_clk through a small FIFO, and the baseline
(latency and unwrapped delay) is kept there, because it must survive a reset
of the capture domain alone. A relock after a lock loss of PLL A is then
still compared with the latency before the loss. The FIFO is full while
either side is in reset, so a core reset alone ends with the current
measurement sent again as the new baseline.

Each sample is stamped with its encode edge on the capture time base
(cap_time less the latency). Samples are paired on even stamps, so a beat
holds the samples of encode edges smp_stamp and smp_stamp + 1 of all four ADCs,
and beats cross into core_clk through a sample FIFO of 16 entries. Both
sides of that FIFO run at exactly 80 M beats/s, because PLL A and PLL C share
the oscillator, so the read side starts after four non-empty cycles and then
reads every cycle.

Trigger converters
------------------

ets_trigger holds two ets_tdc converters, the capture time counter
(cap_time, 40 bits on cap_clk[0]), the qualification logic, the histograms
and the event FIFO in the capture domain, and the tables on core_clk. Each trigger input drives 16 capture flip-flops clocked on the rising
and falling edges of the eight capture clocks. Cell j samples at 22.5 j deg
of cap_clk[0], so the instants are 390.625 ps apart.

The eight cells of each PLL are first registered within their own group.
Cells 0 to 3 go to the next rising edge of cap_clk[0] and cells 8 to 11 to
its next falling edge, and cells 4 to 7 and 12 to 15 likewise to cap_clk[4],
which leaves each cell 13/16 to a whole period. The falling-edge registers
go on to the rising edge in half a period, so each group forms one word per
period of its own first clock, and the B word leaves cap_clk[4] on the
rising edge two periods after the one it was sampled in. The B word then
crosses to the A group through the tap retimer below, while the A word waits
in two flip-flops on cap_clk[0] for metastability, and both join in one
register. The decoder takes the 16 samples of a period and the last sample
of the previous one, inverts them for a falling edge, overrules an isolated
sample by its two neighbours so that one swapped pair of cells moves the edge
by at most a code, and emits the first edge of the period as the raw code 0
to 15. The coarse time is cap_time less the decode latency of eight cycles,
one more when the edge fell between the last instant of the previous period
and instant 0. The joining register adds one cycle to the seven of release
1.1, and the decode latency takes it back, so the coarse time and the code of
an edge are those of release 1.1 whenever the B group sits at its calibrated
offset. The partitioned retiming and the thermometer decode follow section
7.3 (16-bin TDC-Entwurf) of the first thesis, and the coarse counter with a
fine interpolation follows section 3.2 (Tecniche di misura) of the thesis
"Elettronica integrata per la comunicazione quantistica".

Group phase and tap retiming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim can put the PLL B group at any offset from the PLL A group, so the
B word reaches cap_clk[0] through a tap chosen from a measured phase instead
of through a fixed edge. ets_group_phase measures the phase phi of the
cap_clk[4] rising edge after the cap_clk[0] rising edge, in sixteenths of a
period, for every converter of the shell (both trigger inputs and the bit
clock phase converter of the ADC receiver).

Each of cap_clk[4:7] toggles a flip-flop of its own, and the four toggles are
sampled at the eight PLL A instants (0, 1, 2, 3, 8, 9, 10 and 11 sixteenths),
retimed into cap_clk[0] like the A cells and held two more cycles for
metastability. Toggle k flips once a period, at phi + k. The first instant
whose sample differs from instant 0 bounds that flip to the interval ending
there, or to 11 to 16 when none differs. Each interval is marked as the
closed set of sixteenths from its start to its end. Moved back by k, the four
intervals meet in an arc of at most 2/16, because together they leave only
the instants 4 and 12 unsampled. The code m is the middle of that arc, or its
later end when the arc is 1/16 long, so m is within 1/16 of phi. With an
in-group clock spread two toggles can place phi on either side of a
sixteenth. Their intervals then share only that end, which is taken as m,
and m is within 1/16 of phi plus the spread. A metastable sample
resolves to a value that is right on one side of its instant, so it moves
the arc but not out of reach of phi. The toggles have no reset, because a
reset from cap_clk[0] would cross into the PLL B clocks, and each toggle is
judged by where it flips, not by its level. A measurement is taken only when
every toggle has changed between two consecutive periods and the arc is not
empty, and is otherwise tried again.

**Widened arcs.** The routed path from one toggle to its eight samplers is
not the same for every sampler. In the locked placement of release 1.3 the
paths of one toggle differ by up to 1.13 ns (nextpnr's figures), almost 3/16,
so one sampler can see a flip after a later instant has already seen it, and
at some group offsets the four intervals have no sixteenth in common. The
first measurement of release 1.3 gave no code there, and the engine, which
measures again after every retrim and holds every round without a code,
stopped at those trim indices (38 to 41 at nextpnr's maximum figures and 81
at its minimum on the routes of cceb794). When the four arcs have nothing in
common, each arc is widened by 1/16 at both ends, and m is taken by the same
rule from the common part of the widened arcs. With every flip seen at its
clock edge the arcs always meet, so the widened arcs are never used and m
stays within 1/16 of phi. Otherwise the common part of the widened arcs lies
within 1/16 of every toggle's own interval. The tap hop check of the flow
(rule C) judges every m within 1/16 of the phases that the toggles' routed
paths show at both figures, and the trim map fails when the measurement can
give a code outside that window at any group offset, in 1 ps steps, on the
routed paths of every locked run. On the routes of cceb794 and of the
release run of 2867457 no code lies outside the window and every trim index
has a code. ``tb_group_phase`` moves
the four toggles against each other by up to 600 ps, where the measurement
without widening has no valid result at 148 and 8 of 1,808 phases.

The B word is sampled into the A group on cap_clk[0] rising (tap 0),
cap_clk[3] rising (3/16), cap_clk[0] falling (8/16) or cap_clk[3] falling
(11/16), at the tap nearest half a period after the B word's launch edge as m
gives it. No tap is more than 2/16 from that point, so with m within 1/16 the
hop keeps at least 5/16 of a period of setup and of hold at every offset
that the trim can set, less the in-group spread (20 ps budget). Unused taps on cap_clk[0] are held at zero, so the
taps are combined by an OR, and the taps on cap_clk[3] pass through
cap_clk[0] registers as in the bit clock retimer. A padding register then
puts the B word beside the A word that the alignment rule gives.

The B word of the PLL B period that starts at s = nT + (m/16)T joins A word
n when m <= 11 and A word n + 1 when m >= 12. At the nominal group phase
(m = 4) the B cells therefore join the A cells of the same period, as in
release 1.1. A group within 1/16 of the 12/16 boundary can be measured
either way, and the choice holds until the next measurement.

======= ======== =============== ==============
m       Tap      Launch to tap   Padding
======= ======== =============== ==============
0, 1    8/16     8/16, 7/16      one cycle
2 to 5  11/16    9/16 to 6/16    none
6 to 9  0        10/16 to 7/16   none
10, 11  3/16     9/16, 8/16      none
12, 13  3/16     7/16, 6/16      one cycle
14, 15  8/16     10/16, 9/16     one cycle
======= ======== =============== ==============

The phase is measured again after every lock of PLL B: at power-up, after a
loss, and after every retrim and sweep step, each of which holds PLL B in
reset. The measurement restarts when the capture reset is asserted or when
PLL B's lock, synchronized to cap_clk[0], is low. It waits 16 cycles for the
toggles and the sample pipeline, takes m, and is in force 32 cycles later,
once every converter has cleared the words retimed on the previous tap. It
therefore ends about 50 capture cycles (0.3 us) after the capture reset is
released, long before the training that follows every bring-up, and adds
nothing to the re-arm time below. Until it is in force:

* the converters report no hit, so neither the histograms, the rounds of the
  calibration engine nor the event FIFO count an edge timed through a stale
  tap, and the bit clock phase converter gives the latency measurement no
  sample;
* the health unit does not release the acquisition halt, in the same way as
  it waits for training, frame lock and the engine's table restore.

The measured m and its valid bit can be read in SAMPLE_LATENCY[27:24] and
SAMPLE_LATENCY[28].

The hop from the B word register to the taps has no synchronizer, so its
only timing proof is rule C of the clock and reset plan, which judges it at
every trim offset with the tap that the measurement would choose. Under
TB_CELL_DELAYS, a define of the testbench that synthesis never sets, each
ets_tdc (parameter INDEX, 0 and 1 for the trigger inputs and 2 for the bit
clock phase converter) passes each cell to its retiming registers through a
transport delay of ``tb.cell_delay_ps[INDEX][j]`` picoseconds, which the
testbench may change at run time.

Capture clusters
~~~~~~~~~~~~~~~~

Each input's 16 capture cells are placed one to a logic tile, because the
nextpnr 0.11 placer requires one clock net, one clock edge and one LSR net
for every flip-flop of a tile. The tiles are chosen from nextpnr's routed pip
delays, and each input's net is bound to a fixed route tree from its pad.
Both clusters lie on one spine and one branch of the upper left quadrant.
The bels are listed in ``constraints/floorplan.py`` and the routes in
``constraints/capture_routes.json``, and both are carried into image B by the
shell lock.

========== ==== ================ ============
Input      Pad  Data arrival     Data spread
========== ==== ================ ============
trig_in[0] A2   926 to 936 ps    10.0 ps
trig_in[1] C1   669 to 674 ps    5.0 ps
========== ==== ================ ============

These are routed delays of a stand-in with the same pads and clocking
(``runs/flow/capture_cluster.rst``). nextpnr 0.11 gives the global clock
routes no delay, so the clock arrival spread within a cluster is not
measured. Placing both clusters on one branch is the only measure taken
against it.

Histogram hit rule
~~~~~~~~~~~~~~~~~~

The histograms (HIST_0, HIST_1 and the rounds of the calibration engine,
including the round total) do not take every hit that acquisition takes.
Which hits they count depends on the group phase m of the PLL B group
(section Group phase and tap retiming). Acquisition does not use this rule:
TRIG_EDGES, holdoff, the event FIFO, the time stamps and the codes keep every
hit.

The terms below are those of the decoder. For word w, smooth[0] is the raw
level of cell 15 of word w - 1, smooth[1] to smooth[15] are the smoothed
levels of cells 0 to 14 of word w, and smooth[16] is the raw level of cell 15
of word w, all after the polarity is applied. rise[p] = !smooth[p] &&
smooth[p + 1] for p = 0 to 15 marks a rise between instant p - 1 and instant
p of the word, and the first marked p less one (modulo 16) is the raw code.
Every step of the smoothed level stream therefore belongs to exactly one
word. The raw PLL A sequence of word w is cell 11 of word w - 1, cells 0, 1,
2, 3, 8, 9, 10 and 11 of word w and cell 0 of word w + 1, without smoothing;
its first step (cell 11 of w - 1 to cell 0 of w) is the head pair of w and
its last step (cell 11 of w to cell 0 of w + 1) is the tail pair of w, which
is also the head pair of w + 1. The two pairs are the shared pair of cell 11
and the next cell 0.

**Rule in force.** The full rule is in force while the group phase is valid
and m equals the reference code, and the PLL A rule otherwise. The reference
code is the m that the measurement reads at the calibrated offset. It is not
4: each toggle reaches its samplers through its own clock-to-output and
route, 0.64 to 1.72 ns in the release 1.2 runs of ebaf912, so the routed
shell reads m = 7 at the calibrated offset and m = 4 only from -1.96 to
-0.31 ns (section Range of the full rule and double counts), and these delays move
with the silicon and its temperature. The engine therefore keeps the
reference (CAL_REFERENCE):

* at every table load it takes the m of the round that gave the table, which
  lies within 30 ps of the calibrated offset;
* after a formula retrim from a passed round, it takes the m of the next
  round judged or spoiled, because a formula retrim lands next to the
  calibrated offset while the relock may read the neighbouring code;
* a host write of CAL_REFERENCE sets it, so that the factory can store the
  code read at its calibration with the trim and the tables and load it at
  start-up.

The reference is invalid after power-up until one of these sets it. Sweep
steps, larger retrims, host writes of CLOCK_TRIM and losses leave it
unchanged, so far from the calibrated offset m differs from it and the PLL A
rule is in force. The reference reaches the converters through a
synchronizer, and a change is seen by the two inputs within a few capture
cycles of each other.

Each converter registers the rule from m, its valid bit and the reference,
so the rule changes only when one of them does. SAMPLE_LATENCY[29] reads 1
while the full rule is in force on input 0. A round of the calibration
engine latches the rule and m at its start; a round in which either changes
is spoiled (below), so no round is counted under two rules. The rule and m
of the last round that the engine judged or spoiled read in
CAL_SPOILED[16] and CAL_SPOILED[23:20].

**PLL A rule** (release 1.2). A word w that the decoder found is counted when
its raw PLL A sequence holds a step from the inactive to the active level:
inner(w) among the steps from cell 0 to cell 11 of w, tail(w) in its tail
pair, or head(w) in its head pair. The head pair serves w only when it is
free, that is when word w - 1 was not counted through its tail pair alone:
consumed(w) = found(w) and tail(w) and not inner(w) and not (head(w) and
not consumed(w - 1)), and counted(w) = found(w) and (inner(w) or tail(w) or
(head(w) and not consumed(w - 1))).

**Full rule.** A word w is counted when the decoder marks a rise at p = 1 to
15, or at p = 0 through the shared pair: rise[0] counts only when the head
pair of w steps from the inactive to the active level and word w - 1 did not
use it up. Word w uses the shared pair up when its only marked rises lie at
p = 12 to 15, between its cell 11 and the next cell 0, and it was not counted
through rise[0]::

   head_counted(w) = rise[0] and head(w) and not consumed(w - 1)
   counted(w)      = rise[1] or ... or rise[15] or head_counted(w)
   consumed(w)     = (rise[12] or ... or rise[15]) and not (rise[1] or ... or
                     rise[11]) and not head_counted(w)

consumed is one register shared by both rules; it is cleared by the capture
reset. The code counted is the decoder's raw code of the word, so under the
full rule the histograms see the same hits and codes as acquisition, except a
rise at p = 0 that the shared pair does not carry. The smoothing puts right a
PLL B cell that has passed one PLL A neighbour, but the raw cell 15 is the
neighbour of both word ends; the shared pair keeps a pulse whose level at
cell 15 reads wrong from being counted in both words.

**Spoiled words.** Code density needs every rise of the selected polarity
counted, and the histograms count at most one hit per word. A word w spoils
the round in progress when it holds two rises of the rule in force: under
the full rule two or more of rise[0] to rise[15]; under the PLL A rule two or
more inactive-to-active steps among the eight steps that w owns in its raw
PLL A sequence (its head pair and the seven steps from cell 0 to cell 11).
The PLL A rule uses its own steps because far from the calibrated offset the
smoothed word of one pulse can show two rises, while the PLL A cells are
always in order. A spoiled word is still counted by the rule above. A spoiled
round runs to its total like any other, is announced to the engine with its
spoil flag, and neither passes, nor is held, nor opens or continues a sweep;
the engine counts it in CAL_SPOILED[15:0]. A change of the rule in force
during a round spoils it in the same way. HIST_0 and HIST_1 outside the
engine's rounds are not spoiled.

The engine therefore calibrates only on triggers whose period exceeds the
capture period (6.25 ns, 160 MHz) by enough that no word holds two rises. A
faster periodic trigger puts two rises in one word at least once every few
hundred words and spoils every round; such a signal must reach the trigger
input divided. Acquisition of fast triggers is unchanged, since holdoff keeps
qualified events at least four capture cycles apart.

Range of the full rule and double counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a group offset t the toggle of cap_clk[4 + k] flips (4 + k)/16 of a
period plus t after the cap_clk[0] rising edge. All four intervals meet in
the arc of sixteenths 3 to 5, which gives m = 4, while toggle 0 flips after
instant 3 and toggle 3 flips no later than instant 8, that is for t from
-T/16 to +T/16 (T the capture period). The samplers have a setup of 0 and a
hold of 0.232 ns (Trellis), so a flip up to 0.232 ns after an instant may
still be read as not yet flipped. At the late end toggle 3 can then flip up
to 0.232 ns after instant 8 and still give m = 4. At the early end a flip of
toggle 0 within 0.232 ns after instant 3 can give m = 3 as well as 4. With
the 20 ps in-group spread on either end, m = 4 can be read for t from
-0.411 to +0.643 ns, and is read for certain from -0.139 to +0.371 ns.
``python3 -m pytest tests/test_pulse_width.py`` finds the same ends with the
model's measurement (``model.retiming.measure``): m = 4 possible from
-0.391 to +0.623 ns without spread and from -0.421 to +0.633 ns with the
spread alternating +10 and -10 ps by clock, and certain from -0.159 to
+0.391 ns without spread.

A PLL B instant passes its PLL A neighbour once abs(t) exceeds T/16 (late,
cell 7 passes cell 8 and cell 15 passes the next cell 0; early, cell 4
passes cell 3 and cell 12 passes cell 11), and passes a second one only
beyond 2T/16 (0.781 ns). Inside the range abs(t) stays below 0.643 ns, so no
instant passes more than one neighbour, and the smoothing, which overrules
one swapped sample by its two neighbours, leaves one rise per pulse. With
every sample taken as a point, the model of the full rule gives exactly one
counted hit per pulse from 1.7 ns at every offset of the range.

Two samples escape the smoothing. The raw cell 15 is the left neighbour of
cell 0 in the next word and is not smoothed, and a sample inside its hold
window can read the new level. A late cell 15 of word w - 1 samples t - T/16
after instant 0 of word w. A rise that lands after instant 1 of word w but
inside the hold window of that cell 15 can be read by cell 15 and missed by
cell 1, so word w - 1 counts code 14 and word w counts code 1. The rise must
land in a window of t + 0.232 ns - 2T/16 = t - 0.549 ns, which opens at
+0.549 ns and is 0.093 ns wide at the late end. A pulse there is counted
twice with a probability of at most that window over T, 1.5 % at the late
end, and 0.37 % when the two metastable samples resolve either way at even
odds. The same window on the fall could count a trailing edge only through
rise[0] of word w, which the shared pair refuses unless the pulse rose after
cell 14 of word w - 1, that is for pulses below 0.6 ns. The extra hit is
code 14, a non-edge code, so D keeps its value and delta shrinks by the
share of extra hits, at most 1.5 % of about 0.45 ns (7 ps).

=================== ============ ====================== ================== ===================
Group offset t (ns) m read       B instants past an A   Extra counts per   Round at this
                                 neighbour              pulse              offset
=================== ============ ====================== ================== ===================
-0.411 to -0.391    3 or 4       cells 4 and 12, by the none               sweep or retrim
                                 spread only                               (4 abs(D) near N)
-0.391 to -0.139    3 or 4       none                   none               retrim
-0.139 to +0.371    4            none                   none               table within
                                                                           +/-0.030, retrim
                                                                           outside
+0.371 to +0.391    4 or 6       none                   none               retrim
+0.391 to +0.549    4 or 6       cells 7 and 15         none               sweep, code 15
                                                                           empty
+0.549 to +0.643    4 or 6       cells 7 and 15         at most (t - 0.549 sweep
                                                        ns) / T, 1.5 % at
                                                        the end
=================== ============ ====================== ================== ===================

Within abs(t) <= T/16 the code widths give delta = t when samples are
points, so a passing round asks for a retrim once abs(delta) exceeds 30 ps,
and a table is loaded only within about 30 ps of the calibrated offset. Late by
more than T/16, code 15 is empty and every consistent round meets the sweep
condition, so no table and no formula retrim can follow a round that holds a
double count. Early by more than T/16, 4 abs(D) is about N and a passing
round opens a sweep or asks for a retrim. Taking the whole hold window as a
band in which a sample resolves at random shortens the codes beside the
passed neighbours instead (codes 0, 6 and 8 by 12 % at +0.35 ns), and such
rounds would be held without the sweep condition from about 0.32 to 0.49 ns
late and from about 0.32 ns early to the end of the range. The trim map
samples the capture cells as points, so it does not show that case. The counts above
come from a transcription of the full rule on ideal instants
(``python3 -m pytest tests/test_full_rule_range.py``), exact over the phase
of pulses of 1.7, 3 and 8 ns with every metastable sample taken both ways, at
ten offsets from -0.42 to +0.643 ns. The same figures, missed pulses, double
counts and spoiled words, came out of a first version of it in 0.5 ps phase
steps at 20 offsets from -0.43 to +0.66 ns with and without the spread.

The derivation takes each toggle's flip to reach its samplers at its clock
edge, as the measurement is specified. The routed toggle paths (clock to Q
and route) delay it. ``flow/retiming.py`` writes the path of each toggle to
each of its eight samplers into the run's delay file (``group_phase_paths``,
with the launch and capture clock arrivals and the sampler's setup and hold,
at nextpnr's minimum and maximum figures). The measurement of
``model.retiming`` moves each sampler's flip by its own path at the figure
that the trim map takes for the rest of the run. In the eight release runs
of ebaf912 the 32 paths run 0.64 to 1.72 ns and differ by up to 1.08 ns
between the samplers of one run. Every run then reads m = 7 at the
calibrated offset at both figures, and m = 4 only from -1.96 to -0.31 ns,
where a PLL B capture cell has passed up to four PLL A neighbours. Keyed to
m = 4, the full rule would be in force only where the smoothing cannot put
the order right, and never at the calibrated offset, so it is keyed to the
reference code that the engine learns at the calibrated offset (section
Histogram hit rule).

The derivation above holds for the range of that code when the toggles reach
their samplers together. With the routed paths the range of m = 7 differs by
at most 21 ps between the eight runs:

======== ============================= ===========================
Figure   m = 7 can be read (ns)        Only m = 7 is read (ns)
======== ============================= ===========================
minimum  -0.267 to +0.612 (+0.622 on   -0.036 to +0.409 (+0.411 on
         A 2 and A 4)                  A 3, A 4 and B 1)
maximum  -0.471 to +0.379 (+0.400 on   -0.240 to +0.252 (+0.259 on
         A 2 and A 4)                  A 3, A 4 and B 1)
======== ============================= ===========================

Within that range no PLL B capture cell has passed more than one PLL A
neighbour, on any run at either figure, so the smoothing leaves one rise per
pulse as derived above. The range lies off centre. Its late end at the
minimum figures (+0.622 ns) lies beyond +0.549 ns, so the double counts of
the last row of the table above can occur there, and its widest gap (two
spacings, 0.622 ns, the spread and the aperture, 1.655 ns) is still covered
by the 1.7 ns of section Trigger pulse width. At the minimum figures m = 6
can be read from 36 ps before the calibrated offset, and at the maximum
figures m = 8 from 0.25 ns after it. A group that a sweep leaves there can
read the neighbouring code and then stays under the PLL A rule, which holds
every round of 1.7 ns pulses. With the reference taken only after formula
retrims of at most two indices, the trim map of the calibration manual (Trim
map of the release 1.2 routes) held 141 starts in this way, 48 to 165 ps
early at the minimum figures and 258 to 414 ps late at the maximum figures,
all outside the 40 ps budget, and none with 3 ns. On the routes of the
release run of 5586388 it held two starts inside the range at 1.7 ns, which
a retrim of three indices had left at -12.4 ps where m = 6 is read, so the
reference is now taken after every formula retrim. The figures were taken at commit f248b80 from the range report of
``python3 -m model.trim_map build/flow/runs/{A,B}_{1,2,3,4} --trim
constraints/locks/trim.json --workers 3``, on the routed runs of ebaf912
with their delay files written again by ``flow/retiming.py`` (1 ps steps of
group offset, with the 20 ps in-group spread). A formula retrim takes the
code read after it as the reference, so the range moves with a group that
drifts. No drift case was run in the model with the
routed paths.

Trigger pulse width
~~~~~~~~~~~~~~~~~~~

The decoder overrules an isolated sample by its two neighbours, so a pulse
is decoded only when it holds two adjacent instants with their setup and
hold. At a group offset t the widest span of two adjacent instants, counted
from the instant before them, is two spacings plus abs(t), between instants 2
and 4 for a late group and between instants 6 and 8 for an early one. A pulse
at least that long, plus the aperture, gives a rise whatever its phase.

Acquisition runs at the calibrated offset, within the 40 ps budget of the
calibration engine, and times every pulse from 1.1 ns:

=============================================================== ============
Term                                                            Time
=============================================================== ============
two instant spacings                                            0.781 ns
group offset within the calibration budget                      0.040 ns
in-group clock spread (the budget)                              0.020 ns
slice flip-flop setup and hold (0 and 0.232 ns, Trellis)        0.232 ns
sum 1.073 ns, rounded up to 50 ps                               1.1 ns
=============================================================== ============

The histograms under the full rule must count a pulse at every offset at
which m = 4 can be read. That range ends at +0.643 ns, where the toggle of
cap_clk[7] flips inside the hold window of the instant 8 sampler (section
Range of the full rule and double counts), so the histograms count every
pulse from 1.7 ns:

=============================================================== ============
Term                                                            Time
=============================================================== ============
two instant spacings                                            0.781 ns
late end of the m = 4 range (1/16 period, toggle sampler hold   0.643 ns
0.232 ns, spread 0.020 ns)
in-group clock spread (the budget)                              0.020 ns
slice flip-flop setup and hold (0 and 0.232 ns, Trellis)        0.232 ns
sum 1.676 ns, rounded up to 50 ps                               1.7 ns
=============================================================== ============

This width is SHORTEST_HISTOGRAM_PULSE_PS (1,700 ps) of the trim map and of
the top-level cases that run the engine on short pulses. At the early end of
the range (-0.411 ns) the same sum is 1.444 ns, and 1.45 ns covers offsets
up to +0.417 ns only. Between +0.417 and +0.643 ns, which m = 4 reaches only
through the hold window, a 1.45 ns pulse can be missed. The model confirms
the first row and the offset term: with ideal cells and registers
(``python3 -m pytest tests/test_pulse_width.py``), the shortest pulse that
every phase decodes is two spacings plus abs(t) within 0.5 ps at every
offset tested from -0.411 to +0.643 ns, and at +0.643 ns 14 % of the pulses
of 1.45 ns less the aperture give no hit, against none at 1.7 ns. The width
holds for the range as the measurement is specified. On the routed shell
the m = 4 range moves with the toggle paths (section Range of the full rule
and double counts), and the width must be taken again at its widest gap.

Under the PLL A rule, far from the calibrated offset, a hit is counted only
when the raw PLL A cells hold a rise, and a pulse covers one PLL A instant
with its setup and hold whatever its phase from 2.25 ns:

============================================================= ============
Term                                                          Time
============================================================= ============
largest gap between PLL A instants (instants 3 to 8, 11 to 0) 1.953 ns
in-group clock spread (the budget)                            0.020 ns
slice flip-flop setup and hold (0 and 0.232 ns, Trellis)      0.232 ns
sum, rounded up to a quarter nanosecond                       2.25 ns
============================================================= ============

At 2.25 ns the trim map still held 12 of 320 starts on the designated run of
the tap retimer (the unlocked run of image A, seed 1, of commit 8279688,
mapped from commit cbac9d5), at group offsets of +2.58 to +2.91 ns, and at
3 ns it held none. On the eight release runs of ebaf912 it held 98 of 2,560
starts at 2.25 ns, 7 at 2.5 ns and none at 2.75 ns
(``runs/model/trim_map_narrow_pulses.rst``), for the cause given in the
calibration manual (Held starts with narrow pulses). A sweep from a far
offset therefore needs pulses of 3 ns. Once the sweep has brought the group within
the m = 4 range, drift following and the formula and table rounds work with
pulses down to 1.7 ns. Narrower pulses are still timed for acquisition from
1.1 ns, but may be missing from the histograms.

Qualification and holdoff
~~~~~~~~~~~~~~~~~~~~~~~~~

Source and polarity selection, arming and holdoff act in cap_clk[0] before
any crossing. A qualified edge starts a holdoff of max(TRIG_HOLDOFF, 4)
capture cycles, so qualified events are at least four capture cycles apart
and reach the event FIFO at most at 40 M/s, half the rate at which core_clk
drains it. The holdoff is counted in the capture cycles in which the decoder
finds the edges. An edge of raw code 15 is found in the cycle after its
coarse time. Each edge of the selected polarity on the selected input is
counted in TRIG_EDGES, those suppressed by holdoff or while not armed in
TRIG_SUPPRESSED, and qualified events refused by a full event FIFO in
TRIG_DECLINED. All three saturate, and TRIG_EDGES = accepted into the FIFO +
TRIG_SUPPRESSED + TRIG_DECLINED.

The three counters also clear when ACQ_CONTROL[0] rises. The rise crosses
from core_clk in an ets_pulse_sync and clears all three in one capture cycle,
within one core cycle and four capture cycles of the write, so a read that
the host sends after the write's answer sees the cleared counts. The
converter takes about ten capture cycles from the pad to the counters, so an
edge up to 70 ns before the write can be counted after the clear. Set against
ACCEPTED_TOTAL and DECLINED_TOTAL, the sum above therefore holds for a run
whose edges keep 200 ns from the write that set run.

Calibration
~~~~~~~~~~~

Bin widths are set by the routed delays and are corrected by code density.
With triggers uncorrelated to the capture clock, the count of a raw code is
proportional to its bin width, so a table of 16 fine times per input, in
1/256 of a capture cycle, turns each raw code into its bin centre. The table
resets to 16 q + 8, the centre of a code of nominal width. The factory table
is loaded at start-up and kept by the settings store, and the calibration
engine (below) replaces it with tables measured on the board while it runs.

The tables are kept in logic on core_clk, so that neither a capture reset nor
a retrim clears them. Events leave the capture domain as source, 40-bit
coarse time and raw code through an event FIFO of 4 entries, and the fine
time is looked up from the table of the event's input at the FIFO output, in
the cycle that registers the event, so evt_fine keeps the latency of the
earlier design. Each event carries the table generation (evt_gen) of the
table that timed it. Qualified events are at least four capture cycles
apart, so the FIFO cannot fill while its read side runs.

The histogram of each input is 16 saturating 32-bit counters in the capture
domain. Every hit of the selected polarity on that input that the histogram
hit rule counts, whether holdoff and arming
pass it or not, and one hit per capture cycle is taken while the host or the engine
reads it. While the engine is off the host runs it through HIST_CONTROL.
While the engine is on it runs rounds instead: a request clears the
histogram, every count stops in the cycle that the histogram's own total
reaches 2^k, and the 16 counts of the cycle in which the total reached
2^(k-1) are kept as the first half. Both points are decoded a cycle ahead
from the total and the increment, so the counter enables see only
registers. The round is then frozen and announced to the engine by a level,
and it stays frozen until the engine withdraws its request. A host write of
HIST_CONTROL (not a replayed one) spoils the round in progress in the
capture domain, so that round never gives a result.

The factory calibration of a board sets CLOCK_TRIM too, because the code
density of the raw codes shows the offset between the two groups. Bins 3 and
11 end at the first instant of the B group and bins 7 and 15 at the first
instant of the A group, so a B group that is late widens codes 3 and 11 and
narrows 7 and 15, and the group offset is

   delta = (w3 + w11 - w7 - w15) / 4

from the bin widths w_k, valid while the magnitude of delta is below one
bin. The trim is counted as n = 4 TRIM_C + 5 TRIM_D modulo 160, in units of
39.0625 ps, and is written as TRIM_D = n mod 4 and TRIM_C = ((n - 5 TRIM_D) /
4) mod 40. A step of n moves the B group later, so a positive delta is
corrected by lowering n. The trim is stored with the table and loaded at
start-up. It is not in the settings store, because CLOCK_TRIM lives on
ref_clk and survives every loss.

Calibration engine
~~~~~~~~~~~~~~~~~~

The engine (ets_cal_engine) runs on ref_clk and is reset only by the
power-on reset, so its state, its sweep, the table generation and a master
copy of the last accepted tables survive every retrim and loss. It is
enabled at power-up with auto-retrim and one sweep grant (CAL_CONTROL). It
runs a round on both inputs at once and takes the results in the order that
they finish, input 0 first when both are ready. A round is taken at the trim
index n and the k that the engine holds when it requests the round, k being
CAL_CONTROL[12:8] clamped to CAL_K_MIN to 20 (CAL_K_MIN is a shell
parameter, 14 in the images). With N = 2^k, h_q the count of code q and a_q
its first-half count, a round is judged as follows, in integer arithmetic.
E' is the set of non-edge codes (every code except 3, 7, 11 and 15).

1. The round is consistent if ``abs(2 a_q - h_q) <= HALF_BOUND[k]`` for
   every q in E', with ``HALF_BOUND[k] = ceil(5 sqrt(15 2^k) / 16)``, and
   uniform if ``abs(160 h_q - 10 N) <= N`` for every q in E'. It passes when
   it is both. An inconsistent round is held (CAL_ROUNDS[31:16]) and nothing
   else is taken from it.
2. D = h3 + h11 - h7 - h15, and the reported delta is
   floor((3125 D + 2^k) / 2^(k+1)) ps, saturated to 16 bits signed.
3. The sweep condition is that one of h3, h7, h11 and h15 is 0, or
   ``4 abs(D) >= N``. A consistent round that is not uniform is held, but
   with the sweep condition and at least SWEEP_CODES (5) of its 16 codes
   non-zero it also opens a sweep. A passing round with the sweep condition opens a sweep too.
   A sweep opens only with auto-retrim set and a grant held, and otherwise
   nothing more is done with the round.
4. Otherwise a passing round with ``625 abs(D) > 12 2^k`` (delta above
   30 ps) requests a retrim to n' = (n - floor((40 D + 2^(k-1)) / 2^k)) mod
   160.
5. Otherwise entry q of the input's new table is
   min(255, floor((2 S_q + h_q + 2^(k-8)) / 2^(k-7))), S_q being the sum of
   h_j for j < q. The table becomes the input's master copy and is sent as a
   shadow with the next generation.

HALF_BOUND is 20, 28, 39, 55, 78, 110, 155, 220, 310, 439, 620, 877 and 1240
for k = 8 to 20. The delta of every passing round, and of a round that opens
a sweep, is reported in CAL_STATUS[31:16].

The engine reads a finished round through a multiplexer on the frozen
counts, a code at a time, and scales each count by 2^(20 - k), one bit per
cycle, as it reads it. Both sides of every test scale alike, so the tests
are exact with the bounds for N = 2^20 as constants (h between 58,983 and
72,089, a retrim for a scaled D of 20,133 or more) and every division is a
fixed shift. 3125 D is formed by shift and add over 12 cycles. A round takes at
most about 250 ref_clk cycles (10 us, at k = 8). The engine then checks that the round is
still announced and that acquisition stayed up for four more cycles, and
only then acts on it, so a round cut by a capture reset, a loss or a host
clear gives no result.

A round that the trigger unit announces spoiled (section Histogram hit rule)
is not read. The engine confirms it in the same way, counts it in
CAL_SPOILED[15:0], saturating, and withdraws the request, so the next round
starts at the same n and k. A spoiled round is neither passed nor held. It
changes neither the reported delta nor a sweep in progress, which stays at
its step without counting the round as a repeat, and it opens no sweep, so a
grant stays held. CAL_SPOILED[16] and [23:20] keep the hit rule and m of the
last round that the engine judged or spoiled, taken from the trigger unit
with the round. Like the other engine counters, they are cleared only by the
power-on reset.

Reference. The engine keeps the reference code of the full hit rule (section
Histogram hit rule) in CAL_REFERENCE, a 4-bit code and a valid bit that only
the power-on reset clears. It drives both to the trigger unit as ref_clk
levels. Each round comes with the m and valid bit that the trigger unit
latched at its start, and the reference is set from them as follows.

* A table load sets the code to the m of the round that gave the table and
  sets the valid bit.
* A passing round that queues a formula retrim (step 4 above, with
  auto-retrim set) marks the reference
  for adoption. The next round that the engine judges or confirms spoiled
  clears the mark, and if its m is valid it sets the code to that m and sets
  the valid bit.
* A host write of CAL_REFERENCE sets the code from bits [3:0] and the valid
  bit from bit [4], whether the engine is on or off. It is applied after the
  engine's own update in the same cycle.

A stop of the engine, a host write of CLOCK_TRIM and a retrim dropped at the
apply step clear the mark. Sweep retrims, a retrim of three or more indices
and a request without auto-retrim never set it. A round whose m is not valid
leaves the reference as it is, and so do a stop, a restart by CAL_CONTROL and
every loss.

The counts of a round are multinomial with p = 1/16 per code of nominal
width. D then has a standard deviation of sqrt(N) / 2, so delta has
781.25 / sqrt(N) ps, which is 6.1 ps at k = 14, 3.1 ps at k = 16 and 24 ps
at k = 10, and the 30 ps retrim threshold is 4.9 standard deviations at
k = 14 and 9.8 at k = 16. 2 a_q - h_q is the difference of two halves of
N / 2 events, with a standard deviation of sqrt(15 N) / 16, so HALF_BOUND is
five standard deviations and a round of uncorrelated triggers is held by it
with a probability of about 7e-6 (12 codes at 5.7e-7 each). The 10 % width
bound is 3.3 standard deviations of h_q / N at k = 14 and 6.6 at k = 16 for
a code of nominal width. A non-edge code 5 % wide of nominal (the in-group
spread) keeps only half that margin, 1.65 standard deviations at k = 14, so
at that k such a code holds about 5 % of rounds, and k = 16 is the default.

Beyond about 1.09 bins of group offset some B group cells sample after their
A group neighbours, the bubble smoothing of the decoder deforms the non-edge
codes and no round is uniform. Such a round is still consistent, and it
populates 6 to 16 codes, which is why it may open a sweep. SWEEP_CODES is
one less than the fewest codes found at any trim of the routed runs. A
trigger locked to the sample clock with little jitter fills 1 to 3 codes and
never opens a sweep. One with a few hundred ps rms of jitter can open one
sweep per grant, which fails and ends at its starting n.

Sweep. The round that opens a sweep is step 0 at n0, and steps 1 to 15 are
retrims to (n0 + 10 i) mod 160, one round each. A round of a step that does
not pass is taken again at the same n, twice at most, and the third one
moves the sweep on. A candidate is a passing round with every edge code
non-zero, and the best candidate has the smallest magnitude of D (unscaled),
the first one on a tie. After step 15 the engine retrims to the best n (when
it differs from the current one) and sets CAL_STATUS[4], or with no
candidate retrims to n0 and sets CAL_STATUS[3]. A grant is held once after
power-up and once per host write of CAL_CONTROL[2] = 1. A sweep ends without
a result if auto-retrim is cleared or a step is dropped. Sweep retrims are
counted in CAL_RETRIMS like the others.

A training fault during a sweep pauses the sweep at its step. The retrim of
the step has been applied, and acq_up stays low while the receiver retries,
so the engine waits for acq_up after the retrim without a time limit. It
keeps its sweep state (n0, the step, the repeats of the step, the best
candidate and the grant), runs no round and requests no retrim. When a
training passes and the halt is released, the round of that step runs and
the sweep goes on, so a sweep still takes at most 46 rounds, however long
the fault lasted. A host write that stops the engine ends the paused sweep
at once, and one that clears auto-retrim ends it at the round of the step,
as at any other time. A loss or a host retrain command during the pause
changes only the training.

Retrim. With auto-retrim set, the engine raises cal_hold and waits for
acq_held, which the core raises once it declines every event and the frame of
the buffer closed at the swap has been handed to the ring. It then waits 16
ref_clk cycles, which covers the ring's input FIFO, and for the ring writer
to be idle, so that frame is committed. If the trim index still equals the n
that the round was measured at, it sets the trim target to n' through the
health unit as a CLOCK_TRIM write would and lowers cal_hold, and otherwise it
drops the request (CAL_RETRIMS[23:16]) and lowers cal_hold. The next round
starts when acq_up returns. Without auto-retrim a request is only counted and
reported. A retrim is not a loss: it sets no HEALTH_STICKY bit and the next
frame is not flagged recovered.

Stops. A host write of CLOCK_TRIM, of a table register or of HIST_CONTROL
clears CAL_CONTROL[0], records the cause in CAL_STATUS[7:6], ends the round
without result, cancels a queued retrim (counted in CAL_RETRIMS[23:16]) and
withdraws an armed shadow. A host write of CAL_CONTROL[0] = 0 does the same
without a cause. Replayed writes never reach the engine, so a recovery never
stops it. A round also ends without result whenever acq_up is low, and the
engine restarts it when acq_up returns. The engine stays off until the host
sets CAL_CONTROL[0] again, which clears the cause, the sweep flags and the
accepted tables.

Restore. While the engine is enabled and holds an accepted table, it raises
cal_restore_busy from the first cycle of every restore window (from the end
of the replay until the halt is released) and sends its master copy, the
accepted tables with the generation of the last load, with the at once flag.
The health unit keeps the halt until the load has been acknowledged on
core_clk, so the replayed factory table never times an event after a
recovery.

Generations and shadow loads. The engine's tables reach core_clk as a
shadow, which is armed there and loaded at the next buffer opening, or at
once for a restore or while acquisition is stopped, and each load sets the
generation that events and buffers carry. The rules seen at the boundary and
the registers are given in ``doc/interface.rst`` (Table generations and
shadow loads, Collisions).

Capture cell budget
~~~~~~~~~~~~~~~~~~~

The sampling instant of cell j is its nominal phase plus its clock arrival
minus its data arrival, so any routed delay in the cluster turns directly
into bin width. The first three terms share out the quarter bin.
``model.capture`` (``make capture-model``) checks the data spread, the
cross-image match and the resulting DNL and INL on the routed delays of both
images.

============================================== ==============
Term                                           Budget
============================================== ==============
data arrival spread over one input's 16 cells  30 ps
clock arrival spread within a PLL group        20 ps
residual offset between PLL A and PLL B groups 40 ps
worst bin edge, sum of the above               90 ps
limit, a quarter bin                           97.66 ps
each capture path, image A against image B     20 ps
============================================== ==============

The worst bin edge is 90 ps = 0.23 bin against 0.25.

The offset between the PLL A and PLL B groups is the sum of the three
fabric reference routes of the chain (PLL A CLKOP to PLL C CLKI, ref_160 to
PLL D CLKI and ref_90 to PLL B CLKI) and the static phases of ref_160 and
ref_90 after the fed-back outputs of PLLs C and D, less the nominal 90 deg
(1,562.5 ps), taken modulo the 6.25 ns period. PLL alignment errors and the
difference in global insertion between the two groups are taken as 0 ps,
because both groups leave through the top DCC row and any real difference
is a group offset that the trim takes out.

The offset is trimmed at run time by the CLOCK_TRIM register, which moves
the B group later by 156.25 ps per TRIM_C step and 195.3125 ps per TRIM_D
step, in units of 39.0625 ps. Every residue of the period is reachable, so
the residual after the trim is at most 19.53 ps against the 40 ps budget.
The trim is not part of the netlist and does not touch the locks.

``flow/group_offset.py`` reads the three routes of a routed run, with
nextpnr's minimum and maximum delay of each pip, and the PLL settings, and
computes the offset, the best trim and its residual on the maximum figures.
It also reports the spread of the offset between the minimum and maximum
figures (1.4 ns on a design holding only the four PLLs on their sites),
which the factory trim of each board takes out but the routed data cannot
bound. The trim of the
designated run is written to a JSON file that the capture model reads, and
the same trim is applied to the other image. The script fails on a missing
route or report, on PLL settings other than those of the chain, and on a
residual above 40 ps. Drift of the chain with temperature after the factory
trim is outside the routed-delay proof and is corrected in the field by
rerunning the histogram on live triggers.

Sequencer
---------

ets_sequencer applies offset and gain to the samples, delays the stream,
decides on each trigger and swaps the buffers.

Gain and offset
~~~~~~~~~~~~~~~

Each sample lane has a multiplier (eight), and the corrected sample is
y = clamp(((x GAIN) >> 14) + OFFSET, 0, 4095) with the settings of its ADC.
The correction takes three core cycles.

Delay line
~~~~~~~~~~

The corrected stream passes a delay line of DELAY_CYCLES (512) core cycles,
6.4 us, in three block RAMs (108 bits by 512). A window can therefore start
up to PRETRIGGER channel samples before its trigger, with PRETRIGGER at most
WINDOW (128 beats in A, 256 in B). The line stays invalid after a core reset
until all of its words have been written once.

Trigger decisions
~~~~~~~~~~~~~~~~~

An event is decided in the cycle after it arrives. For an event with
window start s0 = t - PRETRIGGER in channel samples, the start beat is
w0 = s0 / LANES and the lane offset is s0 mod LANES. The event is declined
and counted (DECLINED_TOTAL and the frame header) in these cases:

1. Run is 0, or the core is halted or clearing.
2. The active buffer already holds TRIGGER_COUNT accepted triggers (0 acts
   as 1). This holds until the buffer swaps.
3. The window start is less than four beats ahead of the delayed stream, or
   the delayed stream is not valid.
4. Neither slot is free at w0.
5. The pending queue is full.

A slot is free at w0 when it holds no reservation or when w0 lies beyond the
end of its last reservation, which is busy_until = w0 + 1 + SKEW_MAX +
WINDOW_CYCLES - 1 + RMW_LATENCY. Slot 0 is taken before slot 1. An accepted
event enters the pending queue (eight entries, in start order) with its
slot, buffer, phase, lane offset and start beat, and the window opens when
the delayed stream reaches that beat. A declined event reserves nothing.

Buffer swap
~~~~~~~~~~~

The active buffer closes at TRIGGER_COUNT accepted triggers or on
ACQ_COMMAND[0] when it holds a trigger. It swaps when it is closed, when
FRAME_INTERVAL core cycles have passed since the previous swap and when the
other buffer is empty. A window belongs to the buffer that was active when
it was accepted, so windows still open finish in the old buffer while new
ones go to the new buffer. The old buffer is handed to the mergers when its
last window has written its last word.

Window slots and bin accumulator
--------------------------------

Each of the two window slots writes one packed word per channel per cycle.
A word holds the records of LANES consecutive bins of one fine phase, 144
bits (four 512 x 36 block RAMs) in A and 288 bits (eight) in B. Word k of a
window goes to bank k mod 4. Each buffer has four banks of 512 rows, and
bank b, row r holds word k = 4 (r mod R) + b of phase r / R, with R =
WINDOW_CYCLES / 4 (32 in A, 64 in B). Per channel this is 2 buffers x 4
banks x 4 or 8 RAMs, which is 32 RAMs x 4 channels in A and 64 x 2 in B,
128 in both.

Lane rotation
~~~~~~~~~~~~~

A window whose start is not aligned to a beat takes its word from two beats.
Each slot keeps the current beat and the one before it, and lane m of the
word is channel sample (offset + m) of that pair, so a word always holds
samples of consecutive channel sample numbers.

Bank schedule
~~~~~~~~~~~~~

A slot reads a word with its address registered into the RAM on edge c and
writes the updated record on edge c + 4. A read on edge c + 5 or later
returns it, so RMW_LATENCY (P) is 4. Both windows advance by one word a
cycle, so the distance D in cycles between the two windows of a channel is
fixed for their whole overlap. They meet on a bank on every cycle if
D mod 4 = 0 and never otherwise, and they can touch the same word only D
cycles apart. When a window opens, its slot adds the smallest skew in 0 to
SKEW_MAX that gives D > P and D mod 4 != 0 against the window in the other
slot while it is still writing. A slot stays busy
until the last write of its window. Each bank then takes at most one read
and one write per cycle, no word is in flight twice, and the
read-modify-write loop needs no bypass and never stalls. The sample stream
is never stalled.

The exhaustive schedule check (``python -m model.schedule``) and the
pipeline model ``formal/pipeline.m`` show that a legal skew always exists
and that no update is lost. The pipeline model runs at two phases and
windows of 12 words, where the largest skew chosen is 3, and with SKEW_MAX
reduced to 2 it finds an opening with no legal skew. It leaves out lane
rotation, the delay line, halt and re-arm and larger sizes, which the unit
testbench of ets_acquire covers at full size. Simulation asserts that no
bank takes two updates in a cycle and that no row is read while its write is
pending.

Column mergers
--------------

There is one ets_merger per channel. It owns all ports of the inactive
buffer. It reads one row of all four banks per cycle, 8 bins in A and 16 in
B, writes the cleared record back two cycles later, and sums the records of
a column group as the rows pass. With 2^COLUMNS columns (7 to 10), column n
holds bins n B / C to (n + 1) B / C - 1. The column count and sum are the
totals of its bins, and the minimum and maximum are taken over bins whose
count is not zero (a cleared record never wins). An empty column has
empty = 1 and zero minimum, maximum and mean.

The mean in 12.4 format is the exactly rounded quotient
floor((16 sum + floor(count / 2)) / count), from a restoring divider of 16
steps, one quotient bit per cycle. It always lies between 16 minimum and 16
maximum, and simulation asserts this on every column. Columns leave in order
through a queue of four. A merge started with discard or met by a halt reads
and clears all rows but sends no column.

Mask test
~~~~~~~~~

ets_mask_test watches the column stream between the mergers and the frame
builder and counts, per column and channel, the frames in which a column lay
outside the limits that the host loaded. It never stalls the stream, and the
frame builder sends the number of failing columns in header word 13. Its
limits and counters are kept in block RAMs (10 in A, 5 in B) and survive a
core reset. The unit adds 552 LUTs in A and 449 in B, 7.0 % and 7.1 % of the
mergers, against the specification's limit of a tenth. Its registers and
rules are given in ``doc/mask_test.rst``.

Frame builder
-------------

ets_frame_builder takes one column of every channel in turn and sends the
payload words (minimum with the empty flag, maximum, mean) and then the 16
header words, with the checksum last, at the pace of the ring. A halt drops
the frame in progress with frm_abort unless its last word has just been
taken. The header carries the sequence number, accepted and declined
triggers, status (recovered, forced, declined saturated), CAL_ID, the coarse
time of the first accepted trigger, PRETRIGGER, the column count and the
number of columns that failed the mask test.
The sequence number advances when the last word of a frame is handed to the
ring, so a frame dropped by a halt or a discard takes none.

SDRAM controller and frame ring
-------------------------------

ets_sdram drives a 16-bit SDR SDRAM at 133.33 MHz with CAS latency 3 and
burst length 1 (assumed 256 Mbit, four banks of 8,192 rows by 512 columns).
After reset it waits SDRAM_INIT_CYCLES (200 us), precharges, gives eight
refreshes and sets the mode register. It refreshes every 1,000 cycles
(7.5 us) and offers the ring a burst port of up to 32,767 words. The
command, address and output data registers are packed into the I/O cells.
The data output enable and the read capture are fabric registers, because
one enable serves all 16 data pins and an ECP5 I/O cell has a single clock,
while the read capture runs on sdram_read_clk. Each command, with its
address and write word, is decided one cycle earlier into a stage of fabric
registers, which the I/O cell registers copy unchanged. Every command passes
through this stage, so the spacing between commands is the one the timers
set, and the read capture counts its READ_CAPTURE_CYCLES (4) from the READ
at the pins.

ets_ring keeps 1,024 slots of 32 KiB (16,384 words) and a directory of one
entry per slot in a block RAM. The writer takes slot newest + 1, or
newest + 2 when the reader holds newest + 1, clears its directory entry,
writes the payload, then the header, and moves the commit pointer when the
controller reports the header write as executed. A lock loss or an abort
leaves the slot invalid and the commit pointer unchanged. The reader starts
on RING_READ or, with STREAM_CONTROL[0] set, on each commit. It decides from
the directory and the writer's claim before it reads any SDRAM word, and a
slot that is invalid or claimed gives a frame packet of 0 bytes. A frame
that is committed and superseded before the reader is free is not streamed
and is counted in RING_STATUS[31:16].

Frame ring model
~~~~~~~~~~~~~~~~

``formal/ring.m`` checks these messages with three slots, five frames and two
lock losses, and ``formal/README.rst`` gives its sizes and limits. The model
fixed three decisions that the design follows:

* The writer's slot choice and the reader's hold are made in one clock
  domain (sdram_clk), so neither acts on a stale copy of the other.
* The reader decides from the directory and the writer's claim, because the
  header in SDRAM can still be waiting behind a queued invalidate.
* The commit pointer moves when the header write is executed, not when it is
  queued, so a read of the newest slot never finds the old header.

USB bridge and register bus
---------------------------

ets_usb runs the FT232H synchronous 245 FIFO protocol on usb_clk with a
16-byte receive and a 16-byte transmit FIFO. A change of bus direction
passes through an idle cycle. Writes to the host run in bursts of up to 64
bytes and reads from the host in bursts of up to 8 bytes, whenever the other
direction is waiting. The bridge parses 8-byte host packets, answers ID and
the health registers itself from a snapshot on usb_clk, and hands all other
request to ets_regbus on core_clk through a level handshake with held data.
It copies each accepted host write of HEALTH_STICKY, CLOCK_TRIM,
CAL_CONTROL, LOCK_TIMEOUT, RETRY_LIMIT, a stored register or HIST_CONTROL
(0x0043) through one FIFO to ref_clk, in the order of the acknowledgements.
Device packets are sent one at a time and never interleave. A status packet
is sent each time a HEALTH_STICKY bit rises.

ets_regbus serves one request at a time, from the replay master or the host,
with the replay first. It decodes the address to ets_trigger, ets_adc_rx,
ets_spi, ets_ring or the core port and answers with error code 1 for an
unmapped address, 2 for a write to a read-only register, 3 when the target
is in reset and 4 when no answer comes within 64 core cycles. Host requests
are refused with code 3 while the settings are replayed. A unit whose own
domain is in reset answers with an error after a grace of 24 core cycles, so
that an access just after a reset ends still goes through.

SPI master
----------

ets_spi runs on core_clk with a clock enable. A write of SPI_CONTROL with
bit 0 set starts a transfer of 8 to 32 bits in mode 0, most significant bit
first, with SCLK = core_clk / (2 (divider + 1)), 40 MHz at most. The chip
select is asserted one SCLK period before the first rising edge and released
half a period after the last falling edge. MISO is taken one core cycle
before each falling SCLK edge. A start while busy is ignored.

ets_adc_rx holds the master from its request before the pattern-on transfer
to the end of the pattern-off transfer, and the master grants it only
between transfers. Training transfers run at divider 1 (SCLK 20 MHz). That
is the highest rate at which a read still meets the SPI budget in
``doc/timing_budgets.rst``, and the slaves' SCLK limit is assumed to be
20 MHz or more. A host write of SPI_CONTROL with bit 0 set while training
holds the master is answered with error code 3 (rb_error with rb_rdata 3)
and changes nothing. Other SPI registers answer as usual, and a training
transfer leaves SPI_RX unchanged.

Clock and link health
---------------------

ets_health runs on ref_clk. It watches the four PLL locks, the presence of
bit_clk and usb_clk, frame lock, training, SDRAM readiness and the domain
resets, keeps the sticky flags and the recovery counters, drives the PLL
resets with their lock time-outs and the phase steps of PLL C and PLL D,
drives the domain resets, holds CLOCK_TRIM, LOCK_TIMEOUT and RETRY_LIMIT,
holds the settings store and serves the calibration engine.

Monitors
~~~~~~~~

bit_clk and usb_clk are counted against ref_clk in windows of 128 ref_clk
cycles, with the presence rule given in ``doc/clock_reset_plan.rst``. The
capture group is bad when PLL A, B or D is unlocked or bit_clk is absent.
The core group is bad when PLL C is unlocked, which also follows every loss
of PLL A. Frame lock lost while running also counts as a loss of the capture
group, and a domain reset that the unit did not request counts as a loss.
HEALTH_STICKY[3:0] records every lock that falls, including the locks of the
PLLs that the cascade resets after an upstream loss, but not a lock that
falls because a retrim holds its PLL in reset.

Lock cascade
~~~~~~~~~~~~

PLL C is held in reset until PLL A is locked, PLL D until PLL C is locked
and its steps are applied, and PLL B until PLL D is locked and its steps are
applied. "Locked" means that the synchronized lock has been held for 15
ref_clk cycles (0.6 us). A PLL's RST is asserted on any loss of its own lock
or of any PLL upstream of it, and is held for at least four ref_clk cycles.
PLL A is never reset by the unit.

========== ===================
Loss of    PLLs reset
========== ===================
PLL A      C, D, B
PLL C      C, D, B
PLL D      D, B
PLL B      B
========== ===================

Each link runs three states: held in reset, released and waiting for its
lock, and locked. A link in either of the last two states returns to reset
when its upstream PLL stops being locked, when the steps of its reference
no longer match their target, or, once locked, when its own lock falls.

Lock time-out
~~~~~~~~~~~~~

A link that is released and waiting for its lock counts microseconds, from
a free-running tick of US_CYCLES (25) ref_clk cycles. If the count reaches
the link's time-out before the lock arrives, the link returns to reset for
four ref_clk cycles and is released again, and the PLL's failure count rises
by one. After f consecutive failures the time-out is LOCK_TIMEOUT x
2^min(f, 4), and it is 16 x LOCK_TIMEOUT while the PLL's fault flag is set.
Because the tick runs free, an attempt may end up to 1 us early.

======= ================= ===================================== ===========
Attempt Time-out          Released time since the first release Fault flag
======= ================= ===================================== ===========
1       1 ms              1 ms                                  clear
2       2 ms              3 ms                                  clear
3       4 ms              7 ms                                  clear
4       8 ms              15 ms                                 set at its end
5, ...  16 ms             31 ms, then every 16 ms               set
======= ================= ===================================== ===========

The table holds for the defaults, LOCK_TIMEOUT 1,000 us and RETRY_LIMIT 4.
The failure count is kept per PLL, saturates at 15 and clears when the PLL
is ready, that is when its lock has been held for 15 cycles and its steps
are applied. The fault flag is set by the failure that brings the count to
RETRY_LIMIT (0 acts as 1) and by every later one, and it clears as soon as
the PLL locks. Every failure that sets or keeps a flag sets
HEALTH_STICKY[9], and HEALTH_STATUS[12] is high while any flag is set. A
lock that falls after it was seen is a loss, not a failure. The PLLs behind
one that does not lock stay in reset and are not timed.

PLL A is never reset. Its count runs whenever its synchronized lock is low,
from configuration or from its loss, and every time-out counts a failure and
sets its flag at once, whatever RETRY_LIMIT holds, so every later time-out
of PLL A runs at the ceiling.

Acquisition stays halted while a PLL is unlocked, because its group is bad,
and the retries go on without end. The health registers stay readable, since
usb_clk comes from the bridge and not from a PLL.

LOCK_TIMEOUT defaults to 1,000 us, ten times the 100 us lock time assumed in
the re-arm budget and equal to the whole 1 ms budget, so a PLL that needs
longer has missed the budget whether or not it is reset. The doubling lets a
PLL that is slower than assumed still lock at the ceiling of 16 ms, and it
keeps a PLL that never locks from being reset more than about 60 times a
second. With RETRY_LIMIT 4 the flag is set after 15 ms of failed attempts,
and every attempt at the ceiling runs with the flag set. Values of
LOCK_TIMEOUT below 16 act as 16, which keeps the shortest time-out far above
the reset pulse and the lock hold of 15 cycles.

Trim sequencers
~~~~~~~~~~~~~~~

One sequencer serves PLL C's CLKOS3 (ref_160) and one PLL D's CLKOS
(ref_90). Each holds a target, taken from CLOCK_TRIM, and a count of the
steps applied since its PLL last left reset. The count clears whenever that
PLL's RST is asserted, because a PLL reset restores the static phases (an
assumed device behaviour, not measured). PHASESEL is held at 2'b10 (CLKOS3)
at PLL C and 2'b00 (CLKOS) at PLL D, PHASEDIR at 0 (delay) and PHASELOADREG
at 0.

A step is issued only while the PLL is locked and every PLL behind the
stepped output is held in reset, so no loop sees its reference move.
PHASESTEP is driven straight from a flip-flop, high for two ref_clk cycles
and low for two, and the step takes effect on its falling edge, so a step
takes 160 ns. Select and direction are constant, which meets the assumed
5 ns setup and 5 ns pulse width of the dynamic phase ports with margin. The
count advances by one per step modulo 40 at PLL C and modulo 32 at PLL D,
the output period in steps, until it equals the target. The next PLL is
released only then.

A host write of CLOCK_TRIM changes only the targets, and so does a relock.
When TRIM_C changes, PLL D and PLL B are held in reset while PLL C steps
forward, and PLL C stays locked, so core_clk, the SDRAM clocks and the
register bus keep running. When only TRIM_D changes, PLL B is held while
PLL D steps. The chain is then released in order. Acquisition halts and
re-arms as after a loss, with no partial frame, and the next frame is
flagged recovered, but HEALTH_STICKY[3:0] is not set for these commanded
resets. HEALTH_STATUS[11] is set from the write until PLL B has locked again,
and also while a relock still has steps to apply. A write that leaves both
targets as they are changes nothing.

A retrim from the calibration engine (cal_trim_valid) sets the targets in
the same way and runs the same steps. It is not reported as a recovery when
it changes a target while the unit is in its run state: the re-arm after it
sets no HEALTH_STICKY bit, is not counted in HEALTH_COUNT and leaves
acq_recovery low. A real loss before the halt is released (a lock that
falls without a command, PLL C unlocked, bit_clk lost, frame lock lost or a
domain reset from outside) or a host write of CLOCK_TRIM makes it a recovery
again. A host write of CLOCK_TRIM in the same cycle as an engine retrim
wins. An engine retrim outside the run state joins the bring-up under way.

A retrim holds PLL B in reset (PLL D too when TRIM_C changes), and the fall
of PLL B's lock makes the capture group bad, so the health unit asserts
cap_rst and bit_rst through the request that it shares with a loss. Every
retrim, formula and sweep steps included, therefore brings the capture group
up again after PLL B locks: the settle time and the replay run, every lane is
trained again from a new sweep with its pattern check and a count of failed
trainings that starts at 0, the bit clock phase and the sample latency are
measured again, and the trigger converters restart with cleared histograms,
so the engine's next round starts afresh. The lane timing does not depend on
the trim, so the new training normally places every lane as before. A
retrim can still meet a training fault, with the same retries and interval
as after a loss.

Recovery
~~~~~~~~

Any loss halts acquisition at once (acq_halt), asserts the resets of the
failing group and sets the sticky flag. The core then opens no window,
aborts the merge and discards the active buffer, and the ring discards the
frame in progress. Recovery runs in these states:

1. Wait until every lock is good and bit_clk is present.
2. Settle for LOCK_SETTLE_CYCLES (2,500 ref_clk cycles, 100 us), then
   release the domain resets.
3. Wait 64 ref_clk cycles, restarting while a domain reset from outside is
   still held, so that settings copies still crossing reach the store.
4. Replay the valid entries of the settings store through ets_regbus.
5. Wait for training and frame lock, for at least eight ref_clk cycles, and
   while the calibration engine holds cal_restore_busy high
   (restore_window is high through this step).
6. Release the halt. The core receives acq_rearm, clears both buffers and
   resumes.

The power-on bring-up runs through the same states with an empty store.
acq_rearm follows every bring-up, and acq_recovery is asserted with it only
when the bring-up follows a loss, so that only a real recovery flags the
next frame. For a recovery, HEALTH_STICKY[7] is set and HEALTH_COUNT records
it and its time from the start of step 2 in microseconds.
HEALTH_COUNT[15:0] counts the releases of the halt after a loss, so losses
within one recovery count once.

The 1 ms re-arm is counted from the lock that succeeds, which is the end of
step 1, when the last lock of the chain has returned. Attempts that time out
lie before that point, so they lengthen the outage but not the re-arm, and
HEALTH_COUNT[31:16] does not include them. Failed trainings lie after it, in
step 5, and are part of the re-arm. A receiver in the training fault keeps
the recovery in step 5 until one of its trainings passes, and that re-arm is
outside the specification's limit (see Re-arm time).

Calibration engine ports
~~~~~~~~~~~~~~~~~~~~~~~~

The calibration engine (ets_cal_engine) runs on ref_clk beside ets_health,
so these ports cross no clock.

================= ==== ===== ===================================================
Port              Dir  Width Function
================= ==== ===== ===================================================
host_write_valid  out  1     one cycle per entry of the host write copies
host_write_addr   out  16    address of that host write
host_write_data   out  32    data of that host write
trim_index        out  8     n = (4 TRIM_C + 5 TRIM_D) mod 160 of the current
                             target, TRIM_C after its fold, one cycle after
                             the target changes
acq_up            out  1     the unit is in its run state, no trim is in
                             progress and no loss is seen
restore_window    out  1     high from the end of the replay until the halt is
                             released (step 5)
cal_restore_busy  in   1     the halt is not released while it is high
cal_trim_valid    in   1     one cycle, sets the targets from cal_trim_value
cal_trim_value    in   8     {TRIM_D, TRIM_C}, TRIM_C 0 to 39
cal_regs          in   192   CAL_CONTROL, CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS,
                             CAL_SPOILED and CAL_REFERENCE in words 0 to 5,
                             sent in the health snapshot
================= ==== ===== ===================================================

Every copy that reaches ref_clk is passed on as a host write, also those of
HEALTH_STICKY, LOCK_TIMEOUT, RETRY_LIMIT and CAL_REFERENCE. Writes replayed
from the store never are. The halt is released no earlier than the eighth
cycle of restore_window, and cal_restore_busy is sampled there, so the engine
must raise it by then.

Settings store
~~~~~~~~~~~~~~

The store holds 64 words on ref_clk with a valid bit each. The 33 stored
registers each have one word: 0x0010 to 0x001F without 0x0016 and 0x0017 in
entries 0 to 15, 0x0100 to 0x0104 and 0x0108 to 0x010F in entries 16 to 31,
MASK_CONTROL (0x0127) in the free entry 23, and the training registers
0x0030 to 0x0034 in entries 32 to 36. Entries 37 to 63 are not used. The
store takes the copies of accepted host writes to stored addresses. The
replay visits every entry in entry order (shell settings, then core
settings, then the training words), writes each valid one once and waits
for its answer. An empty entry takes three ref_clk cycles. The training
words are therefore in place when rp_active falls, about 20 us after the
domain resets are released. A write that is refused because
its unit is still busy after its reset is retried up to seven times, 255
ref_clk cycles apart. A replayed write of a value already held changes
nothing, so replaying ACQ_CONTROL does not clear the trigger totals. The
exception is TRAIN_PATTERN, whose every write starts a training, and it is
replayed after the other four training registers because that training sends
them.

Main sizes and margins
----------------------

Rates
~~~~~

Each ADC gives one sample per 6.25 ns, and the core takes a beat of two
samples per ADC per 12.5 ns core cycle, 8 samples per cycle or 640 MS/s in
both variants. A is 4 channels of 160 MS/s and B is 2 channels of 320 MS/s.

Windows
~~~~~~~

A window of 256 samples of 6.25 ns is 1.6 us and 4,096 bins in A, and a
window of 1,024 samples of 3.125 ns is 3.2 us and 8,192 bins in B. At 2 and
4 channel samples per core cycle, both take WINDOW_CYCLES of 128 and 256.
The delay line of 512 cycles holds a window start of up to 128 beats (A) or
256 beats (B) before the trigger, with 384 and 256 beats to spare.

Trigger rates
~~~~~~~~~~~~~

A slot can take a new window 141 beats after the start of its last one in A
and 269 in B. With the two slots used in turn, the sustained rate is 2 / 141
beats = 1.135 M/s in A and 2 / 269 beats = 0.595 M/s in B, against the rated
1 M/s (80 beats apart, each slot reused after 160) and 0.5 M/s (160 beats,
reused after 320). With two slots a sample serves at most two windows, and
a trigger that finds both slots busy is declined and counted. Two triggers
can be as close as the four-cycle holdoff (25 ns).

Qualified events reach the core at most at 40 M/s and the event FIFO is
drained at 80 M/s, so TRIG_DECLINED stays 0 unless the read side of the FIFO
is held in reset.

At the minimum holdoff an event arrives every two core cycles, 64 within one
window length in A and 256 within the delay line. Only accepted events wait
for their window start. In A a slot holds at most ceil(512 / 141) = 4
reservations within the delay line, so the eight entries of the pending
queue hold all accepted windows of both slots, and in B two per slot.

Count limit
~~~~~~~~~~~

Every accepted window adds exactly one sample to each of its bins, so a
bin's count is at most the triggers in the buffer. The buffer closes at no
more than 65,535 triggers, and 65,535 x 4,095 = 268,364,325 < 2^28 =
268,435,456, so neither the 16-bit count nor the 28-bit sum can wrap.

Skew range
~~~~~~~~~~

SKEW_MAX is P + 4 = 8 cycles. When the distance at skew 0 is already above
P, a skew of 0 or 1 suffices, because two consecutive distances cannot both
be multiples of 4. The rest of the range serves a window that opens close
behind the other one, and the schedule check and the pipeline model show
that 8 covers every such case. The busy span adds the skew, the window and
P, so a slot is busy for 1 + 8 + 127 + 4 = 140 beats after its start in A
and 1 + 8 + 255 + 4 = 268 in B.

Block RAMs and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's figures are estimates and are kept as given. The RTL
counts come from a run of ``flow/synth.sh`` (yosys synth_ecp5 -nowidelut) on
the shell and on both cores as they stand.

=============================== ========== ========== ========== ==========
Unit                            Estimate A Estimate B RTL A      RTL B
=============================== ========== ========== ========== ==========
Bin accumulators                128        128        128        128
Sequencer (delay line)          4          4          3          3
Column mergers                  4          2          0          0
Mask test                       none       none       10         5
Trigger converters              2          2          0          0
SDRAM controller and ring       4          4          3          3
USB bridge and register bus     4          4          0          0
Total RAMs of 208               146        144        144        139
Multipliers of 156              16         12         8          8
=============================== ========== ========== ========== ==========

The estimate's totals add up (146 and 144, 16 and 12). The image totals are
the DP16KD counts of the synthesized images in
``runs/flow/first_full_design.rst``, of which 3 are in the shell. Without the
mask test, which the estimate does not include, the RTL uses fewer RAMs,
because the histograms and tables, the column sums and the bridge FIFOs are
in logic or distributed RAM, and the mean comes from a divider instead of a
multiplier.

Frames
~~~~~~

A frame is 16 header words and C x CHANNELS x 3 payload words.

=============================================== ============= =============
Figure at 1,024 columns                         Variant A     Variant B
=============================================== ============= =============
Payload                                         24,576 bytes  12,288 bytes
Frame with header                               24,608 bytes  12,320 bytes
Frame packet on the link (8 more bytes)         24,616 bytes  12,328 bytes
Frames per second at 40 MB/s                    1,625         3,245
Ring slot (32 KiB) used                         75 %          38 %
=============================================== ============= =============

SDRAM bandwidth
~~~~~~~~~~~~~~~

The SDRAM moves 2 bytes per cycle at 133.33 MHz, 266.7 MB/s, and 186.7 MB/s
at the specification's 70 % efficiency. Frames sent at the bridge's 40 MB/s
are written once and read once, 80 MB/s. A frame is written as fast as the
core produces it, whether or not the link takes it. A 16-step divider gives
a column of a channel at most every 16 core cycles, 3 words each, so the
write rate is at most 80 MHz x 3 x CHANNELS / 16 words, 120 MB/s in A and
60 MB/s in B. With the read at 40 MB/s the worst case is 160 MB/s in A and
100 MB/s in B, within 186.7 MB/s. A unit run of the controller alone on
requests of 16,384 words reached 96.8 % efficiency for writes and 97.1 % for
reads (``runs/memory/sdram_budget.rst``), against the specification's 70 %.

Re-arm time
~~~~~~~~~~~

The specification's limit is a re-arm within 1 ms of recovery. The table
gives the steps after the lock of PLL A returns, which is the longest chain
and also resets the core. The PLL lock times are assumed figures, since
they are not set by the design, and the replay time is estimated from the
handshake stages of the RTL.

======================================================= ================
Step                                                    Time
======================================================= ================
PLL A lock held 15 ref_clk cycles, PLL C released        0.7 us
PLL C locks                                             t_C, assumed
PLL C lock held 15 cycles                               0.7 us
TRIM_C steps, at most 39 of 4 ref_clk cycles            6.2 us
PLL D locks                                             t_D, assumed
PLL D lock held 15 cycles                               0.7 us
TRIM_D steps, at most 3 of 4 ref_clk cycles             0.5 us
PLL B locks, and the ADC bit clock has returned         t_B, assumed
bit_clk presence, up to two windows of 128 cycles       10.2 us
settle, LOCK_SETTLE_CYCLES                              100 us
release wait, 64 cycles                                 2.6 us
replay, 33 entries of about 10 ref_clk cycles and 31    17 us
empty ones of 3
training, restarted by the replayed TRAIN_PATTERN       115 us
write, from the end of the replay (bound)
latency measurement and sample FIFO priming             0.3 us
halt to core_clk and clearing of both buffers, 512      13 us
rows each
core reset only: delay line refilled, 512 core cycles   6.4 us
core reset only: replay retries while the core clears   20.4 us
its buffers, at most two of 255 ref_clk cycles
(estimated)
Total without PLL lock times                            294 us
======================================================= ================

The budget holds when t_C + t_D + t_B is below 706 us. The table starts at
the lock that succeeds, so a lock time-out and its retry come before it. The
guard of eight ref_clk cycles before the halt release lies inside the
training time, and the table restore of the calibration engine is not in
the table. Any further refused
replay write adds about 10 us. Recovery after a loss of PLL B alone needs
no trim steps, and one of PLL D alone only the TRIM_D steps. A retrim of
TRIM_C takes the TRIM_C steps, t_D, at most 3 TRIM_D steps and t_B. A retrim
of TRIM_D alone takes up to 31 steps (5 us, when TRIM_D is lowered and the
count wraps forward) and t_B. Both are followed by the same settle, replay
and training, without the core items.

A training with pattern words that fails its check is repeated at once, and
each failed training adds up to 115 us, its own time from its start to the
start of the next. With the assumed lock times of 100 us each
(``make sim-rearm``), t_C + t_D + t_B is 300 us and the recovery after a
loss of PLL A re-arms 594 us after the lock returns when the first training
passes. The remaining 406 us hold 406 / 115 = 3.5 failed trainings, so a
loss whose recovery passes on a retry re-arms within the limit with at most
three failed trainings, and TRAIN_RETRY_LIMIT is 3:

================================ ===================== ===========
Failed trainings before the pass Re-arm after the lock Within 1 ms
================================ ===================== ===========
0                                594 us                yes
1                                709 us                yes
2                                824 us                yes
3 (TRAIN_RETRY_LIMIT)            939 us                yes
4                                1,054 us              no
================================ ===================== ===========

With three failed trainings the budget holds while t_C + t_D + t_B is below
361 us. A fourth failed training raises the training fault, and the next
training starts TRAIN_RETRY_INTERVAL after the start of the fourth, so a
recovery through the fault re-arms at the earliest about 1.94 ms after the
lock returns. With these lock times the fourth failed training starts at
804 us, the fifth 1 ms later, and it passes 115 us after that, 20 us before
the re-arm. Such a re-arm is outside the specification's limit. It is
counted from the lock's return like every other (HEALTH_COUNT[31:16]), and a
run that meets it reports it as a miss with the training fault as its cause,
never as a time from the passing training.

A training that sees no frame after its taps are set, or loses a frame in
its check, fails and is counted like one that fails its pattern check
(Failed training), and it takes no longer. A frame that returns late after a
relock therefore uses up the same retries. Only a loss of PLL A stops the
encode clock, and with it the bit and frame clocks of the ADCs, so only then
can a frame return late. The frame of ADC 0 comes with bit_clk, which the
health unit waits for, and the frames of ADCs 1 to 3 return after their own
ADC's lock time, which the design does not set. A training is sure to pass
on its frames when every frame is present and steady from the start of its
sweep to the end of its check. A frame that appears during a sweep may still
let that training pass, but the budget does not count on it.

A loss of PLL A also resets the core, so the first training starts when the
replay ends (core_rst). Its sweep starts no earlier than 110 us after bit_clk
is seen present (the settle time, the release wait and a replay of 64 empty
entries), and later sweeps start at least 106 us apart (a training without
pattern words that finds no frame, sweep and tap setting without the check).
The sweep of the fourth training, the last immediate retry, therefore starts
no earlier than 110 + 3 x 106 = 428 us after bit_clk is seen present. With
the figures of the table above (replay 17 us, 3.4 us from the start of a
training with pattern words to its sweep, 115 us per training) the sweeps
start at these times:

================================ ====================== ===================== ===========
Every frame present and steady   Training that passes   Re-arm after the lock Within 1 ms
after bit_clk is seen present
================================ ====================== ===================== ===========
by 123 us                        first                  594 us                yes
by 238 us                        second, 1 failed       709 us                yes
by 353 us                        third, 2 failed        824 us                yes
by 468 us (428 us at the         fourth, 3 failed       939 us                yes
earliest)
later                            none of the immediate  1.94 ms or later      no
                                 retries, the fault
================================ ====================== ===================== ===========

A lock loss after which every ADC's frame is back and steady within 428 us
of bit_clk being seen present, and whose pattern checks pass, therefore
never enters the training fault, whatever the length of the failed trainings
before. Its re-arm is within the limit while t_C + t_D + t_B is below 361 us,
as above. The ADCs share one encode clock, and their lock times are assumed
to differ by much less than the settle time of 100 us, so normally every
frame is present at the first training. A frame that returns later than the
table allows ends in the training fault, and its re-arm is outside the
specification's limit. A loss of PLL B, C or D, a loss of frame lock and a
retrim leave the encode clock running, so their frames are present at the
first training.

Global clocks
~~~~~~~~~~~~~

The eight capture clocks, bit_clk, core_clk, sdram_clk, sdram_read_clk,
usb_clk and ref_clk take 14 of the 16 global clocks. nextpnr promoted 14
clock nets in the pack of both images, and ref_160 and ref_90 stayed on the fabric.

The specification's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives about 139 of the 205 pins. The interfaces it lists
take 48 + 16 ADC lanes and clocks, 4 trigger pins, 2 encode pins, 39 SDRAM
pins, 15 USB pins, 5 SPI pins, 1 reference pin, 2 ADC control pins and 2
LEDs, 134 pins, which is what ``doc/pin_plan.rst`` assigns. The SDRAM
bandwidth of 186 MB/s is 266.7 MB/s x 0.7 = 186.7 MB/s rounded down, and
186 MB/s is kept. Frame rates counted from the payload alone would be 1,627
and 3,255 per second. The specification's other figures agree with each
other, including the totals of its resource table.

Resets of one domain
--------------------

Each domain reset is asserted asynchronously and released in its own clock
by ets_health. The testbench can also hold one reset by force. What each
reset clears is listed in ``doc/clock_reset_plan.rst``. No port accepts a
transfer while the logic behind it is in reset. A register request to a unit
whose domain is in reset ends with error code 3, an ets_async_fifo reports
full on its write side and empty on its read side while either side is in
reset, and ets_ring holds frm_ready low. This section gives what a reset of
each domain alone does to the rest of the design.

cap_rst
~~~~~~~

The capture time counter restarts at 0, and the trigger settings,
calibration tables, histograms and counters return to their reset values.
ets_adc_rx drops its latency measurement and its copy of BITCLK_REFERENCE,
but the baseline on core_clk is kept, so the next measurement is compared
with the one before the reset. The event and sample FIFOs are emptied. The
core sees smp_valid fall.
ets_health reads the reset back and handles it as a loss. The core halts
and discards the active buffer and open windows, and after the settle time the
store replays the settings, the receiver measures the latency again and the
core re-arms. The next frame is flagged recovered, and header words 8 to 10
count from the new time origin.

bit_rst
~~~~~~~

The IDDRX1F cells, the training state, the count of failed trainings, the
training fault and the lane delays are reset and training starts again, so
frame lock falls. The capture domain stops
pairing and the core sees smp_valid fall. ets_health sees the lost frame
lock and asserts both capture resets, so the rest follows as for cap_rst,
including the restart of the capture time and the trigger counters.

core_rst
~~~~~~~~

The core returns to its reset state, clears both buffers through the
mergers and waits for the delay line to fill. ets_regbus, the core_clk side
of the shell units and the replay master are reset, so CAL_ID and
ADC_CONTROL read 0 and adc_reset and adc_pwdn are driven low. The receiver's
latency baseline is cleared and taken again from the current measurement.
The mask limits and counters are kept. An outstanding host request is
answered with error code 3. A frame in progress is cut and
its slot stays invalid. While the event FIFO's read side is in reset the
capture side counts qualified events in TRIG_DECLINED. ets_health reads the
reset back and handles it as a loss, so after the settle time the store
replays all stored settings, including the core settings, and the core
re-arms with the next frame flagged recovered. The sequence number restarts
at 0.

The core_clk side of ets_adc_rx holds TRAIN_PATTERN, the four transfer
registers and the pattern handshake, and ets_spi runs on core_clk, so a core
reset alone clears the training words and cuts any SPI transfer at once
(chip select rises in the reset). The bit_clk side keeps its state, its
count of failed trainings, the fault and TRAIN_RESULT. To keep a training from
running on cleared words, the receiver holds its training from the
assertion of core_rst until the replay that follows it has ended, that is
until rp_active has risen and fallen again on core_clk. Every core reset is
followed by a replay, because ets_health handles the reset as a loss, or
asserted it itself.

In the hold the receiver starts no training, and a training in progress is
ended at once and not counted, as by a retrain command. The hold crosses to
bit_clk through a synchronizer and takes effect within four bit_clk cycles of
the assertion of core_rst. A training that starts within those cycles is
ended in its first state, before it asks for the SPI master or moves a tap,
and it shows only in ADC_RX_STATUS[7:4]. The SPI master is claimed for
training only while TRAIN_PATTERN[31] is set on core_clk, and a core reset
clears that bit until a write restores it, so no transfer leaves with the
cleared words, even from a request that was raised before the hold took
effect. A receiver that is locked stays locked through the hold, and one that
waits in the fault goes on waiting, but a retry that falls due in the hold
waits for its end. ADC_RX_STATUS[3] is 0 in the hold.

The replay writes the five training registers in address order, TRAIN_PATTERN
last, and waits for each answer, so the replayed TRAIN_PATTERN write always
reaches bit_clk before the hold ends. Like every write of TRAIN_PATTERN it
ends a lock or the fault wait and starts a training, which begins when the
hold ends, with the restored words.
With pattern words stored this training sends TRAIN_ON_DATA, sweeps, checks
against the restored pattern and sends TRAIN_OFF_DATA, so its own off
transfer ends the pattern whatever state the reset left the ADC in. With no
TRAIN_PATTERN stored there is no such write, TRAIN_PATTERN reads 0, and the
hold ends with a training without pattern words if one was in progress or
due. The table gives what a core reset alone does at each point of a
training with pattern words and of the fault wait.

============================ ======================================== ==============================================
core_rst asserted during     Training, count, fault and TRAIN_RESULT  After the hold
============================ ======================================== ==============================================
first state, pattern         ended, not counted, the rest kept. The   training from the start, with the restored
request and SPI claim        pattern request is withdrawn             words
pattern-on transfer          ended as above. The transfer is cut, and as above. Its on transfer switches the
                             the ADC is assumed to ignore a transfer  pattern on again, or for the first time
                             cut before its last bit
dwell after the on transfer, ended as above, the pattern stays on     as above, with a second on transfer
sweep
lane settings, tap setting,  ended as above, the taps stay where they as above
settle                       were, the pattern stays on
check                        ended before it is complete, not         as above
                             counted, TRAIN_RESULT unchanged
pattern-off transfer, after  complete at the end of its check, so its as above. The pattern may still be on, and the
the check                    count and TRAIN_RESULT stand. No frame   next training's off transfer ends it
                             lock is declared, ADC_RX_STATUS[0]
                             falls, the transfer is cut
fault wait, retry not due    the wait and the fault go on             the replayed TRAIN_PATTERN write ends the
                                                                      wait, and the training starts when the hold
                                                                      ends, with count and fault kept
fault wait, retry falls due  the wait and the fault go on, the retry  as above
while core_rst is asserted   waits
fault wait, retry falls due  as above, because the hold lasts until   as above
in the first core_clk cycle  the release wait of 64 ref_clk cycles
after core_rst falls         and the replay have followed
frame lock                   kept                                     the replayed TRAIN_PATTERN write ends the lock
                                                                      and a training starts when the hold ends.
                                                                      Without TRAIN_PATTERN stored the lock is kept
============================ ======================================== ==============================================

A retry that falls due within the four bit_clk cycles before the hold takes
effect starts a training that is ended in its first state, and the retry
then waits for the end of the hold with the others. After a core reset alone
the recovery takes the steps of the table under Re-arm time without the PLL
steps, about 275 us from the reset to the re-arm when the training passes,
within the specification's limit.

The retry build of tb_adc_train (``tests/unit/capture/run.sh``) asserts a
core reset alone in the sweep, in the check of a failing training, in the
pattern-off transfer after a passing check, and in the fault wait with the
retry falling due inside the reset and in the first core_clk cycle after it.
It checks that no training starts, no state but the hold or the wait is
taken and no transfer leaves in the hold, that the count and TRAIN_RESULT
are kept, and that the training after the replay switches the pattern on and
off again and locks. In the run of commit 2f33215 that training sent its
pattern-on transfer 1.36 us after the replay ended. With the hold tied off
the same build fails, among others with frame lock declared in the hold
after a core reset in the pattern-off transfer.

sdram_rst
~~~~~~~~~

The controller waits 200 us and initializes the SDRAM again. The ring sweeps
its directory invalid, so all stored frames are lost and RING_NEWEST shows
no committed frame. The rest of a frame being written is dropped, and a frame
packet being sent is filled with zero bytes to its announced length.
Register requests to ets_ring end with error code 3. Acquisition goes on.
The next frame waits at frm_ready until the ring is ready again.

usb_rst
~~~~~~~

The bridge FIFOs, bus state and parser are reset. The link framing counters
have no reset and count the bytes that have crossed usb_data, so a packet
cut by the reset is still finished (zero-filled towards the host, discarded
from the host) and the next one starts on a packet boundary. A request in
flight to ets_regbus is withdrawn and its answer dropped, and a settings copy
still in the FIFO to the store is lost.
The health registers cannot be read while the reset is held. Acquisition
and the ring go on, and frames committed meanwhile can be read afterwards.

Routed checks
-------------

nextpnr 0.11 reports no hold and times no path between two clock nets.
``flow/check_hold.py`` therefore reads the SDF and the report of a routed
image and computes the hold slack of every clock and the routed delay of
every path between two clocks. Every clock must have a hold slack of zero or
more, and every crossing must be listed in ``doc/clock_reset_plan.rst`` and
stay within the bound of its rule. The longest path that it finds in each
clock must match nextpnr's critical path within 2 ps. The method, its rules
and its assumed figures are given in ``doc/floorplan.rst``.
``flow/check_pll.py`` lists the 16 sampling phases from the instantiated PLL
settings, and ``flow/check_runs.py`` compares the shell placement and the
locked routes of the two images.

Planted faults
--------------

``faults/table.tsv`` lists faults planted in copies of the design, each with
the check that must catch it. The rows are drawn by ``faults/plant.py`` from
a fixed list of operators and are only added to. Rows 1, 2 and 5 change a
compare in the merger, the delay line pointer of the sequencer and the
previous-period sample of the trigger decoder, and row 4 changes the I/O
standard of an ADC data lane in the LPF. Row 3 was drawn on the retiming of
cells 9 to 15 on the falling edge of cap_clk[0], where it was equivalent in
simulation. Its line now retimes cells 8 to 11, and the planted fault moves
that register to the falling edge of cap_clk[1], which takes cell 8 a
period early. make sim-smoke did not catch it on commit d4a2772 (its two
cases send 4 and 16 triggers, and only an edge between instants 7 and 9
shows the fault), so row 3 stands as a listed miss and make faults fails on
it. Row 6 plants the same fault against make unit-retime, which caught it.
Row
2 is caught by the unit testbench of ets_acquire, which checks the decline
rule with windows that start well ahead of the delayed stream and beyond the
delay line.

Where the RTL differs
---------------------

The RTL as it stands differs from this specification in these points:

* The core has no detector of a gap in the sample stream (smp_valid low
  while running, or a stamp that is not the previous stamp plus 2). The halt
  and re-arm after a reset of the capture or bit domain come from ets_health
  instead, which reads cap_rst back and sees the loss of frame lock. A gap
  that no health monitor sees, such as an underrun of the sample FIFO, is
  not detected.
* A slot can hold several reservations at once, each beyond the busy span of
  the one before, so more than one window per slot can wait for its start.
  The waiting windows are bounded by the pending queue of eight, not by one
  pending window per slot.
* The routed figures of the capture clusters, the group offset and the
  comparison of the locked images come from the runs of release 1.0
  (``runs/flow/release_1_0.rst``). The global clock network has no delay in
  nextpnr 0.11, so the clock arrival terms of the budget are assumed, not
  routed.
* The word assignment rule of the receiver has no figures yet for the board
  skew that it leaves in either image.
