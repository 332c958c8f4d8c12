Units
=====

Every unit is one module in one file. Common types and sizes are in
``rtl/pkg/ets_pkg.sv``, and the variant is selected by compiling exactly one of
``rtl/variant/variant_a.sv`` and ``rtl/variant/variant_b.sv``, which both
define the package ``ets_variant_pkg``. The shell never imports
``ets_variant_pkg``. Clock domain crossings use only the modules in
``rtl/cdc``: ``ets_sync``, ``ets_reset_sync``, ``ets_pulse_sync`` and
``ets_async_fifo``.

Shell
-----

============================ ============== ===================================================
Module                       File           Content
============================ ============== ===================================================
ets_shell                    shell.sv       assembly of the units below, ports of the board and
                                            of the shell/core boundary
ets_clocking                 clocking.sv    PLLs A, B, C, D and the forwarded encode clock
ets_trigger                  trigger.sv     two ets_tdc, qualification, holdoff, counters,
                                            capture time counter, histograms and rounds,
                                            event FIFO, tables and shadow load on core_clk
ets_tdc                      tdc.sv         16 capture cells, retiming within each PLL's group,
                                            tap retimer of the B word, thermometer decode of
                                            one input
ets_group_phase              group_phase.sv PLL B group phase measurement for every ets_tdc
ets_cal_engine               cal_engine.sv  calibration engine on ref_clk: round judgement,
                                            sweep, retrim protocol, master tables, restore
ets_adc_rx                   adc_rx.sv      IDDRX1F and DELAYF per lane, training, word alignment,
                                            retimer, stamps, sample FIFO to core_clk
ets_health                   health.sv      monitors, reset controller, settings store and replay
ets_regbus                   regbus.sv      register bus decoder and arbiter on core_clk
ets_usb                      usb.sv         FIFO bridge, packets, health registers on usb_clk
ets_sdram                    sdram.sv       SDR SDRAM controller on sdram_clk
ets_ring                     ring.sv        frame ring writer and reader, commit pointer
ets_spi                      spi.sv         SPI master on core_clk with a clock enable
============================ ============== ===================================================

Instance and net names
~~~~~~~~~~~~~~~~~~~~~~

The testbench reaches into the design by these names, so they are fixed:
``ets_top.shell`` (ets_shell) and ``ets_top.core`` (ets_core);
``shell.\clocking`` (ets_clocking, an escaped name because clocking is a
keyword) with PLL instances ``pll_a``, ``pll_b``,
``pll_c`` and ``pll_d``; ``shell.trigger``, ``shell.adc_rx``,
``shell.health``, ``shell.regbus``, ``shell.usb``, ``shell.sdram``,
``shell.ring``, ``shell.spi``, ``shell.cal_engine`` and ``shell.group_phase_unit``; and the domain reset nets of ets_shell
``cap_rst``, ``bit_rst``, ``core_rst``, ``sdram_rst`` and ``usb_rst`` (active
high). The converter of trigger input n is ``shell.trigger.tdc[n].unit``
(ets_tdc with INDEX n), and that of the bit clock phase is
``shell.adc_rx.bit_phase`` (INDEX 2). The capture cells of input n sample the
nets ``shell.trigger.tdc[n].unit.\cell [j]`` for sampling instant j = 0 to 15
(instant j at 22.5 j degrees of cap_clk[0] at the nominal group phase), and
are the flip-flops ``tdc[n].unit.phase[j].rise_sample`` (j < 8) and
``tdc[n].unit.phase[j-8].fall_sample``.

Parameters
~~~~~~~~~~

ets_top and ets_shell pass these through with hardware defaults; only the
testbench sets other values.

===================== ========= ===============================================
Parameter             Default   Meaning
===================== ========= ===============================================
LOCK_SETTLE_CYCLES    2500      ref_clk cycles that every lock must hold before
                                release (100 us)
SDRAM_INIT_CYCLES     26700     sdram_clk cycles of SDRAM power-up wait (200 us)
TRAIN_DWELL_CYCLES    256       bit_clk cycles per delay tap during training
TRAIN_RETRY_CYCLES    160000    bit_clk cycles from the start of a training to
                                the start of the next in the training fault
                                (1 ms)
