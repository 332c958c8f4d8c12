# monmouth-ets acquisition engine

The acquisition engine of an equivalent-time bench oscilloscope, in
SystemVerilog, for one Lattice ECP5 LFE5U-85F-8 in CABGA381. A quad 12-bit
ADC at 160 MS/s and two LVDS triggers are captured by a shell that resolves
every trigger to 1/16 of the 6.25 ns sample period (390.625 ps) with
shifted-clock sampling on both edges of eight phase-staggered clocks from two
PLLs, thermometer decoding and code-density calibration. A core accumulates
sum, count, minimum and maximum per bin over successive triggers, merges a
full buffer into 128 to 1,024 pixel columns with an exactly rounded mean, and
hands frames to a history ring in SDRAM that a synchronous USB FIFO bridge
sends to the host. Per-column mask-test counters run on the column streams.
The offset between the two PLL groups is trimmed after lock in steps of
39.0625 ps, by two PLLs of different VCO frequencies in the reference chain.
A calibration engine in the shell measures that offset and the code widths
from the converters' own histograms on live, uncorrelated triggers, retrims
at buffer swaps without losing a frame and loads new tables, so a board
calibrates itself from any starting trim and follows its drift. The ADC data
lanes are trained on the ADC's test pattern after every loss, and a PLL that
does not lock is retried with a doubling time-out.

Two images share one shell, which is synthesized once, placed once and
locked, so that the factory timing calibration of a board holds for either:

| Image | Channels | Window | Bins | Variant file |
|---|---|---|---|---|
| A | 4 at 160 MS/s | 1.6 us | 4,096 | `rtl/variant/variant_a.sv` |
| B | 2 interleaved at 320 MS/s | 3.2 us | 8,192 | `rtl/variant/variant_b.sv` |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the design: `pkg`, `variant`, `cdc` (crossing primitives), `shell`, `core`, `top` |
| `constraints/` | pin plan (generated LPF), clock table, floorplan, capture routes, locks |
| `flow/` | synthesis, place and route, lock generator, checks of pins, PLL phases, runs, hold and crossings |
| `model/` | bit-exact Python model, case expander, bank schedule check, capture timing model, calibration engine arithmetic (`calibration.py`) and the self-calibration run on routed delays (`selfcal.py`) |
| `formal/` | Murphi models of the accumulator pipeline and the frame ring |
| `sim/primitives/` | simulation models of the ECP5 primitives the RTL instantiates |
| `tests/` | top-level testbench and models (`tb`), unit testbenches (`unit`), cases, pytest tests |
| `faults/` | planted-fault table and its tool |
| `doc/` | specification, interface, units, review table, clock and reset plan, pin plan, floorplan, timing budgets, verification, testbench, model, mask test |
| `runs/` | records of the runs that decided something, with short report excerpts |

## Building and testing

The test command is `make test`. `.ci/run` installs what it needs (pytest,
numpy, docutils and any missing build tools), checks that the machine's
yosys, nextpnr-ecp5, ecppack, Verilator and Icarus are present, and runs it.
`make test` lints both images, runs the pytest suite (model, schedule,
capture model, hold check, documents), the unit testbenches, the top-level
testbench on every case of both variants and the routed-cell cases, synthesizes both images, packs
them for the device, and plants the faults of `faults/table.tsv`.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | both Murphi models with rumur (Debian package), each with its planted faults |
| `make locks` | the designated run (image A, committed seed) and the shell locks and group trim made from it |
| `make full` | both images placed and routed at full size with the locks, on the committed seed and three others, with every flow check, the capture model and ecppack |
| `make coverage` | Verilator line coverage of `rtl/` over every case, against 90% |
| `make sim-full` | full-length runs at the rated trigger rates and the bridge limit |
| `make sim-rearm` | full-length runs with the hardware settle and training times that drop each PLL lock and frame lock |
| `make sim-netlist` | the smoke case on the synthesized netlist of each image |
| `make sim-4state` | a short Icarus run that fails on any unknown control output after reset |
| `make sim-fail` | the cases that must fail (run by `make sim` too) |
| `make selfcal` | the self-calibration procedure on the routed capture delays of the locked runs (also run by `make full`) |
| `make trim-map` | the engine model from every trim index on the routed retiming of the locked runs, with pulses (also run by `make full`) |

