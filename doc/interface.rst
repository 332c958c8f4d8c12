Interface
=========

This manual gives what is seen at the board ports, at the boundary between
the shell and the core, in the register map and in the frame and packet
formats. Where two requests can meet on one address or resource, the outcome
is given in `Collisions`_. Times in capture cycles are periods of cap_clk[0]
(6.25 ns), times in core cycles are periods of core_clk (12.5 ns).

Board ports
-----------

LVDS ports are given by their true (P) pin; the complement pin follows from
the pair. Every port has its pin and I/O standard in ``constraints/ets.lpf``.

=================== ====== ===== ============ ===================================================
Port                Dir    Width Standard     Function
=================== ====== ===== ============ ===================================================
ref_clk             in     1     LVCMOS33     25 MHz oscillator, PLL A reference
adc_data            in     24    LVDS25       ADC data lanes, lane 6a+n of ADC a carries bits 2n+1, 2n
adc_frame           in     4     LVDS25       ADC frame clocks, high during the first bit pair of a sample
adc_bit_clk         in     4     LVDS25       ADC bit clocks, 160 MHz DDR; ADC 0's drives bit_clk
adc_encode          out    1     LVDS25       160 MHz encode clock to the four ADCs
trig_in             in     2     LVDS25       trigger inputs 0 and 1
sdram_clk           out    1     LVCMOS33     133.33 MHz SDRAM clock
sdram_cke           out    1     LVCMOS33
sdram_cs_n          out    1     LVCMOS33
sdram_ras_n         out    1     LVCMOS33
sdram_cas_n         out    1     LVCMOS33
sdram_we_n          out    1     LVCMOS33
sdram_ba            out    2     LVCMOS33
sdram_a             out    13    LVCMOS33
sdram_dqm           out    2     LVCMOS33
sdram_dq            inout  16    LVCMOS33
usb_clk             in     1     LVCMOS33     60 MHz from the bridge
usb_data            inout  8     LVCMOS33
usb_rxf_n           in     1     LVCMOS33     low when the bridge holds host data
usb_txe_n           in     1     LVCMOS33     low when the bridge can take device data
usb_rd_n            out    1     LVCMOS33
usb_wr_n            out    1     LVCMOS33
usb_oe_n            out    1     LVCMOS33
usb_siwu_n          out    1     LVCMOS33     held high
spi_sclk            out    1     LVCMOS33
spi_mosi            out    1     LVCMOS33
spi_miso            in     1     LVCMOS33
spi_cs_adc_n        out    1     LVCMOS33
spi_cs_afe_n        out    1     LVCMOS33
adc_reset           out    1     LVCMOS33     from ADC_CONTROL
adc_pwdn            out    1     LVCMOS33     from ADC_CONTROL
led_acquire         out    1     LVCMOS33     high while acquiring
led_fault           out    1     LVCMOS33     high while any health sticky flag is set
=================== ====== ===== ============ ===================================================

A pulse on trig_in must stay at its active level for at least the
specification's shortest trigger pulse of 3 ns (section Trigger pulse width)
to be counted by the histograms and the calibration engine. Narrower pulses
are timed for acquisition but may be missing from the histograms.

The ADC sends each 12-bit sample on six lanes at 320 Mb/s, two bits per lane
per bit clock period, most significant pair first on the rising edge. The
bridge follows the FT232H synchronous 245 FIFO protocol: data is read with
usb_oe_n and usb_rd_n low while usb_rxf_n is low, and written with usb_wr_n low
while usb_txe_n is low, all on the rising edge of usb_clk.

ADC timing
~~~~~~~~~~

Lane n of ADC a carries bits 2n + 1 and 2n of each sample, bit 2n + 1 in the
first half of the bit clock period and bit 2n in the second. The frame clock
is high during the first half and low during the second. The bit clock is
centre-aligned: its rising edge lies in the middle of the first half. The
sample of encode edge e occupies the bit clock period that begins at
t_e + ADC_LATENCY T + d, with ADC_LATENCY = 16 cycles (an assumed figure) and
a board and ADC delay d. BITCLK_REFERENCE holds the factory value of
16 (ADC_LATENCY T + d) / T + 4, the delay from an encode edge to the bit clock
rising edge of its sample, in 1/16 capture cycle. The receiver measures that
delay modulo one cycle and unwraps it into (R - 8, R + 8] sixteenths of a
cycle, R being the reference, so a delay exactly half a cycle from R is taken
as the later one. Without a valid reference it takes d in [0, T).

The receiver pairs the word of each ADC with the word of ADC 0 by where it
starts at the pad. The nominal start of ADC a is c = 0 after ADC 0's word, or
c = T/2 for the odd ADCs while ADC_CONTROL[2] is set, and a word that starts
within [c - T/2, c + T/2) of ADC 0's belongs to the same encode edge. The
board skew between ADCs must stay within T/4 either way, which leaves T/4 for
the error of the tap measurement. In variant B the host sets ADC_CONTROL[2]
together with the ADCs' own setting for sampling on the falling encode edge,
and in variant A it leaves the bit clear. The bit is a stored setting, so it
is replayed after a recovery.

Shell and core boundary
-----------------------

Every boundary signal is on core_clk, which the shell drives. The port is the
same in both variants, so the shell netlist is identical in both images.