CAL_K_MIN             14        least k of a calibration round, 8 to 20; the
                                testbench builds with a lower one for short
                                rounds
===================== ========= ===============================================

Register port
~~~~~~~~~~~~~

Every unit with registers has the same port on core_clk. The decoder raises
rb_req for one cycle on the unit that owns the address, and the unit answers
with rb_ack for one cycle within 64 cycles. A unit whose own domain is in
reset answers with rb_error. A unit keeps registers of another domain behind
its port and crosses them itself.

========== ====== ===== ==================================================
Signal     Dir    Width Function
========== ====== ===== ==================================================
rb_req     in     1     request
rb_write   in     1
rb_replay  in     1     the request is a replayed write (ets_trigger only)
rb_addr    in     16    full word address
rb_wdata   in     32
rb_ack     out    1
rb_error   out    1     with rb_ack
rb_rdata   out    32    with rb_ack; with rb_error, 0 or the unit's own error
                        code
========== ====== ===== ==================================================

ets_regbus passes a non-zero rb_rdata given with rb_error to the host as the
error code. With 0 it answers code 3 for a read and code 6 for a write as
before.

ets_clocking
~~~~~~~~~~~~

============== ====== ===== ==================================================
Signal         Dir    Width Function
============== ====== ===== ==================================================
ref_clk        in     1     25 MHz pad
pll_rst        in     4     reset of PLL A, B, C, D from ets_health
cap_clk        out    8     160 MHz, cap_clk[n] at 22.5 n degrees, each through
                            its own DCCA
core_clk       out    1     80 MHz
sdram_clk      out    1     133.33 MHz
sdram_read_clk out    1     133.33 MHz, shifted for read capture
pll_lock       out    4     lock of PLL A, B, C, D
adc_encode     out    1     encode clock pad, ODDRX1F on cap_clk[0]
============== ====== ===== ==================================================

ets_group_phase
~~~~~~~~~~~~~~~

Runs on cap_clk[0] with cap_rst, apart from one toggle flip-flop on each of
cap_clk[4:7]. Its two outputs go to both ets_tdc of ets_trigger, to the bit
clock phase converter of ets_adc_rx, and, through an ets_sync to ref_clk, to
ets_health, which holds the acquisition halt until they show a measurement
in force.

================= ====== ===== ==================================================
Signal            Dir    Width Function
================= ====== ===== ==================================================
cap_clk           in     8     capture clocks
cap_rst           in     1     capture domain reset, restarts the measurement
group_lock        in     1     lock of PLL B, asynchronous; low restarts the
                               measurement
group_phase       out    4     m, phase of cap_clk[4] after cap_clk[0] in 1/16
                               cycle, changed only while group_phase_valid is low
group_phase_valid out    1     m is in force; every converter reports hits only
                               while it is high
================= ====== ===== ==================================================

ets_trigger
~~~~~~~~~~~

Runs on cap_clk[0] with cap_rst, and on core_clk with core_rst for its
register port, the read side of the event FIFO, the tables and the shadow
load. It owns the capture time counter ``cap_time`` (40 bits, +1 per capture
cycle) and exports it to ets_adc_rx. Its event outputs are the evt_* signals
of the boundary, and it drives cal_next_gen and takes acq_open,
acq_running and acq_run, whose rise crosses into cap_clk[0] through an
ets_pulse_sync and clears the trigger counters. CAL_ID and the tables are served on core_clk, every other
register in the capture domain. It gives ets_adc_rx histogram_rule, the hit
rule in force on input 0 (cap_clk[0]). Towards ets_cal_engine:

=================== ====== ======= ============ ===========================================
Signal              Dir    Width   Domain       Function
=================== ====== ======= ============ ===========================================
round_mode          in     1       ref_clk      the engine is on and runs the histograms
round_request       in     2       ref_clk      level per input: clear and count a round
round_k             in     2 x 5   ref_clk      k of each input's round, set before its
                                                request rises
