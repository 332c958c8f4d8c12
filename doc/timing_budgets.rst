Timing budgets
==============

nextpnr times the paths within each clock domain against the clock
frequencies of the constraints, but it times neither the board side of an
interface nor a path between two clocks. Each external interface therefore
has a budget here, and the crossings are bounded in
``doc/clock_reset_plan.rst``. A figure marked (a) is assumed. It is neither
set by the design nor taken from a routed image, and it must be confirmed
against the part data sheets, the board and the routed delays before
release. Every other figure follows from the RTL or from the clocks. A
margin is what remains after every term is subtracted.

ADC data lanes
--------------

Each lane carries 320 Mb/s on a 160 MHz centre-aligned bit clock, so one bit
lasts 3.125 ns. Every lane has a DELAYF of 128 taps, and training sets it
from a sweep of the frame lane of its own ADC. The sweep moves in steps of
two taps over 3.2 ns, which is longer than a bit, so it finds an edge. With
taps 10 % short it covers 2.88 ns, and a lane that shows no edge is set to
the middle tap of 128. The sampling point is placed 62 taps (half a bit at
25 ps a tap) from the edge. All lanes are captured on the bit clock of ADC
0, so the offset of the other ADCs' bit clocks is taken up by their own
training. The setup and hold of the IDDRX1F are those of the Trellis timing
data of speed grade 8 (``cells.json``).

================================================= ==========
Term                                              Width
================================================= ==========
bit period                                        3.125 ns
data to bit clock skew at the ADC pins, +/-0.3 ns 0.60 ns (a)
board skew, lane against its frame lane, +/-50 ps 0.10 ns (a)
bit clock drift against data after training,      0.30 ns (a)
+/-150 ps
IDDRX1F setup and hold, 0.305 + 0.197 ns          0.50 ns
centring error from a tap size of 25 ps +/-10 %   0.31 ns (a)
over 62 taps
sweep step of two taps                            0.05 ns
bit clock jitter                                  0.05 ns (a)
sum of terms                                      1.91 ns
margin, shared between setup and hold             1.2 ns
================================================= ==========

The receiver does not track the eye after training. A drift beyond the
margin loses frame lock after four missed frames, and the health unit then
runs a recovery with a new training.

Retimer into the capture clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assembled word crosses from bit_clk to cap_clk[0] without a synchronizer.
The tap chosen from the measured bit clock phase keeps at least 5/16 of a
capture cycle less one code on each side.

================================================= ==========
Term                                              Time
================================================= ==========
5/16 of 6.25 ns less one code of 390.6 ps         1.56 ns
bit clock drift between two measurements          0.15 ns (a)
setup or hold of the tap register                 0.20 ns (a)
routed delay of the word path against the toggle  checked on the routed
path                                              image
margin before the routed difference               1.21 ns
================================================= ==========

The receiver unwraps the measured phase into (R - 8, R + 8] sixteenths of a
cycle around BITCLK_REFERENCE, so the encode to bit clock delay may move by
7/16 of a cycle (2.73 ns) either way from its factory value before the sample
latency changes. A drift of the board and ADC delay of 1 ns over temperature
(a) leaves 1.7 ns.
ADC_LATENCY (16 encode cycles) is an assumed figure of the ADC.

Trigger inputs
--------------

The trigger inputs are LVDS25 receivers in bank 7. Their timing budget is the
capture cell budget in ``doc/specification.rst``, because any routed delay
between the pad and the 16 capture cells turns into bin width. Its terms are
routed delays, except the alignment of each PLL's feedback to its reference,
which is assumed (a). The capture model takes that alignment as an offset of
the PLL B group that is 0 ps unless given. The propagation delay of the
receiver is common to all 16 cells and only shifts the time origin.
Duty-cycle distortion of the receiver (a) shifts falling-edge triggers
against rising-edge triggers by a constant.

A pulse must cover at least two sampling instants to survive the bubble
filter, 781 ps. The Trellis timing data of speed grade 8 gives a minimum
pulse width of 1.25 ns at an LVDS input pad, so a trigger pulse must be at
least 1.25 ns wide, which leaves 0.47 ns for pulse distortion in the
receiver. Qualified edges of one input are at least four capture cycles (25
ns) apart. A capture cell sees an asynchronous input, and its output has at
least half a capture period (3.125 ns) less routing before the next
register, followed by two more stages of 6.25 ns.

Encode clock
------------

The encode clock is a copy of cap_clk[0] from an ODDRX1F and an LVDS25
driver on an A/B pair of bank 7. Its delay to the ADCs needs no budget,
because the receiver measures the delay from encode edge to bit clock and
unwraps it against BITCLK_REFERENCE. Two terms matter.

================================================= ==========
Term                                              Figure
================================================= ==========
PLL A output jitter                               100 ps peak to peak (a)
duty-cycle distortion of the ODDRX1F and the      50 ps (a)
LVDS driver
duty-cycle distortion at the ADC clock input      20 ps (a)
interleave error in variant B, odd against even   70 ps, 0.18 bin
ADC
================================================= ==========