=================== ====== ===== =========================================================
Signal              Dir    Width Function
=================== ====== ===== =========================================================
core_clk            s->c   1     80 MHz core clock
core_rst            s->c   1     core reset, released synchronously
smp_valid           s->c   1     one beat of samples; low only across a relock or reset
smp_stamp           s->c   40    encode edge of lane 0, always even
smp_data            s->c   96    sample of ADC a, lane l at bits [(2a+l)*12 +: 12]
evt_valid           s->c   1     one qualified trigger; the core takes it in the same cycle
evt_source          s->c   1     trigger input of the event
evt_coarse          s->c   40    capture cycle of the edge
evt_fine            s->c   8     corrected fine time in 1/256 capture cycle
evt_code            s->c   4     raw code of the thermometer decoder
evt_gen             s->c   8     generation of the table that gave evt_fine, with evt_valid
cal_next_gen        s->c   8     generation that a buffer opened in this cycle takes
cal_hold            s->c   1     level: the calibration engine asks the core to hold for a retrim
acq_open            c->s   1     one cycle: a buffer starts accepting (every swap, re-arm and
                                 rise of run); the core latches cal_next_gen in this cycle
acq_held            c->s   1     level: the hold is in force and the frame of the buffer closed
                                 at the swap has been handed to the ring (its last word taken)
creg_req            s->c   1     register request, one cycle, at most one outstanding
creg_write          s->c   1
creg_addr           s->c   8     word address below CORE_BASE (0x0100)
creg_wdata          s->c   32
creg_ack            c->s   1     one cycle, at most 16 cycles after creg_req
creg_error          c->s   1     with creg_ack: unmapped address or write to a read-only register
creg_rdata          c->s   32    with creg_ack
frm_valid           c->s   1     frame word offered
frm_ready           s->c   1     frame word taken when both are high
frm_data            c->s   16
frm_last            c->s   1     last word of the frame (last header word)
frm_abort           c->s   1     one cycle: discard the frame in progress
acq_halt            s->c   1     health halt; the core opens no window and aborts the merge
acq_rearm           s->c   1     one cycle after every bring-up: clear both buffers, then resume
acq_recovery        s->c   1     the bring-up is a recovery from a loss; the next frame is flagged
cal_id              s->c   16    CAL_ID, copied into every frame header
acq_running         c->s   1     drives led_acquire
acq_run             c->s   1     ACQ_CONTROL[0] as stored, whose rise clears the trigger counters
cal_next_gen        s->c   8     generation that a buffer opened in this cycle takes
cal_hold            s->c   1     level: the calibration engine asks the core to hold for a retrim
acq_open            c->s   1     one cycle: a buffer opens (every swap, every re-arm and run rising)
acq_held            c->s   1     level: the hold is in force and the closed buffer's frame has left
=================== ====== ===== =========================================================

Table generations
~~~~~~~~~~~~~~~~~

Every buffer has the 8-bit generation of the calibration table that timed its
events. acq_open is asserted for one cycle after every buffer swap, after the
clear that follows a re-arm or a discard, and after ACQ_CONTROL[0] rises, and
the core latches cal_next_gen in that cycle as the generation of the buffer
now filling. The shell loads an armed shadow table in the same cycle, so both
change on one clock edge. The buffer takes no event in the acq_open cycle
itself. From the next cycle on it accepts only events whose evt_gen equals its
generation, and any other event is declined and counted as every core decline
(DECLINED_TOTAL and header word 5). Events that were timed with the old table
and are still in the event path at a table change are therefore never binned
with the new one. The generation of a buffer is sent in header word 14, and it
is 0 after a core reset until the first acq_open.

Retrim hold
~~~~~~~~~~~

The calibration engine raises cal_hold to have a retrim applied between two
frames. The core enters the hold in either of two ways:

1. cal_hold is high in an acq_open cycle. The buffer that has just closed
   drains, merges and sends its frame as usual.
2. cal_hold is high while the active buffer holds no trigger, no buffer waits
   to be merged and no merge or frame is in progress.

In the hold every event is declined and counted, and no buffer swaps.
acq_held is asserted once the hold is in force and the last word of the
frame of the buffer closed at that swap has been taken (frm_valid, frm_ready
and frm_last), at most 8 core cycles after that word. With no such frame it
is asserted in the cycle after the hold starts. The hold ends, and acq_held
falls in the next cycle, when cal_hold falls or at acq_rearm. A hold that ends at acq_rearm
while cal_hold is still high is taken again at the acq_open that follows the
clear.

A beat carries two consecutive samples of every ADC, taken at encode edges
smp_stamp and smp_stamp + 1 on the capture time base. In variant B the odd ADC
of a pair samples on the falling encode edge, half a capture cycle later than
the even ADC. The trigger time of an event is (evt_coarse + evt_fine / 256)
capture cycles on the same time base. A stamp or coarse time wraps after
2^40 capture cycles (two hours), and the core compares them modulo 2^40.

Binning
-------

A channel sample is indexed by its channel sample number i. In variant A,
channel c is ADC c and i is the encode edge. In variant B, channel c is ADCs
2c and 2c + 1, i = 2e for the even ADC at encode edge e and i = 2e + 1 for the
odd one, so a beat holds channel samples 4w to 4w + 3 with w = smp_stamp / 2,
in the order (even, lane 0), (odd, lane 0), (even, lane 1), (odd, lane 1).

For an event, the trigger sample is t = evt_coarse (A) or
t = 2 evt_coarse + evt_fine[7] (B), and the fine phase is f = evt_fine[7:4]
(A) or f = evt_fine[6:4] (B). The window starts at s0 = t - PRETRIGGER and
holds WINDOW samples. Sample i = s0 + j, for j = 0 to WINDOW - 1, goes to bin

    b = PHASES * j + (PHASES - 1 - f)