round_done          out    2       cap_clk[0]   level per input: the round is frozen
round_input         in     1       ref_clk      input read through round_h and round_a
round_index         in     4       ref_clk      code read through round_h and round_a
round_h, round_a    out    21, 20  cap_clk[0]   full and first-half count of the code,
                                                stable while round_done is high
round_spoiled       out    2       cap_clk[0]   level per input: the round held a word with
                                                two rises or a change of the hit rule or of
                                                m, set
                                                before round_done rises, stable while it
                                                is high
round_rule          out    2       cap_clk[0]   level per input: hit rule latched at the
                                                round start (1 full, 0 PLL A), stable like
                                                round_spoiled
round_phase,        out    2 x 4,  cap_clk[0]   m and its valid bit latched at the round
round_phase_valid          2                    start, stable like round_spoiled
reference_code,     in     4, 1    ref_clk      reference code of the full rule and its
reference_valid                                 valid bit (CAL_REFERENCE), each bit
                                                synchronized alone
shadow_request      in     1       ref_clk      level: a shadow is offered
shadow_mask,        in     2, 8, 1 ref_clk      tables to load, their generation and the
shadow_generation,                              at once flag, set before the request rises
shadow_at_once
shadow_tables       in     2 x 128 ref_clk      master tables, entry q at bits [8q+7:8q]
shadow_ack          out    1       core_clk     level: the shadow was loaded or cancelled
shadow_loaded       out    1       core_clk     with shadow_ack: loaded
=================== ====== ======= ============ ===========================================

ets_cal_engine
~~~~~~~~~~~~~~

Runs on ref_clk with the power-on reset ref_rst only, which ets_shell makes
from flip-flop initial values like the health unit's own. It takes the host
writes, trim index, acq_up and restore window from ets_health and gives it
cal_restore_busy, the trim pulse and the six CAL registers (cal_regs[0] to
[5] are CAL_CONTROL, CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS, CAL_SPOILED and
CAL_REFERENCE). It
drives cal_hold, which ets_shell passes to core_clk through an ets_sync, and
synchronizes round_done, shadow_ack, acq_held and the ring's writer_idle
(sdram_clk) itself. round_spoiled, round_rule and round_phase are taken with
the round once its round_done is seen, without a synchronizer of their own. It reads a
round a code at a time and judges it serially, in at most about 250 cycles,
and confirms a spoiled round without reading it.

ets_adc_rx
~~~~~~~~~~

Pads adc_data, adc_frame, adc_bit_clk in; bit_clk (global from
adc_bit_clk[0]), bit_rst, cap_clk, cap_rst, cap_time, core_clk, core_rst in;
group_phase, group_phase_valid and histogram_rule in (cap_clk[0], the last
from ets_trigger for SAMPLE_LATENCY[29]); rp_active in from ets_health, which
ends the training hold after a core reset; smp_* out on core_clk; frame_lock
and trained out (cap_clk[0]); latency_changed, a pulse on cap_clk[0] when a
training gives a latency other than the one before; adc_reset and adc_pwdn pin
outputs; register port. The bit clock phase is measured by sampling a
flip-flop that toggles on bit_clk with 16 capture-phase cells, because the
spare bit clock pads feed their own IDDRX1F.

ets_health
~~~~~~~~~~

Runs on ref_clk. Inputs pll_lock, bit_clk, usb_clk, cap_clk, core_clk,
sdram_clk (for reset release and presence), frame_lock, trained,
latency_changed, sdram_ready and the settings copy from ets_usb (cfg_valid, cfg_addr, cfg_data on usb_clk). Outputs
pll_rst, the domain resets (cap_rst, bit_rst, core_rst, sdram_rst, usb_rst,
each asserted asynchronously and released in its own domain), acq_halt,
acq_rearm (core_clk), health_status, health_sticky and health_count
(synchronized to usb_clk for ets_usb), fault, and the replay master (rp_req,
rp_addr, rp_wdata and rp_active on core_clk; rp_ack and rp_error from
ets_regbus).

ets_usb, ets_regbus
~~~~~~~~~~~~~~~~~~~

