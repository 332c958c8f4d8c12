Clock and reset plan
====================

The design runs in seven clock domains (ref_clk, the eight capture clocks,
bit_clk, core_clk, sdram_clk, sdram_read_clk and usb_clk). The 25 MHz
oscillator is the only clock that is always present, so the health unit and
the reset controller run on it. PLL A takes the oscillator, PLL C takes
cap_clk[0] from PLL A, PLL D takes ref_160 from PLL C, and PLL B takes ref_90
from PLL D, so that the eight capture phases keep one relation to each other
after each relock and the offset between the two capture groups can be
stepped at run time. The ADC returns its own bit clock, and the USB bridge supplies usb_clk. Every
crossing between domains uses one of the primitives in ``rtl/cdc`` or a
held-data handshake built on them, and each domain reset is asserted
asynchronously and released in its own clock.

Clocks
------

An ECP5 PLL output is at zero phase with CPHASE = DIV - 1 and FPHASE = 0. One
CPHASE step is a VCO period, one FPHASE step an eighth of it. The output that
closes the loop stays at the phase of CLKI. Every PLL closes its loop
internally (FEEDBK_PATH INT_OP), so no feedback net leaves a PLL. Phases below
are taken against cap_clk[0] for the capture group and against sdram_clk for
the SDRAM clocks, without the trim.

================ ============================ ========== ============ ====== ==============================
Clock            Source                       Frequency  Phase        Global Users
================ ============================ ========== ============ ====== ==============================
ref_clk          pad A6, dedicated input of   25 MHz     none         yes    PLL A reference, ets_health
                 PLL A (ULC)
cap_clk[0:3]     PLL A CLKOP, CLKOS, CLKOS2,  160 MHz    0, 22.5, 45, yes    capture cells and time base,
                 CLKOS3, 25 MHz / 5 x 32,                67.5 deg            trigger and ADC capture side,
                 VCO 640 MHz, DIV 4                                          encode clock, PLL C reference
                                                                             (CLKOP before its DCCA)
ref_160          PLL C CLKOS3, DIV 5,         160 MHz    0 deg, plus  no     PLL D reference only
                 CPHASE 4, dynamic phase                 TRIM_C steps
ref_90           PLL D CLKOS, DIV 4, CPHASE   160 MHz    90 deg, plus no     PLL B reference only
                 4, dynamic phase                        TRIM_D steps
cap_clk[4:7]     PLL B CLKOP, CLKOS, CLKOS2,  160 MHz    90, 112.5,   yes    capture cells
                 CLKOS3, VCO 640 MHz, DIV 4              135, 157.5
                                                         deg
bit_clk          pad adc_bit_clk[0], PCLK pin 160 MHz    set by the   yes    IDDRX1F of all 31 lanes,
                                                         ADC                 training, word assembly
core_clk         PLL C CLKOP, cap_clk[0] / 2, 80 MHz     0 deg        yes    core, shell boundary, register
                 VCO 800 MHz, DIV 10, closes                                 bus, SPI master
                 the loop
sdram_clk        PLL C CLKOS, DIV 6           133.33 MHz 0 deg        yes    SDRAM controller, ring
sdram_read_clk   PLL C CLKOS2, CPHASE 7,      133.33 MHz 142.5 deg    yes    SDRAM read capture
                 FPHASE 3                                (2.969 ns)
usb_clk          pad, PCLK pin of bank 0      60 MHz     none         yes    USB bridge, health registers
================ ============================ ========== ============ ====== ==============================

core_clk and sdram_clk come from one VCO, but every path between them goes
through a crossing primitive and is treated as asynchronous. PLL C's input
divider of 2 may lock on either of two cap_clk[0] edges, so core_clk has no
fixed phase to the capture clocks, and each crossing between the capture,
bit and core domains is asynchronous.

Two clocks leave the device through output registers. adc_encode is an
ODDRX1F on cap_clk[0] with D0 = 1 and D1 = 0, a copy of cap_clk[0]. The SDRAM
clock pin is an ODDRX1F on sdram_clk with D0 = 0 and D1 = 1, so the part
samples commands in the middle of their valid window.