=========== ======= ======== ====== =============
Variant     PHASES  WINDOW   BINS   LANES (beat)
=========== ======= ======== ====== =============
A           16      256      4,096  2
B           8       1,024    8,192  4
=========== ======= ======== ====== =============

Every sample of an accepted window updates exactly one bin record of its
channel. The record holds a 28-bit sum, a 16-bit count and the minimum and
maximum of the corrected samples. A buffer closes at no more than 65,535
accepted triggers, so neither field can wrap.

Corrected samples are y = clamp(((x * GAIN) >> 14) + OFFSET, 0, 4095) per ADC,
with x the raw 12-bit code, GAIN unsigned (0x4000 is unity) and OFFSET signed.

Columns and frames
------------------

A buffer of B bins merges into C columns (C = 2^COLUMNS, 128 to 1,024).
Column n holds bins n B / C to (n + 1) B / C - 1. Its count and sum are the
totals of those bins, and its minimum and maximum are over the bins whose
count is not zero. An empty column (count 0) has empty = 1 and zero minimum,
maximum and mean. Otherwise the mean, in 12.4 format, is

    mean = floor((16 * sum + floor(count / 2)) / count)

which always lies between 16 * minimum and 16 * maximum.

A frame is 16 header words followed by C x CHANNELS x 3 payload words, all
16-bit. The core sends the payload first and the header last, so that the
ring can write the header after the payload. In the ring slot and in the frame
packet the header comes first.

==== ===================================================================
Word Header content
==== ===================================================================
0    0x4554
1    [15:12] version 1, [11:8] variant (0xA or 0xB), [7:4] channels,
     [3:0] COLUMNS as applied (7 to 10)
2    sequence number [15:0]
3    sequence number [31:16]
4    accepted triggers in the frame, 1 to 65,535
5    triggers declined since the previous frame, saturating at 65,535
6    status: [0] recovered since the previous frame, [1] closed by force, [2] declined saturated
7    CAL_ID
8    coarse time of the first accepted trigger [15:0]
9    coarse time of the first accepted trigger [31:16]
10   [7:0] coarse time of the first accepted trigger [39:32]
11   PRETRIGGER as applied (at most WINDOW)
12   number of columns C
13   columns that failed the mask test, all channels (0 when the frame is not tested)
14   [7:0] table generation of the buffer, [15:8] 0
15   checksum: sum modulo 2^16 of header words 0 to 14 and every payload word
==== ===================================================================

Payload word 3 (n CHANNELS + c) + k is column n of channel c:

= ========================================
k Content
= ========================================
0 [15] empty, [14:12] 0, [11:0] minimum
1 [15:12] 0, [11:0] maximum
2 mean, 12.4
= ========================================

Host packets
------------

Bytes go in the order given, multi-byte fields little-endian. Every host
packet is 8 bytes.

==== ======================================================
Byte Host to device
==== ======================================================
0    opcode: 0x01 register read, 0x02 register write
1    tag, returned in the response
2-3  register address
4-7  write data (ignored for a read)
==== ======================================================

A packet with another opcode is answered with an error response and its 8
bytes are discarded. Device packets:

========= ===== ===== ============= ==================== =====================================
Type      Byte0 Byte1 Bytes 2-3     Bytes 4-7            Then
========= ===== ===== ============= ==================== =====================================
read      0x81  tag   address       read data
write ack 0x82  tag   address       0
error     0x83  tag   address       error code
frame     0x90  0     ring slot     byte count           the slot's frame, header first
status    0xA0  0     HEALTH_STICKY 0
========= ===== ===== ============= ==================== =====================================

Error codes: 1 unmapped address, 2 write to a read-only register, 3 refused
(target in reset, settings being replayed, or an SPI start while training
holds the SPI master), 4 timeout (no answer in 64 core
cycles), 5 bad opcode, 6 write aborted by a reset after it was passed on. A
request answered with code 1, 2, 3 or 5 had no effect. A write answered with
code 4 or 6 may have taken effect, and it is not kept in the settings store.
A read is never answered with code 6. A
frame packet of a slot that holds no frame has byte count 0. Packets never
interleave, so a register response waits for a frame packet that has started.
A status packet is sent for each cycle in which HEALTH_STICKY bits rise, and
rises while one waits for the link share it. It carries HEALTH_STICKY as it is
when the packet starts, so two packets can carry the same value.

Table generations and shadow loads
----------------------------------

Each event carries evt_gen, the generation of the table that gave its fine
time. The generation is 8 bits, 0 after configuration and after a core reset
until the calibration engine restores its tables, and each table load by the
engine sets it to the engine's generation counter, which counts loads modulo
256. Host and replayed writes of table registers never change it.

The engine offers a shadow (one or both tables, their generation and an at
once flag), which core_clk arms and then loads in one cycle:

* in the cycle of acq_open, or
* at once while acq_running is low, or when the at once flag is set (the
  restore after a recovery).

cal_next_gen is the shadow's generation while a shadow is armed and the
current generation otherwise, so a buffer opened in the cycle of a load
takes the new generation. Events registered on evt_* in that cycle still
carry the old generation, and every later one the new. A buffer accepts only
events whose evt_gen equals its own generation, and the frame header gives
that generation.

A host write (not a replayed one) of a table register or of HIST_CONTROL
cancels an armed shadow. The retrim hold (cal_hold, acq_held) is given with
the calibration engine in ``doc/specification.rst``.

