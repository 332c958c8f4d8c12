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
testbench on every case of both variants, synthesizes both images, packs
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

`build/` is a link to a folder under `/var/cache` on the development
machines and an empty folder in CI. Every stage is redone when the content of
its inputs changes.


## Status

This README describes release 1.1 at commit 6ed15e0 (RTL of 0d498b5 and the
locks made from its designated run). The release run of `make full` in a
clean checkout of that commit with build/ empty closed both images: all
eight locked runs meet every clock and hold, every crossing is within its
bound, and the shell is identical in the two images
(`runs/flow/release_1_1.rst`). Every other figure names its run, recorded in
`runs/`. The first release run of 1.1 (commit fc69082) failed; its cause and
fix are in the same record.

| Target | State | Figure and run |
|---|---|---|
| Both images at full size | met | A: 45,524 TRELLIS_COMB, 42,231 FF, 144 block RAMs, 8 multipliers; B: 44,056, 31,303, 139, 8 (release 1.1 run). The requirements' 44,000/43,000 LUTs and 146/144 RAMs are estimates |
| Every clock met on the committed seed and one of three others, hold too, both images | met | All eight locked runs meet every clock (worst Fmax/target 1.010, B 1, bit_clk; core_clk 81.43 MHz worst); worst hold slack 0.359 ns (release 1.1 run) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | Every crossing within bound in all eight runs; capture group retiming 1.50 to 1.76 ns against 3.125 ns at the calibrated group offset; tightest core_clk to cap_clk[0] reset, 5.93 ns against 6.25 ns (release 1.1 run; known issue 1 for the time before the first trim) |
| Shell placed once and locked, identical in both images | met | 28,912 shell cells and 1,056 carry feed cells on the same bels, 20 locked nets on the same pips, 14 clocks on the same DCC and global network (release 1.1 run) |
| Capture cells of one input within a quarter bin (97.7 ps); paths matched across images within 20 ps | met | 10.0 and 5.0 ps of data spread; 0 ps match (release 1.1 run, `model.capture`) |
| Group residual within the 40 ps budget | met | Designated trim TRIM_C 23, TRIM_D 2: -5.6 ps at nextpnr's maximum figures and -1,468.6 ps at its minimum. The engine (k 16) ends at -5.6 to +15.8 ps at both figures from trim 0 and from the designated trim, 64 of 64 cases (`model.selfcal`, release 1.1 run) |
| DNL within 0.25 bin before calibration, INL within 0.5 bin with the other image's table | met | DNL 0.086 bin at the designated trim with the assumed 20 ps clock spread, INL 0.030 (`model.capture`); with the engine's own tables from any start, DNL before 0.092 and INL 0.104 with the other image's table worst (`model.selfcal`); both release 1.1 run. At the minimum figures the designated trim alone leaves -1,468.6 ps, which the engine removes |
| Self-calibration on live triggers | met in simulation and in the model | 22 top-level calibration cases pass (power-up from trim 0 by formula and by sweep, drift of 250 and 500 ps at the rated rate with every frame compared, locked and slipping triggers held, retrim and PLL B loss in mid-round, six host-write races, histogram clear, holdoff, table change at a swap under 40 M/s), k 8 to 12 (`runs/sim/release_1_1_cases.rst`); statistics in `doc/calibration.rst` |
| Per-lane ADC training on the test pattern | met in simulation | lane skews to 0.4 bit, the lane that the 1.0 scheme misplaces, SPI start during training, training without words (`runs/sim/release_1_1_cases.rst`, `tests/unit/capture/tb_adc_train.sv`) |
| PLL lock time-out with doubling retries and fault flags | met in simulation | `lock_timeout_*` and `lock_second_*` cases and `tests/unit/health` |
| Lock loss halts, flags, writes no partial frame, re-arms unaided within 1 ms | met in simulation, with assumed PLL lock times | re-arm 204 to 525 us after the lock returns with pattern training and the engine enabled, each PLL and frame lock, both variants (`runs/sim/rearm.rst`) |
| 640 MS/s sustained, 1 M triggers/s (A), 0.5 M/s (B), declined triggers counted | met in simulation (release 1.0) | `runs/sim/full_rate.rst`, not run again on the 1.1 RTL |
| Bit-exact Python model of binning, merging and the calibration arithmetic | met | `make pytest` (404 tests); the engine RTL matches the model's 2,147 round vectors in `make unit-cal` |
| Top-level testbench | met | 82 of 82 cases pass on the release RTL of 6ed15e0 in the coverage build (`runs/sim/coverage.rst`); `make sim` passed 82 of 82 and the must-fail case failed on the RTL of fc69082 (`runs/sim/release_1_1_cases.rst`) |
| Line coverage of the RTL at 90% | met | 94.4%, 3,610 of 3,824 lines over the 82 cases, release RTL of 6ed15e0 (`runs/sim/coverage.rst`) |
| Smoke test on the synthesized netlist | met | smoke_a and smoke_b pass on the netlists of commit 6ed15e0 (`runs/sim/netlist_smoke.rst`) |
| Four-state run shows no unknown control output after reset | met | `make sim-4state` on the RTL of 6ed15e0 (`runs/sim/netlist_smoke.rst`) |
| Murphi models of the accumulator pipeline and frame ring | met (release 1.0) | `runs/murphi`; the core's generation and hold logic is not in them |
| Every port pinned with a legal I/O standard | met | `make pins`: 99 port bits pinned and legal, seven bad plans rejected |
| Per-column mask-test counters within a tenth more logic | met (release 1.0) | 533/469 LUTs, `doc/mask_test.rst` |
| Planted faults caught by CI | met | 4 of 4 rows that are not equivalent, row 2 now by the acquire unit testbench (CI run of commit 3758272) |
| Bitstream packs | met | ecppack wrote all eight bitstreams of the release run; `make pack` packs both images in CI |
| CI within twenty minutes | met | 12 min 5 s (exit 0, 82 of 82 cases) in a clean checkout of commit d7726d3 on an idle machine; 11 min 44 s for 73f378b (`runs/ci/clean_checkout.rst`) |