In variant B the odd ADC of a pair samples on the falling encode edge, so
duty-cycle distortion moves each odd sample against its bin. The design has
no correction for this offset, and 0.18 bin is taken as acceptable. The ADC's
duty-cycle stabilizer, if it has one, is assumed off (a).

SDRAM
-----

The SDRAM budget is kept with its run record in
``runs/memory/sdram_budget.rst``, which takes the I/O cell delays of speed
grade 8 from the Trellis timing data and assumes the part figures and the
board. In short, commands, addresses and write data leave from I/O registers
on sdram_clk, the clock leaves inverted through an ODDRX1F so the part
samples half a period after launch, and read data is captured in the input
I/O registers on sdram_read_clk, the fourth edge after the command
(READ_CAPTURE_CYCLES = 4).

================================================= ==================
Check                                             Margin
================================================= ==================
command and write data setup at the part          1.40 ns
command and write data hold at the part           2.75 ns
read setup at the input register, read clock at   2.10 ns
1.875 ns (12 steps of 156.25 ps)
read hold at the input register                   0.90 ns
read clock phase that meets both                  -0.23 ns to 2.77 ns
read tag from sdram_clk to sdram_read_clk         routed delay below
                                                  5.2 ns
================================================= ==================

The part figures (tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns, tIH 0.8 ns), the board
traces of 0.5 ns with 0.1 ns of mismatch and the skew of 0.3 ns between
sdram_clk and sdram_read_clk at the I/O cells are assumed (a). The controller
refreshes every 1,000 cycles (7.5 us, at most 1,013 cycles between two
refreshes). A unit run of the controller alone on requests of 16,384 words
reached 96.8 % efficiency for writes and 97.1 % for reads. The bandwidth
budget (80 MB/s of 186.7 MB/s, 160 MB/s at worst in variant A) is derived in
``doc/specification.rst``.

USB FIFO bridge
---------------

The bridge drives usb_clk at 60 MHz (16.67 ns) into a PCLK pin of bank 0,
and both sides change their outputs on its rising edge. usb_rxf_n and
usb_txe_n feed the bus state logic without an input register, so their path
through the fabric is part of this budget.

=================================== ==========
Figure                              Value
=================================== ==========
bridge clock to output, max         7.15 ns (a)
bridge clock to output, min         1.0 ns (a)
bridge input setup                  8.0 ns (a)
bridge input hold                   0 ns (a)
usb_clk pin to register, insertion  2.5 ns (a)
input pin to register, min          1.5 ns (a)
input pin through logic to register 4.0 ns (a)
register to output pin              4.0 ns (a)
register setup                      0.2 ns (a)
=================================== ==========

================================================= ==========
Path                                              Margin
================================================= ==========
usb_rxf_n, usb_txe_n and usb_data into the        7.8 ns
device, 16.67 + 2.5 - 7.15 - 4.0 - 0.2
hold of the same inputs, 1.0 + 1.5 - 2.5          0 ns
usb_rd_n, usb_wr_n, usb_oe_n and usb_data out,    2.2 ns
16.67 - 2.5 - 4.0 - 8.0
================================================= ==========

The input hold margin is zero with these figures, because the clock insertion
delay equals the shortest input path. The routed input delays of usb_data,
usb_rxf_n and usb_txe_n against the insertion delay of usb_clk must be
checked on the routed image. The output path counts the insertion delay
against the bridge setup, and the output hold is met by the 6.5 ns from the
clock pin to the output pin.

SPI
---

The SPI master runs on core_clk with a clock enable, so SCLK, MOSI and the
chip selects leave from core_clk registers and each half period of SCLK is
(divider + 1) core cycles (H = 12.5 ns (divider + 1)). MOSI changes with the
falling SCLK edge and the slave samples it on the rising edge. MISO is
registered one core cycle before each falling SCLK edge.

=================================== ==========
Figure                              Value
=================================== ==========
core_clk register to output pin     5.0 ns (a)
board delay each way                0.5 ns (a)
slave output valid after SCLK falls 15 ns (a)
slave input setup                   5 ns (a)
input pin to register               1.5 ns (a)
register setup                      0.2 ns (a)
=================================== ==========

================================================= ================ ================
Path                                              divider 0        divider 1
================================================= ================ ================
MOSI setup at the slave, H - 5                    7.5 ns           20 ns
MISO at the register after the falling SCLK edge, 22.5 ns          22.5 ns
5.0 + 0.5 + 15 + 0.5 + 1.5
MISO sampled after that edge, 2 H - 12.5          12.5 ns          37.5 ns
MISO margin                                       -10.2 ns         14.8 ns
================================================= ================ ================

With these figures a write works at the highest SCLK of 40 MHz, and a read
needs a divider of at least 1 (SCLK of 20 MHz or less). The slaves' own SCLK
limits are assumed (a) to be 20 MHz or more.