Register map
------------

Registers are 32 bits at word addresses. Unlisted bits read 0 and ignore
writes. A register marked stored is a setting: every accepted host write to it
is also kept in the settings store on ref_clk and written again after a
recovery, before acquisition resumes.

Health, served by the bridge on usb_clk, answered during every reset other
than the usb_clk reset:

====== =============== ==== ===========================================================
Addr   Name            Acc  Content
====== =============== ==== ===========================================================
0x0000 ID              R    0x45540001
0x0001 HEALTH_STATUS   R    [3:0] lock of PLL A, B, C, D, [4] bit_clk present, [5] frame lock,
                            [6] halted, [7] recovery in progress, [8] core in reset,
                            [9] capture in reset, [10] SDRAM ready, [11] trim in progress,
                            [12] a PLL fault flag is set
0x0002 HEALTH_STICKY   RW1C [3:0] lock lost on PLL A, B, C, D, [4] bit_clk lost, [5] frame lock lost,
                            [6] usb_clk lost, [7] recovered, [8] sample latency changed,
                            [9] PLL fault. A loss of bit_clk or of a PLL may also set [5]
0x0003 HEALTH_COUNT    R    [15:0] recoveries, [31:16] last recovery time in microseconds
0x0004 CLOCK_TRIM      RW   [5:0] TRIM_C, steps of 156.25 ps on ref_160, [9:8] TRIM_D, steps of
                            195.3125 ps on ref_90, [21:16] steps applied at PLL C, [25:24]
                            steps applied at PLL D (modulo 4). Cleared only at configuration
0x0005 CAL_CONTROL     RW   [0] enable, [1] auto-retrim, [2] sweep command (a write of 1 grants
                            one sweep, reads 0), [12:8] k, log2 of the events per round; k
                            below CAL_K_MIN acts as CAL_K_MIN and above 20 as 20, and reads
                            back as written. Reset 0x0000_1003 (enabled, auto-retrim, k 16)
0x0006 CAL_STATUS      R    [2:0] state (0 off, 1 counting, 2 computing, 3 waiting for a swap,
                            4 retrim in progress, 5 sweep), [3] sweep failed, [4] sweep done,
                            [5] a table has been accepted, [7:6] stop cause (0 none, 1 host
                            CLOCK_TRIM write, 2 host table write, 3 host HIST_CONTROL write),
                            [15:8] table generation, [31:16] last delta in ps, signed,
                            saturating
0x0007 CAL_ROUNDS      R    [15:0] rounds passed, [31:16] rounds held, both saturating
0x0008 CAL_RETRIMS     R    [7:0] retrims requested, [15:8] applied, [23:16] dropped or
                            cancelled, all saturating, [31:24] target trim index of the last
                            request
0x0009 LOCK_TIMEOUT    RW   [15:0] first lock time-out in microseconds, values below 16 act as
                            16 and read back as written. Reset 1000
0x000A RETRY_LIMIT     RW   [3:0] consecutive failures of one PLL that set its fault flag, 0
                            acts as 1 and reads back as written. Reset 4
0x000B PLL_FAULT       R    [3:0] fault flag of PLL A, B, C, D, [19:16] consecutive failures of
                            PLL A, [23:20] of B, [27:24] of C, [31:28] of D, saturating at 15
0x000C CAL_SPOILED     R    [15:0] rounds spoiled by a word with two rises or by a change of
                            the histogram hit rule or of m, saturating, [16] hit rule of the
                            last round that the engine judged or spoiled (1 full rule, 0 PLL
                            A rule), [23:20] m of that round
0x000D CAL_REFERENCE   RW   [3:0] reference group phase code, the m read at the calibrated
                            offset, [4] valid. Written by the engine at every table load and
                            after every formula retrim, and by the host. Reset 0 (invalid)
                            at power-up only
====== =============== ==== ===========================================================

Addresses 0x000E and 0x000F are unmapped. CAL_CONTROL, CAL_REFERENCE, LOCK_TIMEOUT and
RETRY_LIMIT are kept like CLOCK_TRIM: no loss or domain reset clears them, and
they are not in the settings store. The CAL registers are those of the
calibration engine, whose fields are specified in ``doc/specification.rst``.
CAL_CONTROL reads the engine's own copy. The health registers reach usb_clk as
one snapshot, so a read can return the value from before a write for about
0.5 us after the write is acknowledged (an estimate from the synchronizer
stages, not a simulated bound).

CLOCK_TRIM moves the B capture group later by 39.0625 (4 TRIM_C + 5 TRIM_D)
ps modulo 6.25 ns. TRIM_C values of 40 to 63 act as the value less 40 and
read back as written. No loss or domain reset clears the register, and it is
not in the settings store. A write that changes either target halts
acquisition and re-arms it as a loss does (the active buffer is discarded,
no partial frame is written, the next frame is flagged recovered and
HEALTH_STICKY[7] and HEALTH_COUNT record the recovery), but it sets no bit of
HEALTH_STICKY[3:0]. HEALTH_STATUS[11] is set from the write until PLL B has
locked again. core_clk keeps running through a retrim, so the register bus
keeps answering, with the refusals of a halt given below. A write that
leaves both targets unchanged has no effect.

A retrim by the calibration engine sets the same targets and halts and
re-arms in the same way, and CLOCK_TRIM then reads the new target. It is not
a loss, so it sets no HEALTH_STICKY bit, HEALTH_COUNT does not count it and
the next frame is not flagged recovered. It is counted in CAL_RETRIMS. A real
loss or a host write of CLOCK_TRIM during such a retrim makes the re-arm a
recovery again.