PLL sites and global buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PLL sites are set by the flow. The chain runs along three edges of the
die, and its three references are fabric routes that are locked with the
shell.

====== ==================== =============================== ======================================
PLL    Site                 Reference route                 Global buffers
====== ==================== =============================== ======================================
A      X1/Y4/EHXPLL_UL      oscillator pad, dedicated       cap_clk[0:3] on X67/Y0 TDCC0, TDCC3,
                                                            TDCC1, TDCC4
C      X2/Y94/EHXPLL_LL     PLL A CLKOP, left edge          core_clk, sdram_clk, sdram_read_clk on
                                                            left DCCs
D      X124/Y94/EHXPLL_LR   ref_160, bottom edge            none
B      X125/Y4/EHXPLL_UR    ref_90, right edge              cap_clk[4:7] on X67/Y0 TDCC9, TDCC11,
                                                            TDCC8, TDCC10
====== ==================== =============================== ======================================

Both capture groups leave through the top DCC row, so their paths to the
centre are alike. usb_clk keeps its dedicated route to TDCC2 or TDCC5. The
bottom DCCs have no PLL inputs. The capture clocks, bit_clk, core_clk,
sdram_clk, sdram_read_clk, usb_clk and ref_clk take 14 of the 16 global
clocks, and ref_160 and ref_90 drive only PLL pins.

PLL reset cascade
~~~~~~~~~~~~~~~~~

ets_health releases the chain in order. A PLL is released when the PLL
before it has held its lock for 15 ref_clk cycles (0.6 us) and the steps of
its reference equal their target, and it is reset again on any loss of its
own lock or of a PLL upstream of it. A retrim holds the PLLs behind the
stepped output in reset on command. A released PLL that has not locked
within its lock time-out is reset again for four ref_clk cycles and then
released, as given in ``doc/specification.rst``.

====== ========================================= ==============================================
PLL    Held in reset while                       Released
====== ========================================= ==============================================
A      never (only the oscillator feeds it)      free-running from configuration
C      PLL A is unlocked, or PLL C has lost its  after PLL A has held lock for 15 cycles
       own lock
D      PLL C is not released and locked, PLL D   after PLL C has held lock for 15 cycles and
       has lost its own lock, or the TRIM_C      its applied steps equal TRIM_C
       steps do not match their target
B      PLL D is not released and locked, PLL B   after PLL D has held lock for 15 cycles and
       has lost its own lock, or the TRIM_D      its applied steps equal TRIM_D
       steps do not match their target
====== ========================================= ==============================================

PHASESTEP of PLL C and PLL D is a ref_clk flip-flop output into a PLL port
that has no clock of its own. It is stepped only while every PLL behind it
is in reset, with PHASESEL and PHASEDIR constant.

Crossings
---------

The post-route hook lists every net from a flip-flop or RAM of one clock to
a flip-flop or RAM of another, with its routed delay
(``capture_delays.json``, key ``crossings``). Each crossing has a bound on
that delay, set by one of four rules. T is the period of the destination
clock.

==== ======================================================== ===============================
Rule Crossing                                                 Bound on the routed delay
==== ======================================================== ===============================
S    level or pulse into an ets_sync, ets_pulse_sync or       T, source register to the first
     ets_reset_sync                                           stage
F    ets_async_fifo, in either direction                      the shorter of the two periods for
                                                              each Gray pointer bit, 2 T from
                                                              the write edge through
                                                              the storage to the read register
H    data held stable while a synchronized level or toggle    2 T, because the data is held
     announces it                                             for two destination cycles before
                                                              it is sampled
C    capture group paths, given below                         as stated
==== ======================================================== ===============================

For rule F the tables give the bound of the write pointer and of the data,
in that order. The read pointer returns under the period of the write
clock. flow/check_hold.py compares each routed crossing with its bound and fails
on a crossing that is not listed.

Capture group
~~~~~~~~~~~~~

================== ============== ============================== ==== ==============
From               To             Primitive                      Rule Bound
================== ============== ============================== ==== ==============
cap_clk[0:3]       cap_clk[0]     register on the next edge of   C    3.125 ns
capture cells      rise and fall  cap_clk[0] of the cell's own
                                  polarity, then two flip-flops
                                  for metastability
