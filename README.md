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
| `make locks` | the designated run (image A, committed seed), its hold and crossing check, and the shell locks and group trim made from it |
| `make full` | both images placed and routed at full size with the locks, on the committed seed and three others, with every flow check, the capture model and ecppack |
| `make coverage` | Verilator line coverage of `rtl/` over every case, against 90% |
| `make sim-full` | full-length runs at the rated trigger rates and the bridge limit, the power-up sweep at k 16 and the routed-cell power-up case at k 16 |
| `make sim-rearm` | full-length runs with the hardware settle and training times that drop each PLL lock and frame lock, and hold a frame lane |
| `make sim-netlist` | the smoke case on the synthesized netlist of each image |
| `make sim-4state` | a short Icarus run that fails on any unknown control output after reset |
| `make sim-fail` | the cases that must fail (run by `make sim` too) |
| `make selfcal` | the self-calibration procedure on the routed capture delays of the locked runs (also run by `make full`) |
| `make trim-map` | the engine model from every trim index on the routed retiming of the locked runs, with pulses (also run by `make full`) |

`build/` is a link to a folder under `/var/cache` on the development
machines and an empty folder in CI. Every stage is redone when the content of
its inputs changes.


## Status

This README describes release 1.3. Its RTL is that of commit c97e288 and its
locks those of b9b2056, made from the designated run of c97e288; each figure
names the run that made it. Release 1.3 counts every rise of the smoothed
word in the histograms while the group phase equals a reference code
(CAL_REFERENCE), spoils a calibration round whose words hold two rises, and
counts a training without frame as a failed training with its result kept
in TRAIN_RESULT. It is not closed on the device: the release run of cceb794
met every clock, hold and crossing bound in all eight runs with the shell
identical in both images, but on its routes the group phase measurement
gives no code at a few trim offsets, where the engine stops, so
`model.selfcal` and the trim map failed (`runs/flow/release_1_3.rst`, known
issue 1). Release 1.2 (commit ebaf912) is the last release that closed
(`runs/flow/release_1_2.rst`).