`build/` is a link to a folder under `/var/cache` on the development
machines and an empty folder in CI. Every stage is redone when the content of
its inputs changes.


## Status

This README describes release 1.2, whose RTL is that of commit 45376ac and
whose locks were made from the designated run of 0cd187c (commit ebaf912).
Release 1.2 retimes the PLL B capture cells through a tap chosen from a
measured group phase, counts a hit in the histograms only when the PLL A
cells saw its rise, and retries a training whose pattern check fails before
raising a training fault. `make full` in a clean clone of ebaf912 with build/
empty exited 0: both images close on all four seeds
(`runs/flow/release_1_2.rst`). Every other figure names its run, recorded in
`runs/`. The first release run of release 1.2 (commit 043765f) did not close;
its misses and their fixes are in the same record.

| Target | State | Figure and run |
|---|---|---|
| Both images at full size | met | A: 45,762 TRELLIS_COMB, 42,763 FF, 144 block RAMs, 8 multipliers; B: 44,294, 31,835, 139, 8 (release 1.2 run of ebaf912). The requirements' 44,000/43,000 LUTs and 146/144 RAMs are estimates |
| Every clock met on the committed seed and one of three others, hold too, both images | met | All eight runs meet every clock (worst Fmax over target 1.028, B 1 and B 2 cap_clk[0] 164.47 and 164.50 MHz; worst bit_clk 166.44 MHz, core_clk 95.39 MHz); worst hold slack 0.359 ns (release 1.2 run of ebaf912) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | Every crossing listed, synchronized and within its bound in all eight runs, worst the bit clock retimer's differential rule C (1.494 ns against 1.560 ns); the PLL B tap hop passes rule C at all 160 trim offsets (setup 0.369 ns, hold 0.646 ns worst) (release 1.2 run of ebaf912) |
| Shell placed once and locked, identical in both images | met | 29,674 shell cells and 1,064 carry feed cells on the same bels, the 20 locked nets on the same pips, the 14 clocks on the same global networks (release 1.2 run of ebaf912) |
| Capture cells of one input within a quarter bin (97.7 ps); paths matched across images within 20 ps | met | 10.0 and 5.0 ps of data spread; 0 ps match (release 1.2 run of ebaf912, `model.capture`) |
| Group residual within the 40 ps budget | met | Designated trim TRIM_C 21, TRIM_D 3: -15.8 ps at nextpnr's maximum figures and -1,453.8 ps at its minimum. The engine model (k 16) on the routed retiming ends at -15.8 to +30.6 ps in 64 of 64 cases, and the trim map converges within 40 ps from all 160 trim indices in 5,120 of 5,120 starts (both figures, both inputs, both images, four seeds, 3 and 8 ns pulses), no round passed with a cell misretimed, fewest codes 6 against SWEEP_CODES 5 (release 1.2 run of ebaf912) |
| DNL within 0.25 bin before calibration, INL within 0.5 bin with the other image's table | met | DNL 0.112 bin at the designated trim with the assumed 20 ps clock spread, INL 0.031 (`model.capture`); with the engine's own tables from any start, DNL 0.129 and INL 0.150 with the other image's table worst (`model.selfcal`); both release 1.2 run of ebaf912 |
| Self-calibration on live triggers | met in simulation and in the model | The calibration cases pass on the release RTL (88 of 88 top-level cases, CI run of 1deb435); `retime/power_up_in_window_a` fails on release 1.1 and passes with the tap retimer; `full/cal_power_up_sweep_a` (k 16, 3.4 M edges per input) passed on release 1.1, on the first tap retimer RTL, on d21e277 and on the release RTL 45376ac: table at 50.44 ms after 15 retrims, 19.4 ps (`runs/sim/power_up_sweep.rst`); trim map above; statistics in `doc/calibration.rst` |
| Per-lane ADC training on the test pattern | met in simulation | lane skews to 0.4 bit, clamped lanes that pass, a stuck lane and a lane 0.6 bit off ending in the training fault with no frame, a check that fails once, retrain and PLL loss during the retries, all among the 88 cases of the CI run of 1deb435 (`runs/sim/training_fault.rst`, `tests/unit/capture/tb_adc_train.sv`) |
| PLL lock time-out with doubling retries and fault flags | met in simulation | `lock_timeout_*` and `lock_second_*` cases and `tests/unit/health` |
| Lock loss halts, flags, writes no partial frame, re-arms unaided within 1 ms | met in simulation, with assumed PLL lock times | `make sim-rearm` on the release RTL 45376ac: re-arm 186.8 to 524.7 us after the lock returns, each PLL and frame lock, both variants, pattern training and the engine enabled; 635.2 and 856.5 us with one and three failed trainings (`runs/sim/release_1_2_cases.rst`). A re-arm through the training fault is outside the target (known issue 6) |
| 640 MS/s sustained, 1 M triggers/s (A), 0.5 M/s (B), declined triggers counted | met in simulation | `make sim-full` on the release RTL 45376ac (4 of 4 cases): rate_a 12 frames and 7,500 triggers, rate_b 20 frames and 3,140 triggers, every frame compared, 39.39 and 39.26 MB/s, no sample beat missing (`runs/sim/release_1_2_cases.rst`) |
| Bit-exact Python model of binning, merging and the calibration arithmetic | met | `make pytest` (501 tests, CI run of 1deb435); the engine RTL matches the model's round vectors in `make unit-cal` |
| Top-level testbench | met | 88 of 88 cases, the two routed-cell cases and the must-fail case in the CI run of 1deb435 (release RTL); 88 of 88 in the coverage build (`runs/sim/release_1_2_cases.rst`) |
| Line coverage of the RTL at 90% | met | 94.7%, 3,779 of 3,992 lines over the 88 cases, release RTL 45376ac (`runs/sim/release_1_2_cases.rst`) |
| Smoke test on the synthesized netlist | met | smoke_a and smoke_b pass on the netlists of the release RTL 45376ac (`runs/sim/release_1_2_cases.rst`) |
| Four-state run shows no unknown control output after reset | met | `make sim-4state` on the release RTL 45376ac (`runs/sim/release_1_2_cases.rst`) |
| Murphi models of the accumulator pipeline and frame ring | met (release 1.0) | `runs/murphi`; the core's generation and hold logic is not in them |
| Every port pinned with a legal I/O standard | met | `make pins`: 99 port bits pinned and legal, seven bad plans rejected |
| Per-column mask-test counters within a tenth more logic | met (release 1.0) | 533/469 LUTs, `doc/mask_test.rst` |
| Planted faults caught by CI | met | 6 of 6 rows caught in the CI run of 1deb435; fault 3 by `make sim-smoke` after `cal_offset_sign_a` was added to it (known issue 10) |
| Bitstream packs | met | ecppack wrote the bitstreams of all eight runs (release 1.2 run of ebaf912); `make pack` packs both images in CI |
| CI within twenty minutes | met | 16 min 8 s (exit 0) for a clean checkout of 1deb435 with the power-up sweep beside it for its first 7 minutes (`runs/ci/clean_checkout.rst`) |