cap_clk[4:7]       cap_clk[4]     register on the next edge of   C    3.125 ns
capture cells      rise and fall  cap_clk[4] of the cell's own
                                  polarity, then the B word on
                                  its rising edge
cap_clk[4]         cap_clk[0],    taps at 0, 3/16, 8/16 and      C    tap window,
pll_b_word         cap_clk[3]     11/16 cycle, tap chosen from                see below
                                  the measured group phase
cap_clk[4:7]       cap_clk[0:3]   group phase samples at the     C    none, the
pll_b_toggle       rise and fall  eight PLL A instants                        arrival is
                                                                              measured
bit_clk bit_word   cap_clk[0],    retimer taps at 0, 3/16, 8/16  C    1.02 ns, see
                   cap_clk[3]     and 11/16 cycle, tap chosen                 below
                                  from the measured phase
bit_clk toggle     cap_clk[0:7]   ets_tdc of the toggle          C    none, the
                                                                      arrival is
                                                                      measured
bit_clk trained,   cap_clk[0]     ets_sync                       S    6.25 ns
lock
================== ============== ============================== ==== ==============

Each capture cell is registered on the next edge of its group's first clock
(cap_clk[0] or cap_clk[4]) of the same polarity as its own, which leaves
13/16 to a whole period, and the falling-edge registers go on to the rising
edge in half a period. These hops stay inside one PLL's group, so the trim
does not move them, and data delay plus setup, less the clock arrival
difference folded into half a period, must stay below 3.125 ns. The group
phase samples of the PLL A clocks are retimed into cap_clk[0] in the same
way and are judged by the same row.

The B word crosses from cap_clk[4] to the PLL A group at one of four taps,
and the trim can set the PLL B group at any of 160 offsets of 39.0625 ps
on top of the routed reference chain from PLL A through PLL C and PLL D.
``flow/check_hold.py`` therefore judges this hop at every trim index, with
the chain at nextpnr's minimum and at its maximum. At each offset it takes
the phase of cap_clk[4] that the toggle routes show to the group phase
samplers (launch clock, data and capture clock, early and late), lets the
measurement return any m within 1/16 of that range, and for each such m
checks setup and hold of every B word path into the register of m's tap
against the tap edge that m gives, with the edge one period earlier for
hold. A negative margin at any offset fails the run. No tap is more than
2/16 from half a period after the launch, so setup and hold keep 6/16 of a
period with m exact and 5/16 with m 1/16 off, less the difference between
the toggle routes and the B word routes, which this check measures.

In the unlocked run of image A seed 1 of commit 8279688 (flow/pnr.sh as
``make locks`` calls it, with the capture area of the floorplan), the
toggles spread over the capture area and the phase that they show ranged over
1.5 ns. The hop still passed at every offset:

===== ========== ============ ======== =========== ========
Chain Chain (ps) Worst setup  At trim  Worst hold  At trim
===== ========== ============ ======== =========== ========
min   12,790     0.269 ns     82       0.590 ns    114
max   14,261     0.283 ns     44       0.576 ns    76
===== ========== ============ ======== =========== ========

The worst setup is a path of trigger input 0 into tap_3 with m = 13, and the
worst hold a path of the bit clock phase converter into tap_0 with m = 6.

The retimer keeps at least 5/16 of a capture cycle less the reading error of
the phase measurement, two codes at the worst trim offsets (1.17 ns), of
setup and of hold from the bit_clk edge as seen through the bit clock toggle
that the phase measurement uses. The bit clock may drift by 0.15 ns
(assumed) between two measurements, which leaves 1.02 ns. The latest word
path less the earliest toggle path, plus the setup time of the tap register,
and the latest toggle path less the earliest word path, plus its hold time,
must each stay below 1.02 ns. This is the bound in the table above, and
``flow/check_hold.py`` takes it from there. The phase is measured only when
frame lock is gained, so the design does not hold the drift between two
measurements to 0.15 ns. These paths have no synchronizer, so the
routed-delay check is their only timing proof.

Core and shell boundary
~~~~~~~~~~~~~~~~~~~~~~~