| Target | State | Figure and run |
|---|---|---|
| Both images at full size | met | A: 46,057 TRELLIS_COMB, 43,477 FF, 144 block RAMs, 8 multipliers; B: 44,589, 32,549, 139, 8 (release run of cceb794). The requirements' 44,000/43,000 LUTs and 146/144 RAMs are estimates |
| Every clock met on the committed seed and one of three others, hold too, both images | met | Release run of cceb794: every clock and hold met in all eight runs (worst cap_clk[0] 165.56, bit_clk 172.12, core_clk 90.61, sdram_clk 165.98 MHz; hold slack 0.358 ns) (`runs/flow/release_1_3.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | Release run of cceb794: every crossing within its bound in all eight runs, the closest the bit clock retimer's differential, 1.463 ns against 1.560 ns (B 4) |
| Shell placed once and locked, identical in both images | met | Release run of cceb794 with the locks of b9b2056: shell placement identical in both images (`flow/check_runs.py`) |
| Capture cells of one input within a quarter bin (97.7 ps); paths matched across images within 20 ps | met | 10.0 and 5.0 ps of data spread, 0 ps between images (release run of cceb794, `model.capture`) |
| Group residual within the 40 ps budget, calibration from every start on the routed delays | open | Designated trim of c97e288 TRIM_C 25, TRIM_D 1: +10.6 ps at nextpnr's maximum figures. On the routes of cceb794 the group phase measurement gives no code at trim indices 38 to 41 (maximum figures) and 81 (minimum), where the engine stops: `model.selfcal` 48 of 64 cases, and the trim map failed 560 starts each at 3 and 8 ns; every other start converged or held as allowed, and every fast-trigger round was spoiled (known issue 1) |
| DNL within 0.25 bin before calibration, INL within 0.5 bin with the other image's table | met | DNL 0.081 bin with the assumed 20 ps clock spread, INL with the other image's table 0.020 bin (release run of cceb794, `model.capture`) |
| Self-calibration on live triggers, short pulses and fast triggers | met in simulation and in the model, except at the dead trim indices of known issue 1 | 97 of 97 top-level cases pass on the RTL of c97e288, among them `cal_drift_short_a` and `_b` (drift followed within 40 ps on 1.7 ns pulses), `cal_fast_170_a` (every round spoiled, no retrim or table) and `cal_sweep_a` with an acquisition armed; `make sim-full` on c97e288: `cal_power_up_sweep_a` (k 16) table at 50.46 ms after 15 retrims, group 19.4 ps off (4,272.7 s), and the routed-cell case `power_up_in_window_k16_a` table at 54.7 ms after 17 retrims, group -5.6 ps off, 840 frames (`runs/sim/release_1_3_cases.rst`); the many-seed check of `power_up_in_window_a` in `model.selfcal` runs in CI; statistics in `doc/calibration.rst` |
| Per-lane ADC training on the test pattern, training faults visible to the host | met in simulation | `train_frame_lane_a` and `_b`, `train_result_reads_a`, and `train_core_sweep_a`, `_check_a` and `_wait_a`, with the earlier training cases among the 97 of 97 cases of c97e288; `make unit-capture` (`runs/sim/release_1_3_cases.rst`) |
| PLL lock time-out with doubling retries and fault flags | met in simulation | `lock_timeout_*` and `lock_second_*` cases and `tests/unit/health` |
| Lock loss halts, flags, writes no partial frame, re-arms unaided within 1 ms | met in simulation, with assumed PLL lock times, except through the training fault | `make sim-rearm` on c97e288: re-arm 186.8 to 528.5 us after the lock returns, each PLL and frame lock, both variants, with pattern training and the engine enabled in `rearm_train_a` and `_b`; 638.8 and 860.1 us with one and three failed trainings; 748.6 us after a frame lane that returns after two failed trainings; 1,858.9 us through the training fault, a listed miss (known issue 6, `runs/sim/release_1_3_cases.rst`) |
| 640 MS/s sustained, 1 M triggers/s (A), 0.5 M/s (B), declined triggers counted | met in simulation | `make sim-full` on c97e288: rate_a 12 frames and 7,500 triggers, rate_b 20 frames and 3,140 triggers, every frame compared, 39.38 and 39.26 MB/s, no sample beat missing (`runs/sim/release_1_3_cases.rst`) |
| Bit-exact Python model of binning, merging and the calibration arithmetic | met | `make pytest` (661 passed, CI run of 2b4a8d4); the engine RTL matches the model's round vectors and reference sequence in `make unit-cal` |
| Histogram hit rule of the RTL against the model at every group offset | met in simulation | `make unit-hist` on the RTL of c97e288: `tb_hist` against `model.retiming.convert_words` at all 160 trim offsets with 1.7 to 8 ns pulses and 161 to 200 MHz trains, 0 differences; both planted faults of the hit rule caught (18 and 13 differences) |
| Top-level testbench | met | 97 of 97 cases, the two routed-cell cases and the must-fail case on the RTL of c97e288 with ten jobs (16 min 53 s, `runs/sim/release_1_3_cases.rst`) |
| Line coverage of the RTL at 90% | met | 95.1%, 3,995 of 4,203 lines over the 97 cases, RTL c97e288 (`runs/sim/release_1_3_cases.rst`) |
| Smoke test on the synthesized netlist | met | smoke_a and smoke_b pass on the netlists of c97e288 (`make sim-netlist`, 3,292 s, `runs/sim/release_1_3_cases.rst`) |
| Four-state run shows no unknown control output after reset | open | `make sim-4state` on c97e288 fails in Icarus elaboration: a simulation-only check in `rtl/shell/adc_rx.sv` uses `was_loading` before its declaration (known issue 15); passed on 2bf74a0 |
| Murphi models of the accumulator pipeline and frame ring | met (release 1.0) | `runs/murphi`; the core's generation and hold logic is not in them |
| Every port pinned with a legal I/O standard | met | `make pins`: 99 port bits pinned and legal, seven bad plans rejected |
| Per-column mask-test counters within a tenth more logic | met (release 1.0) | 533/469 LUTs, `doc/mask_test.rst` |
| Planted faults caught by CI | met | 6 of 6 rows caught in the clean-checkout CI run of 2b4a8d4 (`runs/faults/planted.rst`) |
| Bitstream packs | met | ecppack wrote the bitstreams of all eight runs of the release run of cceb794; `make pack` packs both images in CI |
| CI within twenty minutes | open | 21 min 33 s (exit 0) for a clean checkout of 2b4a8d4 with two netlist builds beside it, against 22 min 48 s for bc99957 (`runs/ci/clean_checkout.rst`, known issue 14) |

## Known issues

Each item is open and gives its reason. Closed items are in the run records
of their release (`runs/flow/`, `runs/sim/`, `runs/ci/clean_checkout.rst`,
`runs/faults/planted.rst`).

1. **Release 1.3 is not closed: the group phase measurement has dead trim
   indices on the routes of cceb794.** The measurement takes, for each of
   the four PLL B toggles, the arc of sixteenths between the PLL A samplers
   that see its flip, and gives the code of the arcs' common part. In the
   locked placement of b9b2056 the samplers of one toggle lie up to 13 rows
   apart and its routed paths differ by up to 1.13 ns, so at trim indices 38
   to 41 (nextpnr's maximum figures) and 81 (minimum) the arcs have nothing
   in common and no code is given. The engine measures again after every
   retrim and holds every round while it has no code, so a group that
   reaches such an index stops calibrating: `model.selfcal` 48 of 64 cases
   and 560 of 2,560 trim map starts each at 3 and 8 ns end there (release
   run of cceb794, `runs/flow/release_1_3.rst`). The same run meets every
   clock, hold and crossing bound. Two boxes for the toggles and samplers
   were tried: rows 36 to 45 did not leave nextpnr's strict legaliser in 15
   minutes, and rows 28 to 47 met every clock and crossing but left the
   path spread at 1.14 ns and dead indices at 49 to 54 and 91 to 94 (a
   probe on its designated routes). Neither an engine that steps past an
   index without a code nor a measurement that tolerates the spread has
   been tried. Earlier runs of
   this release each missed a different target, fixed before the next
   (review rows AW to BA).
2. **Tap retimer margins and the group phase.** The tap hop passes rule C
   at all 160 trim offsets in the routed runs, but its margins are well
   below the design's quarter period, and m is read through the routed
   toggle paths, so the bound of m against the clock edges holds only in
   simulation. Metastable samples are not simulated. For about three cycles
   after a PLL B lock loss a converter can still report a hit; the health
   unit halts acquisition on that loss.
3. **Clock arrival at the capture cells is assumed.** nextpnr gives the
   global clock network no delay, so the in-group spread (20 ps budget),
   the two groups' routes to the top DCC row and the spines are assumed in
   `model.capture`, `model.selfcal` and the trim map. The engine removes the
   group offset whatever its cause, but not an in-group spread.
4. **Self-calibration needs uncorrelated triggers.** Triggers locked to the
   sample clock hold every round, so the board keeps its last trim and table
   and does not follow drift. A locked trigger with about 115 to 800 ps rms
   of jitter can spend a grant on a sweep that returns to its start. k 16
   (the default) or more is needed for continuous operation
   (`doc/calibration.rst`).
5. **Short and fast trigger pulses.** The full hit rule needs a valid
   reference code, which the engine takes at a table load or after a formula
   retrim, or the host writes. From power-up without one the PLL A rule is
   in force, and pulses shorter than 3 ns can hold every round, so a board
   triggered only on such pulses never calibrates until the host writes the
   reference. A sweep can leave the group where m reads a neighbouring code,
   where the PLL A rule holds every round of 1.7 ns pulses (164 held starts
   in the trim map of the 5586388 routes, none inside the range). The range
   of the reference code lies off centre on the routed toggle paths, and up
   to 1.5 % of pulses can be counted twice near its late end; the trim map
   fails on a table from such a round. The spoil rule was checked for
   periodic triggers of 165, 170 and 200 MHz in the trim map and 161 to 200
   MHz trains in `tb_hist`, not for every faster trigger. The trim map takes
   each sample as a point and draws no random resolution inside the hold
   window. While a shadow table waits for a buffer swap, further rounds are
   not judged, and a new k takes effect at the next round.
6. **Training.** A re-arm through the training fault is outside the 1 ms
   target (1,858.9 us after the lock returned in `rearm/rearm_frame_lane_a`), and `make sim-rearm` lists it as a miss. A frame
   that returns more than about 428 us after the bit clock ends in the
   fault. The fault interval is counted in bit clock cycles and is 1 ms only
   at 160 MHz. A data lane whose offset from its frame lane would take it
   past an end of the DELAYF line is clamped and reported; the pin plan
   keeps every data lane within 0.4 bit of its frame lane. The ADC is
   assumed to ignore an SPI transfer cut by a core reset.
7. **Device behaviour assumed for the trim and the locks.** The dynamic
   phase port timing, the static phases after a PLL reset, the PLL lock
   times (100 us each in the re-arm runs) and the PLL alignment are taken
   from public example designs or assumed, not measured.
8. **Hold and crossings are judged by the project's own tool.** nextpnr
   0.11 reports no hold and times no path between clock nets;
   `flow/check_hold.py` does both from the SDF, with the flip-flop hold time
   and the RAM clock-to-output arc taken from the Trellis database as
   assumed figures.
9. **Fabric references.** ref_160 and ref_90 drive only PLL pins and stay on
   the fabric, with PLL A's CLKOP to PLL C; the design uses 14 of the 16
   globals. The three routes are locked and compared between the images.
10. **Answer code 6 is also given to a write refused by a shell unit during
    its reset grace period,** because the bus cannot tell the two apart.
11. **Netlist runs.** The board wrapper of `make sim-netlist` repeats the
    SDRAM delay figures of ets_sdram. The DP16KD model's row layout and
    initial content order are assumed; every RAM of the design starts at
    zero.
12. **Assumed figures.** ADC pipeline latency of 16 cycles, DELAYF step of
    25 ps, SDRAM part timings, USB and SPI pad timing and the PLL figures of
    item 7 are assumed and marked so in the documents.
13. **Test limits.** The top-level calibration cases check registers, tables
    within 8/256 of their code centres and every frame against the table of
    its generation, not each round's histogram. The routed-cell cases
    compare the frames after the first table only and run at k 8 in CI. The
    calibration check allows one spoiled round per change of m or of the
    rule after the epoch, not only the rounds in progress at each. The
    expander takes the last CAL_REFERENCE that a case writes for the host
    histogram lines.
14. **CI takes longer than twenty minutes.** The clean-checkout run of
    2b4a8d4 took 21 min 33 s with two netlist builds beside it. The cases
    now run at -O2 (7,091 s of case time against 11,943 s) and end 16 min
    42 s in, but the testbench builds take 5 min 25 s at -O2 and the planted
    faults, whose two smoke rows each build the testbench again, end 4 min
    51 s after the cases. Building the fault rows' testbenches at -Os or
    starting the faults with the cases has not been tried.
15. **The four-state run fails to elaborate on c97e288.** A simulation-only
    check added to `rtl/shell/adc_rx.sv` reads `was_loading` above its
    declaration; Verilator accepts it and Icarus does not. Moving the
    declaration changes the shell netlist file that the locks are keyed to,
    so it was left for the next designated run. `make sim-4state` passed on
    2bf74a0.