## Known issues

Each item gives its reason. Items marked open are targets not yet met.

1. **Tap retimer of the PLL B cells, limits.** The PLL B cells are retimed
   within their own group and carried to cap_clk[0] through a tap chosen
   from the measured group phase m, so their retiming no longer depends on
   the trim. Rule C judges the tap hop at all 160 trim offsets with m and
   with m off by 1/16 either way. The routed margins (setup 0.369 ns and
   hold 0.646 ns worst in the release 1.2 run of ebaf912) are well below the
   quarter period of the design, because the toggle routes spread over the
   capture area. m is estimated from the toggles as routed, so the +/-1/16
   bound holds against the clock edges only in simulation. The model of the
   measurement had marked the toggle intervals as half-open sets, so at 109
   of 4,096 phases with the 20 ps in-group spread its arcs did not meet and
   the halt release looked as if it could wait for ever. The hardware marks
   closed sets, whose shared end is taken as m; the model now does the same,
   and `tb_group_phase` (unit suite retime) relocks the RTL at 9,040 phases
   with five spread patterns within 20 ps: every measurement is taken 51
   cycles after the lock, with m within 1/16 plus the spread of phi (run of
   f30b4e3). Metastable samples are not simulated. Between
   a PLL B lock loss and the fall of the phase's valid bit (about three
   cycles) a converter can still report a hit; the health unit halts
   acquisition on that loss.