=================== ============ ======================================= ==== =================
From                To           Primitive                               Rule Bound
=================== ============ ======================================= ==== =================
cap_clk[0]          core_clk     sample FIFO, 136 bits by 16             F    12.5 ns, 25 ns
cap_clk[0]          core_clk     event FIFO, 45 bits by 4                F    12.5 ns, 25 ns
core_clk            cap_clk[0]   ets_pulse_sync of the latency request   S    6.25 ns
core_clk            cap_clk[0]   ets_pulse_sync of the rise of acq_run,  S    6.25 ns
                                 which clears the trigger counters
cap_clk[0]          core_clk     latency report FIFO of ets_adc_rx,      F    6.25 ns, 25 ns
                                 20 bits by 4
core_clk            cap_clk[0]   register requests of ets_trigger and    F    6.25 ns, 12.5 ns
                                 ets_adc_rx, by 4
cap_clk[0]          core_clk     register responses, 32 bits by 4        F    12.5 ns, 25 ns
core_clk            bit_clk      register requests of ets_adc_rx, by 4   F    6.25 ns, 12.5 ns
bit_clk             core_clk     register responses of ets_adc_rx, by 4  F    12.5 ns, 25 ns
core_clk            bit_clk      ets_sync of ADC_CONTROL[2], odd ADCs    S    6.25 ns
                                 on the falling edge
cap_rst, bit_rst    core_clk     ets_sync, reset value 1                 S    12.5 ns
bit_clk             core_clk     ets_sync of the training request for    S    12.5 ns
                                 the ADC test pattern
core_clk            bit_clk      ets_sync of the pattern-on level, high  S    6.25 ns
                                 from the end of the on transfer to the
                                 end of the off transfer
core_clk            bit_clk      ets_sync of the training hold, from a   S    6.25 ns
                                 core reset to the end of its replay,
                                 reset value 1
core_clk            bit_clk      TRAIN_PATTERN, read while training      H    12.5 ns
                                 starts
=================== ============ ======================================= ==== =================

TRAIN_PATTERN changes only with a write or a core reset. A write passes on to
bit_clk through the register request FIFO and restarts training, which reads
the register again. A core reset raises the training hold in the same
instant, and the bit_clk side, which sees the hold within four cycles, starts
no training and ends the one in progress until the replay has ended, so the
register is read again only after the replayed write. The pattern request and the pattern-on level change once per
training each. A new request waits until the pattern-on level has fallen, so
a level still high from the previous training is never taken for a new
pattern-on.

Health, resets and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ============ ======================================= ==== =================
From                To           Primitive                               Rule Bound
=================== ============ ======================================= ==== =================
PLL lock outputs    ref_clk      ets_sync, 4 bits                        S    40 ns
cap_clk[0],         ref_clk      ets_sync of frame_lock, trained and     S    40 ns
sdram_clk                        sdram_ready
cap_clk[0]          ref_clk      ets_pulse_sync of latency_changed       S    40 ns
core_rst, cap_rst   ref_clk      ets_reset_sync to stretch, then         S    40 ns
                                 ets_sync
bit_clk, usb_clk    ref_clk      ets_sync of bit 3 of a free-running     S    40 ns
                                 divider
usb_clk             ref_clk      copies of host writes to the health     F    40 ns, 80 ns
                                 block, the stored settings and
                                 HIST_CONTROL, 48 bits by 4
ref_clk             core_clk     ets_sync of the replay request, the     S    12.5 ns
                                 replay window and the halt level
ref_clk             core_clk     replay address and data                 H    25 ns
core_clk            ref_clk      ets_sync of replay done and error       S    40 ns
ref_clk             usb_clk      snapshot toggle, and its answer back    S    16.7 ns, 40 ns
ref_clk             usb_clk      health snapshot, 303 bits               H    33.3 ns
ref_clk             every domain ets_reset_sync, three stages            S    T of the domain
every domain        every domain ets_reset_sync of the far side of an    S    T of the domain
                                 ets_async_fifo or ets_pulse_sync
=================== ============ ======================================= ==== =================

