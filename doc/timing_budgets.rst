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
capture cycle less the reading error of the phase measurement on each side.
A fresh measurement reads within two codes at the worst trim offsets
(``doc/specification.rst``, Retimer and sample latency), which leaves 3/16.

================================================= ==========
Term                                              Time
================================================= ==========
5/16 of 6.25 ns less two codes of 390.6 ps        1.17 ns
bit clock drift between two measurements          0.15 ns (a)
bound of the routed difference, with the setup    1.02 ns
or hold of the tap register
================================================= ==========

``flow/check_hold.py`` takes the latest word path less the earliest toggle
path plus the setup time of the tap register, and the latest toggle path less
the earliest word path plus its hold time, both from the SDF, and fails if
either exceeds the bound of the retimer row in ``doc/clock_reset_plan.rst``.
That row holds the only copy of the figure that the check reads. The word
and the toggle are held in one register per load, each bound beside its load
(``doc/floorplan.rst``), and the designated run of 26cb4dd gives 0.823 ns.

The phase is measured only when frame lock is gained. Nothing in the design
keeps the drift of the bit clock between two measurements within 0.15 ns,
and the drift of 1 ns over temperature assumed below is larger, so the bound
holds only while the board and ADC delay stay within 0.15 ns of their value
at the last frame lock.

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

Commands, addresses and write data leave from output registers in the I/O
cells on sdram_clk, and the clock leaves inverted through an ODDRX1F, so the
part samples half a period after launch. Each sdram_dq pad has a tristate
register of its own in its I/O cell, holding the inverted enable. The read
capture registers are fabric flip-flops: an ECP5 I/O cell has one clock for
its input, output and tristate registers, so dq_capture on sdram_read_clk
cannot share the cell with dq_out_q on sdram_clk. Read data is captured on
sdram_read_clk at the fourth edge after the command (READ_CAPTURE_CYCLES = 4)
and crosses back to sdram_clk through an asynchronous FIFO. The part timing,
the refresh and the bandwidth are in ``runs/memory/sdram_budget.rst``.

``flow/check_io.py`` checks every pad path of the interface on the routed
image, in each run of ``make full``. It takes the routed delays and the setup
and hold times from the SDF, the pad buffer and I/O register delays of speed
grade 8 from the Trellis timing data (``cells.json``), and the phase of
sdram_read_clk after sdram_clk from the PLL C parameters of the shell
netlist. The forwarded clock rises at the part half a period after the
ODDRX1F launch, plus the board trace.

================================================= ===============================
Check                                             Rule
================================================= ===============================
command, address, write data and enable setup at  forwarded clock at the pad less
the part                                          the latest output, mismatch and
                                                  tIS
the same, hold at the part                        next launch at the pad less the
                                                  forwarded clock, mismatch and
                                                  tIH
read setup at dq_capture                          read clock edge less the skew
                                                  of the clock networks and
                                                  setup, against E + 2T + tAC
                                                  through the traces, the pad
                                                  and the route
read hold at dq_capture                           E + 3T + tOH through the same
                                                  path, against the read clock
                                                  edge plus the skew and hold
================================================= ===============================

E is the edge of the part's clock after the READ. The designated run of
image A seed 1 at 26cb4dd gives these margins.

================================ ========== ==========
Paths                            Setup      Hold
================================ ========== ==========
commands and addresses (18)      1.497 ns   2.751 ns
write data (16)                  1.497 ns   2.751 ns
output enables (16)              1.453 ns   2.740 ns
read data into dq_capture (16)   1.384 ns   1.104 ns
================================ ========== ==========

The routes from the sdram_dq pads to dq_capture take 1.175 ns to 2.029 ns,
and read phases from 1.585 ns to 4.073 ns meet both read checks. The default
of SDRAM_READ_PHASE_STEPS, 19 steps of 156.25 ps (2.969 ns), was set to the
middle of that range in the designated run of 4179fa0 (2.009 ns to 4.037
ns), where 12 steps missed setup by 0.134 ns.

The part figures (tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns, tIH 0.8 ns), the board
traces of 0.5 ns with 0.1 ns of mismatch, and the skew of 0.3 ns between the
sdram_clk and sdram_read_clk networks are assumed (a). nextpnr gives a global
clock network no delay from its DCC to the loads, so the skew term stands for
the difference that the routed image does not show. The outputs of PLL C
are taken at their programmed phases (a). The read tag crosses from sdram_clk
to sdram_read_clk as a timed path, bounded in ``doc/clock_reset_plan.rst``.
The controller refreshes every 1,000 cycles (7.5 us, at most 1,013 cycles
between two refreshes). A unit run of the controller alone on requests of
16,384 words reached 96.8 % efficiency for writes and 97.1 % for reads. The
bandwidth budget (80 MB/s of 186.7 MB/s, 160 MB/s at worst in variant A) is
derived in ``doc/specification.rst``.

USB FIFO bridge
---------------

The bridge drives usb_clk at 60 MHz (16.67 ns) into a PCLK pin of bank 0,
and both sides change their outputs on its rising edge. usb_rxf_n and
usb_txe_n feed the bus state logic without an input register, and usb_data
is taken into rx_byte, so the input paths run through the fabric. The
strobes and the output data leave from fabric registers, and each usb_data
pad has a tristate register of its own in its I/O cell, holding the inverted
drive.

=================================== ==========
Figure                              Value
=================================== ==========
bridge clock to output, max         7.15 ns (a)
bridge clock to output, min         1.0 ns (a)
bridge input setup                  8.0 ns (a)
bridge input hold                   0 ns (a)
usb_clk pin to register, insertion  2.5 ns (a)
=================================== ==========

``flow/check_io.py`` checks the pad paths on the routed image in each run of
``make full``, with the pad buffer delays of the Trellis timing data and the
routed delays and register setup and hold times of the SDF. nextpnr gives the
global network no delay from its DCC to the loads, so the routed insertion
delay of usb_clk stops at the DCC. Setup takes that routed figure, which is
the earlier clock. Hold, and the launch of the outputs, take the assumed 2.5
ns wherever it is larger.

================================================= ==============================
Path                                              Rule
================================================= ==============================
usb_rxf_n, usb_txe_n and usb_data, setup          16.67 + routed insertion - 7.15
                                                  - pad to register - setup
the same inputs, hold                             1.0 + pad to register -
                                                  insertion - hold
usb_rd_n, usb_wr_n, usb_oe_n, usb_data and its    16.67 - insertion - register
enable, setup at the bridge                       to pad - 8.0
the same outputs, hold at the bridge              routed insertion + register to
                                                  pad - 0
================================================= ==============================

The designated run of image A seed 1 at 26cb4dd gives these margins. The
routed insertion of usb_clk is 1.171 ns to 1.220 ns, so hold is taken at
2.5 ns.

===================================== ========== ==========
Paths                                 Setup      Hold
===================================== ========== ==========
inputs into registers (153)           0.974 ns   0.609 ns
outputs and usb_data enables (19)     1.577 ns   4.097 ns
===================================== ========== ==========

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