Every PLL that the health unit releases from reset must lock within its
time-out. The first time-out is LOCK_TIMEOUT, and each consecutive failure
doubles it, up to 16 x LOCK_TIMEOUT. A PLL that has not locked by then is
reset and released again. After RETRY_LIMIT consecutive failures its
PLL_FAULT flag is set, together with HEALTH_STATUS[12] and HEALTH_STICKY[9],
and the retries go on at 16 x LOCK_TIMEOUT. Acquisition stays halted and the
health registers stay readable. PLL A is never reset, so its time-out runs
from configuration or from its loss, and its flag is set at the first
time-out. A flag clears when its PLL locks, and the failure count when the
lock has been held until the PLL is ready.

Shell settings on core_clk (stored):

====== ================ ==== ========================================================
Addr   Name             Acc  Content
====== ================ ==== ========================================================
0x0010 TRIG_CONTROL     RW   [0] source, [1] falling edge, [2] armed
0x0011 TRIG_HOLDOFF     RW   [23:0] holdoff in capture cycles; values below 4 act as 4
0x0012 CAL_ID           RW   [15:0] identifier of the loaded calibration table
0x0013 BITCLK_REFERENCE RW   [11:0] factory bit clock delay in 1/16 capture cycle, [31] valid
0x0014 ADC_CONTROL      RW   [0] adc_reset pin, [1] adc_pwdn pin, [2] odd ADCs sample on the
                             falling encode edge
0x0015 STREAM_CONTROL   RW   [0] send every committed frame to the host
0x0018 CAL_TABLE_0      RW   4 registers, code 4r+q of input 0 at bits [8q+7:8q]
0x001C CAL_TABLE_1      RW   4 registers, input 1
0x0030 TRAIN_ON_DATA    RW   SPI word that switches the ADC test pattern on, left-aligned as
                             SPI_TX
0x0031 TRAIN_ON_FORMAT  RW   [1] select front end (as SPI_CONTROL[1]), [13:8] bits (8 to 32)
0x0032 TRAIN_OFF_DATA   RW   SPI word that switches the test pattern off
0x0033 TRAIN_OFF_FORMAT RW   as TRAIN_ON_FORMAT
0x0034 TRAIN_PATTERN    RW   [11:0] sample word that every ADC sends with the pattern on,
                             [31] pattern words valid. Every write starts a new training
====== ================ ==== ========================================================

The reset value of entry q of a table is 16 q + 8, the centre of a raw code
of nominal width. CAL_ID and the tables are served on core_clk, so they are
answered during a capture reset, and the tables are reset only by a core
reset.

With TRAIN_PATTERN[31] set, each training sends TRAIN_ON_DATA, centres every
data lane on its own eye in the test pattern, checks every lane against
TRAIN_PATTERN[11:0] and sends TRAIN_OFF_DATA, all at SCLK = core_clk / 4. The
SPI master is held by the receiver from before the first transfer to the end
of the second. TRAIN_PATTERN[2n+1] and TRAIN_PATTERN[2n] must differ for
every lane n to be centred. While the receiver is locked and the health unit
is in its run state, whatever ACQ_CONTROL[0] holds, a write of TRAIN_PATTERN
or ADC_RX_COMMAND[0] drops frame lock, which is handled as a loss.

A training fails when its check finds any lane wrong (TRAIN_PATTERN[31]
set), or, with or without pattern words, when it sees no frame after its
taps are set or loses a frame during its check. A failed training declares
neither ADC_RX_STATUS[0] nor [1], and acquisition stays halted. It raises
TRAIN_STATUS[29:26] by one, writes TRAIN_RESULT with its cause and, after
the TRAIN_OFF_DATA transfer when it has pattern words, is repeated at once.
A failed check also sets TRAIN_STATUS[25]. The fourth failed training in a
row sets the training fault ADC_RX_STATUS[2], and from then on a training
starts 1 ms (TRAIN_RETRY_INTERVAL) after the start of the one before, with
the SPI master free between trainings. A passing training clears
TRAIN_STATUS[29:26] and ADC_RX_STATUS[2] at the end of its check. A lane
reported in TRAIN_STATUS[23:0] fails a training only through its check.
ADC_RX_COMMAND[0] and a TRAIN_PATTERN write start a new training at once and
keep the count, the fault and TRAIN_RESULT. A loss, a retrim and a bit_clk
reset clear all three. After a core reset the receiver starts no training
until the settings have been replayed. The order of events, the timing and
the effect of a core reset at each point of a training are given in
``doc/specification.rst`` (Failed training, core_rst).

Shell status and commands on core_clk (not stored):

====== ================ ==== ========================================================
Addr   Name             Acc  Content
====== ================ ==== ========================================================
0x0040 TRIG_EDGES       R    edges of the selected polarity on the selected input, saturating
0x0041 TRIG_SUPPRESSED  R    of these, edges suppressed by holdoff or while not armed, saturating
0x0042 TRIG_DECLINED    R    of these, events refused by the full event FIFO, saturating
0x0043 HIST_CONTROL     RW   [0] histogram enable, [1] clear (reads 0). While the engine is
                             enabled it runs the histograms itself
0x0050 HIST_0           R    16 registers, count of raw code q of input 0, saturating. Every
                             hit of the selected polarity that the histogram hit rule counts
                             (specification, Histogram hit rule), armed or not. While the
                             engine is enabled, the count of the round in progress