2. **Clock arrival at the capture cells is assumed, not routed.** nextpnr 0.11
   gives the global clock network no delay, so the in-group clock spread (20
   ps budget), the difference between the two groups' dedicated routes to the
   top DCC row and the global spines are assumed figures in `model.capture`
   and `model.selfcal`. The locked routes of the capture clocks and their
   global networks are identical in both images; the spread between them on
   silicon is not bounded by any routed figure. The calibration engine
   measures and removes the group offset whatever its cause, but not an
   in-group spread.
3. **Self-calibration rests on uncorrelated triggers.** A round is used only
   when its halves agree and its non-edge codes are within 10 % of nominal.
   Triggers locked to the sample clock hold every round, so such a board keeps
   its last trim and table, and drift is not followed. A locked trigger with
   about 115 to 800 ps rms of jitter can start one sweep per grant, which
   fails and returns to its starting trim after 46 rounds and 16 retrims
   (`doc/calibration.rst`). A slip of about 10.4 periods per round passes at
   k 15 and below with table entries up to 0.375 bin off. At k 14 with a 5 %
   in-group code-width spread 45 % of rounds are held and the engine moves
   between two adjacent trims once in 26 to 56 rounds, so k 16 (the default)
   or more is needed for continuous operation.
4. **Self-calibration, other limits.** The trim map of `make full` runs the
   engine model from all 160 trim indices on every release run's routed
   retiming, with pulses of 3 and 8 ns and k 16, from one random seed. On
   the release runs of ebaf912, pulses of 2.75 ns converge from all 2,560
   starts, while 7 starts at 2.5 ns and 98 at 2.25 ns are held, each about
   2.6 ns off the calibrated offset (`runs/model/trim_map_narrow_pulses.rst`). The
   histograms count a hit only when the PLL A cells saw its rise
   (`doc/specification.rst`, trigger pulse width), so pulses narrower than
   3 ns can go uncounted, and far from the calibrated offset a step can be
   missed (about 6 % of phases at -2.9 ns in the model). The rule was
   compared with the RTL only through the histogram checks of the top-level
   and unit cases, all at or near the calibrated offset. While a shadow
   table waits for a buffer swap, further rounds are not judged, so with a
   long FRAME_INTERVAL or few triggers per buffer the engine follows drift
   only at swaps. A new k written to CAL_CONTROL takes effect at the next
   round. The top-level cases check register values, tables within 8/256 of
   their code centres, and every frame against the table of its generation,
   not each round's histogram. The routed-cell cases
   (`retime/power_up_routed_a`, `power_up_in_window_a`) compare only the
   frames after the first table and use k 8; the second one passes on the
   tap retimer partly by round-to-round noise at that k, and `make sim-full`
   runs it at k 16 (`full/retime/power_up_in_window_k16_a`).
5. **Device behaviour assumed for the trim and the locks.** The dynamic phase
   port timing, that a PLL reset restores the static phases, the PLL lock
   times (100 us each in the re-arm runs) and the PLL alignment (0 ps) are
   taken from public example designs or assumed, not measured. LOCK_TIMEOUT
   defaults to 1,000 us, ten times the assumed lock time; no ECP5 lock-time
   figure was found in the sources read.