The health snapshot holds HEALTH_STATUS (13 bits), HEALTH_STICKY (10),
HEALTH_COUNT (32), CLOCK_TRIM (16), LOCK_TIMEOUT (16), RETRY_LIMIT (4),
PLL_FAULT (20) and the six registers of the calibration engine (192). It is
loaded on ref_clk only when the previous one has been taken on usb_clk, and
stays still until usb_clk has taken it, so every bit is sampled at least one
synchronizer delay after its last change. The calibration engine runs on
ref_clk, so its ports to ets_health cross no clock.
Calibration engine
~~~~~~~~~~~~~~~~~~

The engine on ref_clk meets the capture domain, core_clk and the ring only
through levels that cross in ets_sync and data that is held stable while a
level announces it. The engine sets k, the shadow tables, mask, generation
and at once flag a ref_clk cycle before it raises the level, and changes
none of them until the answer has fallen. A frozen round is read through
the engine's code multiplexer, whose select is a ref_clk register, while
round_done is high. The spoil flag, hit rule and m of a round are final a
capture cycle before round_done rises and stay still while it is high, so
the engine takes them with the round like its counts.

The reference code and its valid bit cross bit by bit in one ets_sync,
without a hand-shake. A change whose bits arrive a capture cycle apart can
show an intermediate code for that cycle. That code can change the rule in
force for a cycle only, which spoils the round in progress as any change of
the rule does. Outside the engine's rounds it can count at most the word of
that cycle in HIST_0 or HIST_1 under the other rule, and the reference
changes only at a table load, after a formula retrim and by a host
write.

=================== ============ ======================================= ==== =================
From                To           Primitive                               Rule Bound
=================== ============ ======================================= ==== =================
ref_clk             cap_clk[0]   ets_sync of round_mode and the two      S    6.25 ns
                                 round requests, and of the reference
                                 code and its valid bit
ref_clk             cap_clk[0]   round k of each input, into its copy    H    12.5 ns
                                 in the capture domain
cap_clk[0]          ref_clk      ets_sync of the two round_done levels   S    40 ns
cap_clk[0]          ref_clk      frozen round counts through the code    H    80 ns
                                 multiplexer, round spoil flags, rules
                                 and m
ref_clk             core_clk     ets_sync of the shadow request and of   S    12.5 ns
                                 cal_hold
ref_clk             core_clk     shadow tables, mask, generation and at  H    25 ns
                                 once flag
core_clk            ref_clk      ets_sync of the shadow answer and of    S    40 ns
                                 acq_held
core_clk            ref_clk      shadow loaded flag, held with the       H    80 ns
                                 answer
sdram_clk           ref_clk      ets_sync of the ring's writer_idle      S    40 ns
=================== ============ ======================================= ==== =================

writer_idle trails the last word of a frame through the ring's input FIFO
(at most three sdram_clk cycles for the pointer and two for the stage). The
engine samples it only after acq_held has been high for 16 ref_clk cycles,
so a frame handed over before acq_held rose is always seen by the writer.

Host link and memory
~~~~~~~~~~~~~~~~~~~~

=================== ============== ======================================= ==== =================
From                To             Primitive                               Rule Bound
=================== ============== ======================================= ==== =================
usb_clk             core_clk       request level through ets_sync          S    12.5 ns
usb_clk             core_clk       request address and data                H    25 ns
core_clk            usb_clk        acknowledge level through ets_sync      S    16.7 ns
core_clk            usb_clk        answer data                             H    33.3 ns
core_rst            usb_clk        ets_reset_sync to stretch, then         S    16.7 ns
                                   ets_sync
core_clk            sdram_clk      frame words, 19 bits by 16              F    7.5 ns, 15 ns
sdram_clk           usb_clk        frame bytes and descriptors, 27 bits    F    16.7 ns, 33.3 ns
                                   by 16
core_clk            sdram_clk      ring command pulse, STREAM_CONTROL      S    7.5 ns
sdram_clk           core_clk       ring answer pulse                       S    12.5 ns
core_clk, sdram_clk sdram_clk,     held ring command and status snapshot   H    15 ns, 25 ns
                    core_clk
sdram_rst, core_rst core_clk,      ets_reset_sync copies                   S    T of the domain
                    sdram_clk,
                    usb_clk
sdram_clk           sdram_read_clk read tag on the falling edge of         C    5.2 ns
                                   sdram_read_clk