0x0060 HIST_1           R    16 registers, input 1
0x0070 SAMPLE_LATENCY   R    [7:0] latency in capture cycles, [11:8] measured bit clock phase,
                             [23:12] unwrapped delay in 1/16 cycle, [27:24] PLL B group
                             phase m in 1/16 cycle, [28] m in force, [29] histogram hit
                             rule in force on input 0 (1 full rule: m in force and equal to
                             CAL_REFERENCE; 0 PLL A rule),
                             [31] valid
0x0071 ADC_RX_STATUS    R    [0] trained, [1] frame lock, [2] training fault, [3] training
                             in progress, [7:4] trainings (wraps), [31:8] lane faults of data
                             lanes 0 to 23, lane n at bit 8 + n
0x0072 ADC_RX_COMMAND   W    [0] retrain
0x0073 TRAIN_STATUS     R    [23:0] data lanes whose setting fell outside the delay range,
                             [24] trained without pattern words, [25] pattern check failed on
                             some lane, of the last training. [29:26] failed trainings in a
                             row, saturating at 15
0x0074 TRAIN_RESULT     R    result of the last completed training, kept until the next one
                             completes: [23:0] data lanes that failed the pattern check,
                             [27:24] frame lanes 0 to 3 that showed no frame (after the taps
                             were set, or lost during the check), [29:28] cause (0 passed,
                             1 pattern mismatch, 2 no frame after the taps were set, 3 frame
                             lost during the check), [31] a training has completed since
                             the receiver's reset. Cleared by bit_rst
0x0080 LANE_DELAY       R    32 registers, delay tap of lane n (0-23 data, 24-27 frame, 28-30 bit clocks)
0x00A0 SPI_CONTROL      RW   [0] start (reads busy), [1] select front end, [13:8] bits (8 to 32),
                             [23:16] divider, SCLK = core_clk / (2 (divider + 1)),
                             reset 0x0000_0800
0x00A1 SPI_TX           RW   data, sent most significant bit first, left-aligned to the length
0x00A2 SPI_RX           R    data received, right-aligned
0x00B0 RING_NEWEST      R    [9:0] newest committed slot, [31] a frame is committed
0x00B1 RING_NEWEST_SEQ  R    sequence number of the newest committed frame
0x00B2 RING_READ        W    [9:0] slot to send to the host
0x00B3 RING_STATUS      R    [0] SDRAM ready, [1] writer busy, [2] reader busy,
                             [31:16] frames not streamed because the link was busy, saturating
====== ================ ==== ========================================================

Core registers, forwarded to the core with creg_addr = address - 0x0100:

====== ================ ==== ========================================================
Addr   Name             Acc  Content
====== ================ ==== ========================================================
0x0100 ACQ_CONTROL      RW   stored. [0] run
0x0101 TRIGGER_COUNT    RW   stored. [15:0] triggers per frame, 0 acts as 1
0x0102 FRAME_INTERVAL   RW   stored. minimum time between buffer swaps in core cycles
0x0103 PRETRIGGER       RW   stored. [10:0] window start before the trigger in channel
                             samples, at most WINDOW
0x0104 COLUMNS          RW   stored. [3:0] log2 of the column count, 7 to 10, reset 10
0x0108 GAIN             RW   stored. 4 registers, [15:0] gain of ADC a, reset 0x4000
0x010C OFFSET           RW   stored. 4 registers, [15:0] signed offset of ADC a, reset 0
0x0120 CORE_ID          R    [31:24] 0x45, [23:16] variant (0x0A or 0x0B), [15:8] channels,
                             [7:0] log2 bins
0x0121 ACQ_COMMAND      W    [0] close the buffer now if it holds a trigger, [1] discard both buffers
0x0122 ACQ_STATUS       R    [0] running, [1] halted, [2] active buffer, [3] merging,
                             [4] clearing, [5] slot 0 busy, [6] slot 1 busy
0x0123 ACCEPTED_TOTAL   R    triggers accepted since run was set, saturating
0x0124 DECLINED_TOTAL   R    triggers declined in the core since run was set, saturating
0x0125 FRAME_SEQUENCE   R    sequence number of the next frame
0x0126 BUFFER_TRIGGERS  R    triggers accepted into the active buffer
0x0127 MASK_CONTROL     RW   stored. [0] test every merged frame against the mask, sampled at
                             the merge start
0x0128 MASK_COMMAND     W    [0] clear every mask counter
0x0129 MASK_ADDRESS     RW   [9:0] column, [13:12] channel (B: [12]), reset 0. Advances after
                             each MASK_LIMITS write and MASK_COUNT read, to column 0 of the
                             next channel after column C - 1
0x012A MASK_LIMITS      RW   [11:0] lower, [27:16] upper limit at MASK_ADDRESS, 0 and 4,095
                             after configuration, kept through a core reset
0x012B MASK_COUNT       R    [15:0] frames in which the column at MASK_ADDRESS failed,
                             saturating, kept through a core reset
====== ================ ==== ========================================================

Reset values and commands
-------------------------