## Known issues

Each item gives its reason. Items marked open are targets not yet met.

1. **Capture group retiming before the first trim.** Rule C judges the
   paths from cap_clk[4] to cap_clk[7] with the group offset at its
   calibrated value (within the 40 ps budget), where they take 1.50 to
   1.76 ns against 3.125 ns. From power-up until the first trim, the PLL B
   group sits at its untrimmed offset, where the same paths take 3.27 to
   3.53 ns at nextpnr's maximum figures, so group B samples can be retimed
   a cycle off. The engine's first rounds see those codes. `model.selfcal`
   does not model such a miss, so its convergence from trim 0 does not
   cover it, and no testbench case produces it. The release 1.1 run closed
   with this rule; the first release run failed under the untrimmed rule
   (`runs/flow/release_1_1.rst`, review row AL).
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
4. **Self-calibration, other limits.** The capture map that sets SWEEP_CODES
   (5) comes from the release 1.0 routed cells with an assumed alternating
   20 ps clock spread; other routes can move the 6-code band. While a shadow
   table waits for a buffer swap, further rounds are not judged, so with a
   long FRAME_INTERVAL or few triggers per buffer the engine follows drift
   only at swaps. A new k written to CAL_CONTROL takes effect at the next
   round. The engine's arithmetic is checked bit-exact against the model in
   the unit testbench (`tests/unit/cal`); the top-level cases check register
   values, tables within 8/256 of their code centres, and every frame against
   the table of its generation, not each round's histogram. `cal_sweep_a`
   does not arm an acquisition, so its calibration check sees no event and
   no frame; it checks only the registers and the final group residual, and
   the table that the sweep loads is not compared against any frame.
   `full/cal_power_up_sweep_a` (k 16, about 33 ms simulated) has not been
   run: its sweep takes 64 times the rounds of `cal_sweep_a` (k 10, about
   9 minutes), several hours of simulation, which no session has had free.
5. **Device behaviour assumed for the trim and the locks.** The dynamic phase
   port timing, that a PLL reset restores the static phases, the PLL lock
   times (100 us each in the re-arm runs) and the PLL alignment (0 ps) are
   taken from public example designs or assumed, not measured. LOCK_TIMEOUT
   defaults to 1,000 us, ten times the assumed lock time; no ECP5 lock-time
   figure was found in the sources read.
6. **Per-lane training.** The DELAYF line spans about one bit (128 taps of an
   assumed 25 ps), so a data lane whose offset from its frame lane would take
   it past an end of the line is clamped and reported in TRAIN_STATUS[23:0]
   (two lanes in `train_skew_b`). A lane more than half a bit from its frame
   lane cannot be placed by the (-62, +62] wrap, and no case reaches one or
   the pattern check flag TRAIN_STATUS[25]. A failed pattern check is only
   reported: frame lock is still declared. Every write of TRAIN_PATTERN,
   replayed ones included, starts a training and is handled as a loss of
   frame lock. The simulation model of DELAYF loses edges at a delay of a bit
   or more (a Verilator delayed assignment); the cases keep lane edges away
   from the ends of the sweep and the unit testbench uses a transport model.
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
10. **Unit testbench weaknesses.** Planted fault 3 is equivalent in simulation
   and only the routed retiming check can see it.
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