sdram_read_clk      sdram_clk      read data, 16 bits by 16                F    7.5 ns, 15 ns
=================== ============== ======================================= ==== =================

The read tag is taken on the falling edge of sdram_read_clk. Both clocks
come from PLL C with a fixed phase, so this hop is a single timed path, and
``runs/memory/sdram_budget.rst`` derives its bound from the default read
clock phase (6.72 ns of setup, 0.78 ns of hold). nextpnr does not time it,
so the routed delay is read from the post-route report.

spi_miso is sampled by one register on core_clk. It is not a clock crossing,
because the slave drives it from the SCLK edges that core_clk generates.

Resets
------

The power-on reset of ref_clk comes from flip-flop initial values and lasts
15 ref_clk cycles. Every other reset is requested by ets_health and
released through an ets_reset_sync of three stages in its own clock. The
capture and bit resets share one request, and so do the core and SDRAM
resets. These two requests are registered in ref_clk, with initial values
that hold them asserted from power-up, so each of those resets is asserted
one ref_clk cycle (40 ns) after its cause, and the request reaches the
synchronizers across the die from a register alone. The USB request is
asserted at once.

=========== ========================== ================================ ==================================
Reset       Asserted when              Released                         Clears
=========== ========================== ================================ ==================================
ref_rst     configuration              after 15 ref_clk cycles          health state, settings store
                                                                        valid bits, sticky flags,
                                                                        recovery counters, CLOCK_TRIM,
                                                                        LOCK_TIMEOUT, RETRY_LIMIT, PLL
                                                                        fault flags and failure counts,
                                                                        calibration engine (its own
                                                                        copy of the counter in
                                                                        ets_shell), and requests every
                                                                        other reset
cap_rst     power-on reset, PLL A, B   100 us after every lock is good  capture time counter, capture
            or D unlocked, bit_clk     (LOCK_SETTLE_CYCLES), three      pipelines, trigger settings and
            absent, or frame lock lost cap_clk[0] cycles later          counters, histograms and the
            while running                                               round in progress, latency
                                                                        measurement, BITCLK_REFERENCE,
                                                                        pairing, the FIFOs with a
                                                                        cap_clk[0] side
bit_rst     as cap_rst                 as cap_rst, in bit_clk           IDDRX1F cells, training, lane
                                                                        delays (reloaded to tap 0), word
                                                                        alignment, bit clock toggle,
                                                                        the FIFOs with a bit_clk side
core_rst    power-on reset or PLL C    100 us after every lock is good, the whole core, ets_regbus, the
            unlocked, which follows    three core_clk cycles later      core_clk side of the shell
            every loss of PLL A                                         units, CAL_ID, calibration
                                                                        tables to 16 q + 8, table
                                                                        generation to 0, an armed
                                                                        shadow, ADC_CONTROL (both pins
                                                                        low), the replay master, the
                                                                        FIFOs with a core_clk side
sdram_rst   as core_rst                as core_rst, in sdram_clk        SDRAM controller (power-up wait
                                                                        and initialization again), ring
                                                                        writer and reader, directory
                                                                        swept invalid, the FIFOs with a
                                                                        sdram_clk side
usb_rst     power-on reset, or usb_clk three usb_clk cycles after       bridge FIFOs and bus state,
            absent in the current or   usb_clk is present in two        packet parser, health registers,
            previous presence window   windows in a row                 the FIFOs with a usb_clk side
read_rst    sdram_rst                  three sdram_read_clk cycles      read tag and capture
=========== ========================== ================================ ==================================

A reset of either side of an ets_async_fifo resets both sides, through a
reset synchronizer in each clock, so no stale entry survives. The write side
reports full while it is in reset, and the read side reports empty. The link
framing counters of ets_usb have no reset and count the bytes that have
crossed usb_data, so a packet cut by a usb_clk reset is still finished on the
wire (zero-filled towards the host, discarded from the host).

The presence window of bit_clk and usb_clk is 128 ref_clk cycles (5.12 us).
A clock is present when bit 3 of its free-running divider toggles between
7/8 and 9/8 of the expected count in a window (160 for bit_clk, 60 for
usb_clk).