Settings reset to zero except TRIG_HOLDOFF (4), COLUMNS (10) and GAIN
(0x4000). TRIGGER_COUNT 0 acts as 1. The trigger counters and ACCEPTED_TOTAL
and DECLINED_TOTAL clear when ACQ_CONTROL[0] changes from 0 to 1; a replayed
write of a value already held changes nothing. A write of PRETRIGGER, COLUMNS
or TRIGGER_COUNT while run is set leaves the content of the frames of both
buffers free, and later frames use the new value. A buffer closed by
ACQ_COMMAND[0] swaps under the same conditions as one closed by its trigger
count, after FRAME_INTERVAL and once the other buffer is cleared. After a core
reset both buffers are cleared before acquisition runs (about 1,050 core
cycles). Discard and re-arm clear only the buffers that hold data. An event
whose window would start less than 4 beats ahead of the delayed stream is
declined. So are an event decided in an acq_open cycle or in the cycle before
it when run rises or a clear ends, one whose evt_gen differs from its buffer's
generation, and every event during a retrim hold.

A reset of the capture, bit or core domain that the health unit did not
request is handled as a loss, and so is a loss of frame lock. Acquisition
halts, the resets are released after LOCK_SETTLE_CYCLES, the stored registers
that the host has written are replayed (before the receiver trains, so that
BITCLK_REFERENCE and the training words are in place), the receiver trains,
the calibration engine restores its table, both buffers are cleared, and the
next frame is flagged recovered. Host requests other than the health
registers are refused with code 3 while the settings are replayed, and the
answers around a halt are given in the section below.

A loss of PLL lock is recovered in the same way. PLL C runs from PLL A, PLL D
from PLL C and PLL B from PLL D, so a loss resets every PLL behind the lost
one and each of their locks falls and is flagged in HEALTH_STICKY[3:0]. A
loss of PLL A or PLL C also stops core_clk and the SDRAM clocks until PLL C
has locked again. The core and SDRAM domains are then reset as in the table
below, requests other than the health registers are answered as for a core
reset, the frame sequence number restarts at 0, and the ring restarts with
its history lost. The health registers stay readable on usb_clk throughout. A
loss of PLL B or PLL D leaves the core running.

=========== ==================================================================
Domain      Reset of this domain alone
=========== ==================================================================
capture     Trigger converters, capture time base, their settings and the
            histograms reset. Their registers other than CAL_ID and the
            tables answer code 3. Recovery as above. Frame header coarse
            times take a new origin. The calibration engine restores its
            tables before the halt is released.
bit         Lanes retrain and frame lock drops. Recovery as above.
core        Register bus, core and register ports reset. An outstanding
            read is answered with code 3 and an outstanding write with code
            6. Recovery as above, and the frame sequence number restarts
            at 0.
sdram       SDRAM controller and ring restart, HEALTH_STATUS[10] drops.
            Acquisition is not halted; a frame that reaches the ring before
            it is ready waits in the core.
usb         Bridge state clears. A partly received request is dropped. A
            device packet cut by the reset is finished with zero bytes up to
            the byte count that its bytes already sent announce, a header
            byte not yet sent counting as zero, and the next packet starts on
            its boundary. Acquisition continues. A lost usb_clk sets
            HEALTH_STICKY[6] and resets only this domain.
=========== ==================================================================

COLUMNS below 7 or above 10 acts as 7 or 10 and reads back as written.
PRETRIGGER above WINDOW acts as WINDOW. A read of a write-only register
returns 0 without an error.

When STREAM_CONTROL[0] is set, the reader sends the newest committed frame
whenever it is free. A frame that is committed and then superseded before the
reader is free is not streamed, and is counted in RING_STATUS[31:16]. It can
still be read from the ring with RING_READ.

Recovery order
--------------

Every recovery ends in the same order at the core boundary. A recovery that
resets the core (a core domain reset, or a loss that stops core_clk) starts
at step 1. Any other one starts at step 2 with core_rst low throughout.

==== ================================= ===============================================================
Step Event                             Timing
==== ================================= ===============================================================
1    core_rst released                 LOCK_SETTLE_CYCLES of ref_clk after every lock is back, then
                                       three core_clk cycles of the reset synchronizer
2    replay (rp_active high), host     starts with the release of the resets and lasts at least
     requests refused with code 3      RELEASE_CYCLES (64 ref_clk cycles) plus one hand-off per
                                       stored register
3    receiver trains, frame lock,      requests are served again, and writes to settings are stored.
     table restore                     The halt waits for the restore of the calibration engine
4    acq_halt falls                    two to three core_clk cycles after the health unit's halt falls
5    acq_rearm high for one cycle      the cycle after the first cycle in which acq_halt is low
6    both buffers cleared              about 1,050 core cycles, then acquisition runs
==== ================================= ===============================================================

acq_halt is high in every cycle in which core_rst is asserted, and from the
release of core_rst until step 4, because its synchronizer resets to 1.
acq_rearm is never high while core_rst is asserted, and it is high exactly
once for every fall of acq_halt. The stored settings are therefore in place
before the core re-arms. A request that reaches the register bus in the cycle
after acq_rearm, or later, is served normally.

Requests around a halt
----------------------

The answer to a host request that meets a halt depends on how far it got.
The bridge passes a request to core_clk, the register bus passes it to its
target, and the answer crosses back to usb_clk before the response packet is
sent.

============================================= =========== =========================================
Request                                       Answer      Effect
============================================= =========== =========================================
Parsed while core_rst is asserted             code 3      none
Reaches the register bus during the replay    code 3      none
Read whose answer is cut by core_rst or by    code 3      none
the reset of its target's domain
Write whose answer is cut by core_rst or by   code 6      may have taken effect, not stored
the reset of its target's domain
Answer back at usb_clk before the reset       normal      taken, and a setting is stored
Core register outside the replay, in a halt   normal      taken, and a setting is stored and
without a core reset (loss of PLL B or D,                 replayed
frame lock, capture or bit reset)
============================================= =========== =========================================