6. **Per-lane training.** The DELAYF line spans about one bit (128 taps of an
   assumed 25 ps), so a data lane whose offset from its frame lane would take
   it past an end of the line is clamped and reported in TRAIN_STATUS[23:0]
   (two lanes in `train_skew_b`); the pin plan keeps every data lane within
   0.4 bit of its frame lane, which assumes a tap of at least 20.8 ps. A
   training whose pattern check fails is retried three times and then
   raises the training fault, with acquisition halted. A training that sees
   no frame clock restarts at once and is not counted, so a dead frame lane
   retrains for ever without raising the fault. TRAIN_STATUS[25] and [23:0]
   clear when a training starts, so during the retries the host mostly reads
   bit 25 as 0. The fault interval is counted in bit_clk cycles and is 1 ms
   only at 160 MHz. A re-arm through the fault (about 1.94 ms after the lock
   returns, calculated) is outside the 1 ms target and was not simulated
   with the hardware times. A core reset alone during the fault briefly
   leaves TRAIN_PATTERN at 0, and a training started then runs without
   pattern words (not tested). Every write of TRAIN_PATTERN, replayed ones
   included, starts a training and is handled as a loss of frame lock.
7. **Hold and crossings are checked by the project's own tool.** nextpnr 0.11
   reports no hold and times no path between clock nets; `flow/check_hold.py`
   does both from the SDF, with the flip-flop hold time and the RAM
   clock-to-output arc taken from the Trellis database as assumed figures.
8. **Fabric references.** ref_160 and ref_90 drive only PLL pins and stay on
   the fabric, with PLL A's CLKOP to PLL C; the design uses 14 of the 16
   globals. The three routes are locked and compared between the images.
9. **Answer code 6 is also given to a write refused by a shell unit during its
   reset grace period,** which had no effect, because the bus cannot tell the
   two apart.
10. **Planted faults.** Fault 3 follows its line to the cells 8 to 11
   retiming register, where `make sim-smoke` with its first two cases did
   not catch it; `cal_offset_sign_a` was added to `make sim-smoke`, which
   then caught it. Fault 6 plants the same fault against `make unit-retime`.
11. **Netlist runs.** The board wrapper of `make sim-netlist` repeats the
    SDRAM delay figures of ets_sdram. The DP16KD model's row layout and
    initial content order are assumed; every RAM of the design starts at zero.
12. **Assumed figures.** ADC pipeline latency of 16 cycles, DELAYF step of
    25 ps, SDRAM part timings, USB and SPI pad timing and the PLL figures of
    item 4 are assumed and marked so in the documents.
13. **Closed: CI took longer than twenty minutes.** The clean-checkout run
    of release 1.1 took 31 min 36 s. With the testbenches built first, the
    cases started longest first and a faster converter model in the
    calibration check, a clean checkout of 73f378b took 11 min 44 s. The
    simulation itself is as long as before (about 115 min of CPU time).

14. **Closed: release 1.2 closure.** The first release run (043765f) met
    every clock, hold and crossing in A 1 and B 4 only. A 4 and B 1 to B 3
    missed cap_clk[0] at 156.20 to 159.49 MHz on the histogram's half-round
    flag, a 21-bit masked compare, and five runs took 6.381 to 6.385 ns
    against the 6.250 ns of rule S on the core reset crossing into the
    trigger unit's response fifo. The round flags now come from down
    counters whose sign bit ends a carry chain, the fifos take a core reset
    copy beside them, the training failure count is written a cycle after
    the check (the copy had cost bit_clk on its enable), and the four slices
    of the receiver's sample fifo sit in a receiver area (one had been placed
    61 columns from the others). The release run of ebaf912 met everything
    on all eight runs (`runs/flow/release_1_2.rst`, review rows AP to AR).