ets_usb parses host packets on usb_clk, answers the health registers itself
and hands every other request to ets_regbus through a crossing (hr_req,
hr_write, hr_addr, hr_wdata to core_clk; hr_ack, hr_error, hr_rdata back).
It copies every accepted write to a stored address to ets_health. It sends
frame packets from ets_ring (fr_valid, fr_ready, fr_data[7:0], fr_last,
fr_slot, fr_bytes on usb_clk).

ets_regbus decodes by address: 0x0010-0x0012, 0x0018-0x001F, 0x0040-0x0043 and 0x0050-0x006F
to ets_trigger, 0x0013-0x0014 and 0x0070-0x009F to ets_adc_rx,
0x00A0-0x00AF to ets_spi, 0x0015 and 0x00B0-0x00BF to ets_ring,
0x0100-0x01FF to the core port (creg_*). Replay requests have priority, and
host requests are refused with code 3 while the health unit replays.
rb_replay marks a replayed request, so that only host writes cancel a
shadow or spoil a round.

ets_ring, ets_sdram
~~~~~~~~~~~~~~~~~~~

ets_sdram offers a request port on sdram_clk: req_valid, req_write,
req_address (word), req_length, req_ready and req_done; write data on
wr_valid, wr_ready, wr_data; read data on rd_valid, rd_data in order.


ets_ring takes the frame stream (frm_*) on core_clk, writes it to slot
newest + 1 (skipping the slot the reader holds) through an asynchronous FIFO
into sdram_clk, invalidates the slot first and writes the header and then
the commit pointer last. writer_idle (sdram_clk) is high while no frame word
waits in front of the writer and the writer holds no frame. It reads slots for the host on request or when
STREAM_CONTROL[0] is set, and hands bytes to ets_usb. ets_sdram offers ets_ring
a burst port on sdram_clk and performs initialization and refresh.

ets_spi
~~~~~~~

ets_spi registers every request before it acts on it: the address decode,
rb_write, rb_wdata and the start condition of a SPI_CONTROL write. rb_addr
therefore drives only these registers and never the enables of the shift
registers. A request on rb_req in cycle n is answered with rb_ack in cycle
n + 2, and a transfer that it starts is busy from cycle n + 2 as well.

Core
----

============================ ================== ===============================================
Module                       File               Content
============================ ================== ===============================================
ets_core                     core.sv            assembly, boundary ports
ets_core_regs                core_regs.sv       core registers
ets_acquire                  acquire.sv         sequencer, window slots, accumulator (assembly)
ets_sequencer                sequencer.sv       gain and offset, delay line, trigger decisions,
                                                buffer swap
ets_accumulator              accumulator.sv     slots with skew and lane rotation, RMW pipelines,
                                                ping-pong RAM banks, merger port
ets_merger                   merger.sv          one per channel: read and clear, columns,
                                                reorder, divider
ets_frame_builder            frame_builder.sv   payload interleave, header, checksum; header word 13
                                                from mask_failures
ets_mask_test                mask_test.sv       per-column mask limits and failure counters on the
                                                column streams
============================ ================== ===============================================

ets_core_regs
~~~~~~~~~~~~~

ets_core_regs registers every request before it acts on it: creg_req,
creg_write, creg_addr, creg_wdata and one write select per register. creg_addr
therefore drives only these registers, and each setting loads with one LUT
level from them. A request on creg_req in cycle n is answered with creg_ack in
cycle n + 2, and a written setting and a force_close or discard pulse appear
in cycle n + 2 as well. ets_core registers requests to creg_addr 0x27 to
0x2B (the mask registers) in the same way before ets_mask_test, so their
answers reach creg_ack one cycle later than the times given for the unit's own
port.

ets_acquire
~~~~~~~~~~~