After a recovery every stored setting holds the value of the last write to it
that was acknowledged with 0x82, because the replay writes the settings store
and only acknowledged writes enter it. A write answered with code 6 that
reached its unit is undone by the replay. A host that gets code 6 for a
setting writes it again once HEALTH_STATUS shows the recovery has ended. Code
6 for a command register means that the command may have acted. The mask
limits and counters are kept through a core reset, so after code 6 for
MASK_LIMITS or MASK_COMMAND they are read back. HIST_CONTROL acts in the
capture domain, which a core reset alone leaves running, so its enable is
read back too. ACQ_COMMAND and the SPI registers act on state that the core
reset clears, and a RING_READ answered with code 6 may still send its frame
packet.

Collisions
----------

=============================================== ===========================================================
Meeting                                         Outcome
=============================================== ===========================================================
Two windows of one channel on one bank          Never. A window's skew makes D mod 4 != 0 against every
                                                window still writing.
Two windows of one channel on one word          Never in flight together. Skew makes D > RMW_LATENCY, so the
                                                later window reads the earlier window's written record.
Trigger while both slots are reserved           Declined and counted in DECLINED_TOTAL and the header.
Trigger after TRIGGER_COUNT is reached          Declined and counted until the buffer swaps.
Event timed with a table other than its         Declined and counted in DECLINED_TOTAL and the header.
buffer's generation
Shadow table load at a swap with events in      The new buffer takes the new generation in the acq_open
flight                                          cycle. Events timed with the old table are declined.
Trigger in the acq_open cycle                   Declined and counted in the buffer that opens.
cal_hold raised while a buffer fills            The hold starts at the next acq_open. The closed buffer's
                                                frame is sent whole before acq_held rises.
cal_hold raised while a frame is sent           The hold starts at once if the active buffer is empty,
                                                and acq_held waits for the frame's last word.
acq_halt during a retrim hold                   The hold stays. A frame in progress is aborted as in
                                                every halt, and acq_held may then be asserted without a
                                                frame once that merge has ended.
acq_rearm during a retrim hold                  The hold ends. If cal_hold is still high, it is taken
                                                again at the acq_open after the clear.
Event FIFO full in the capture domain           Refused and counted in TRIG_DECLINED.
Host read of a slot that the writer reaches     The slot that the reader holds is skipped, so it keeps its
                                                frame for one more lap. A read of a slot that the writer
                                                has already invalidated gets a frame packet of 0 bytes.
Host register access while the target is in     Error response, code 3 for a read and code 6 for a write,
reset                                           which may have taken effect and is not stored.
Host register access while the settings are     Error response, code 3. No write takes effect.
replayed
Outstanding request when core_rst is asserted   Code 3 for a read, code 6 for a write, which may have
                                                taken effect and is not stored.
Calibration table write while triggers arrive   Applied in one core cycle, one register (4 codes) at a time.
                                                An event looked up in that cycle uses the old entries.
Host table write and an armed shadow            The shadow is cancelled and never loaded, the write is
                                                applied and the generation is kept. The engine stops
                                                (cause 2) when the write's copy reaches ref_clk.
Host or replayed table write in the cycle of a  The load is applied first and the write after it, so the
shadow load                                     written register holds the written value.
Replayed table write and an armed shadow        The write is applied and the shadow stays armed. Its load
                                                replaces the tables in its mask.
Host HIST_CONTROL write during a round          The round is spoilt in the capture domain and gives no
                                                result, and an armed shadow is cancelled. The engine stops
                                                (cause 3) when the copy reaches ref_clk.
Host CLOCK_TRIM write and a queued retrim       The host trim is applied. The engine stops (cause 1), lowers
                                                cal_hold and counts the retrim as cancelled.
Host CLOCK_TRIM write in the ref_clk cycle of   The host value is taken and the engine's pulse is lost,
the engine's trim pulse                         though it counts it as applied. The engine stops.
Host CAL_CONTROL write during a round or sweep  k applies from the next round of each input. Clearing
                                                [1] ends a sweep, and clearing [0] stops the engine
                                                without a cause.
Restore while a shadow is armed                 Acquisition is halted, so the armed shadow loads at once,
                                                then the restore loads the master tables.
Histogram read during a round                   Returns the live count, or the frozen count of a finished
                                                round.
SPI start while busy                            Ignored; SPI_CONTROL[0] still reads busy.
SPI start while training holds the SPI master   Error response, code 3. No register changes and no
                                                transfer starts.
SPI start in the cycle that training asks for   The host transfer runs first, and training takes the
the master                                      master when it ends.
TRAIN_PATTERN write during a training           Training restarts. A pattern that is on is switched
                                                off before it is switched on again.
Core reset during a training or the fault wait  The training ends uncounted, or the wait goes on. No
                                                training starts until the replay has ended, and the
                                                first one after it uses the replayed words.
Lock loss during a merge or ring write          Merge aborted, frame discarded (frm_abort), slot left invalid.
Column taken while the host needs a mask RAM    Column first. The register answer waits at most 2 cycles.
MASK_LIMITS write while a frame is tested       Applied at once. Columns taken after the write use the new
                                                limits.
MASK_COUNT read while a frame is tested         Returns the counter at the read.
MASK_COMMAND clear during a merge               Starts when the merge ends, so that frame is cleared too.
                                                Counters read 0 from the write on.
Merge during a mask clear                       Every column is counted. Columns ahead of the clear count
                                                from zero.
=============================================== ===========================================================