=================== ====== ========================== =====================================================
Signal              Dir    Width                      Function
=================== ====== ========================== =====================================================
clk, rst            in     1
smp_*, evt_*        in                                from the boundary, evt_gen included
cal_next_gen        in     8                          generation latched at acq_open
cal_hold            in     1                          retrim hold request
frame_idle          in     1                          no merge or frame in progress, registered in ets_core
acq_open            out    1                          pulse: a buffer opens
acq_held            out    1                          level: hold in force and the closed buffer's frame sent
run                 in     1
trigger_count       in     16
frame_interval      in     32
pretrigger          in     11
gain, offset        in     4 x 16                     per ADC
force_close         in     1                          pulse
discard             in     1                          pulse: clear both buffers and counts
halt                in     1                          acq_halt
rearm               in     1                          acq_rearm
merge_request       out    1                          level: a buffer is closed, drained and must be merged
merge_buffer        out    1                          which buffer
merge_discard       out    1                          clear only, send no frame
merge_info          out    struct                     generation, accepted, declined, first coarse time,
                                                      forced, recovered
merge_done          in     1                          pulse: every merger has read and cleared the buffer
mrg_rd_en           in     CHANNELS                   read row mrg_row of all four banks of merge_buffer
mrg_row             in     CHANNELS x 9
mrg_rd_data         out    CHANNELS x 4 x LANES x 72  valid two cycles after mrg_rd_en
mrg_clr_en          in     CHANNELS                   write the cleared record to row mrg_clr_row of all banks
mrg_clr_row         in     CHANNELS x 9
status              out                               accepted_total (32), declined_total (32),
                                                      buffer_triggers (16), slot_busy (2), active_buffer,
                                                      clearing, running, halted
=================== ====== ========================== =====================================================

Bank b, row r of a channel holds word k = 4 (r mod R) + b of phase p = r / R,
with R = WINDOW_CYCLES / 4 (32 in A, 64 in B). Lane m of the word, at bits
[72 m +: 72], is the record of bin PHASES (LANES k + m) + p. A merger reading
rows p R + g for p = 0 to PHASES - 1 gets every bin of samples 16 g to
16 g + 15 (A: 8 g to 8 g + 7).

Bin record, bits of the 72-bit slot: [27:0] sum, [43:28] count, [55:44] the
inverted minimum, [67:56] maximum, [71:68] zero. All zero is the cleared
record.

RMW_LATENCY (P) is 4: a slot that reads a word with its address registered
into the RAM on edge c writes the updated record on edge c + 4, and a read on
edge c + 5 or later returns it.

acq_open, acq_held and the hold state are registers in ets_sequencer. The
generation compare is made one stage ahead of the decision and registered,
against cal_next_gen when acq_open is high and against the active buffer's
generation otherwise, so the decision gains only registered terms. acq_open
is registered, so after run rises or a clear ends the first two cycles
decline their events, and the buffer's generation is in place before its
first accepted event.

ets_merger
~~~~~~~~~~

========== ====== ===== =============================================================
Signal     Dir    Width Function
========== ====== ===== =============================================================
start      in     1     pulse: merge the buffer that ets_acquire presents on mrg_*
discard    in     1     with start: clear only, send no column
columns    in     4     COLUMNS, 7 to 10
halt       in     1     drop the column output, still clear every row
done       out    1     pulse: every row cleared and every column sent
mrg_*      out/in       merger port of ets_acquire for this channel
col_valid  out    1
col_ready  in     1
col_empty  out    1
col_min    out    12
col_max    out    12
col_mean   out    16    12.4
========== ====== ===== =============================================================

The merger reads rows p R + g for p = 0 to PHASES - 1 and then the next g,
writes back the cleared record two cycles after each read, and computes each
mean with a 16-step restoring divider. It stops reading while its column
output is backed up.

ets_frame_builder
~~~~~~~~~~~~~~~~~

The frame stream leaves ets_frame_builder through a two-word output stage,
the frm_* registers and a spare word. The builder writes a word whenever the
spare is empty, and frm_ready loads only the stage registers, so it never
reaches the column hand-over (col_ready) or the mergers. While the ring takes
every word, a word is offered on frm_valid in the cycle after it is built,
as it would be without the stage, and the spare fills only when the ring
stalls.

A halt ends the frame in the builder at once. The stage sends frm_abort and
drops its words unless the last word is taken in the cycle of the halt or
was taken in the cycle before. frame_sequence counts up, and busy falls, one
cycle after the last word is taken. Header word 14 is the generation in
merge_info.
