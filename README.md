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

This README describes release 1.4 at commit a8ebcd3 and the commits after
it, which leave its RTL (that of 26cb4dd) and constraints as they are, add
to `make full` a check that every locked run keeps the routes of its lock
(38ceab9), and change documents, records and test files. A lock of the
shell's own routes was tried and taken out again (5da6aa3 to 38c0a90,
known issue 1), and the release run of 38c0a90 from a clean clone repeated
every figure of that of a8ebcd3. Release 1.4 mends four faults
of release 1.3 that a simulation from the ports showed (the trigger
counters were not cleared by a rise of run, clearing auto-retrim left a
held sweep step running, a device packet cut by usb_rst was not finished,
and the bit clock phase was read several codes off far from the calibrated
group offset), packs the SDRAM and USB data bus tristate registers into the
I/O cells, adds routed checks of the SDRAM and USB pad paths to `make
full`, gives every retimer tap and every cell of the bit clock phase
converter a copy of the word or toggle placed beside it, and moves the
SDRAM read clock to the middle of its window. Its release run (`make full`
from a clean clone of a8ebcd3 with build/ empty,
`runs/flow/release_1_4.rst`) met every clock, hold, crossing bound and pad
budget in seven of eight runs; image A seed 4 missed cap_clk[0] at 160.00
MHz (known issue 1). A second layout with the padding multiplexer moved
beside the padding chain (e55eb66) met every clock in all eight runs but
exceeded the retimer bound in one run and failed three trim map starts, and
was reverted. The sign-off simulations of 26cb4dd have all ended, with
coverage at 95.0 % and the netlist smoke passing in both images. Each figure below names the run that made it.

| Target | State | Figure and run |
|---|---|---|
| Both images at full size | met | A: 46,367 TRELLIS_COMB, 43,893 FF, 144 block RAMs, 8 multipliers; B: 44,908, 32,965, 139, 8 (release run of a8ebcd3, seed 1). The requirements' 44,000/43,000 LUTs and 146/144 RAMs are estimates |
| Every clock met on the committed seed and one of three others, hold too, both images | met, with image A seed 4 missed | release run of a8ebcd3: cap_clk[0] 166.06 to 168.89 MHz, bit_clk 188.11 to 195.50, core_clk 96.87 to 100.95 in A 1 to A 3 and B 1 to B 4; image A seed 4 reached 160.00 MHz on cap_clk[0], which nextpnr reports as a failure at 160 MHz, and wrote no bitstream (known issue 1); hold slack 0.359 ns in every run (`runs/flow/release_1_4.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met in the routed delays, with the retimer's drift term assumed | release run of a8ebcd3: every crossing within its bound in all eight runs, the bit clock retimer's differential 0.721 to 0.900 ns against 1.02 ns; the 0.15 ns of bit clock drift that the bound assumes is not kept by the design (known issue 2) |
| Shell placed once and locked, identical in both images | met | The committed locks come from the designated run of 26cb4dd (TRIM_C 25, TRIM_D 1, +17.6 ps); the release run of a8ebcd3 found the shell placement, the locked nets and the clock networks identical in both images, and that of 38c0a90 the same, with every locked run keeping its locked routes |
| Timing budget of each external interface, checked on the routed image | met, with assumed figures | `flow/check_io.py` in every run of the release run of a8ebcd3: SDRAM read capture at 19 steps 1.218 to 1.420 ns setup and 1.049 to 1.280 ns hold; on the designated run of 26cb4dd commands and write data 1.497 and 2.751 ns, data enables (tristate registers in the I/O cells) 1.453 and 2.740 ns, USB inputs 0.974 and 0.609 ns, USB outputs and enables 1.577 and 4.097 ns (`doc/timing_budgets.rst`; assumed figures in known issue 3) |
| Capture cells of one input within a quarter bin (97.7 ps); paths matched across images within 20 ps | met | 10.0 and 5.0 ps of data spread, 0 ps between images (release run of a8ebcd3, `model.capture` 23 of 23) |
| Group residual within the 40 ps budget, calibration from every start on the routed delays | met in the release run of a8ebcd3 | Designated trim of 26cb4dd TRIM_C 25, TRIM_D 1: +17.6 ps at nextpnr's maximum figures; `model.selfcal` 64 of 64 cases (residual -0.1 to +17.6 ps) and the trim map passed on the eight runs (1,181 starts of 1.7 ns pulses held without a table where the map allows it). On the reverted layout of e55eb66 the trim map failed three 1.7 ns starts (known issue 5) |
| DNL within 0.25 bin before calibration, INL within 0.5 bin with the other image's table | met | DNL 0.099 bin with the assumed 20 ps clock spread, INL with the other image's table 0.031 bin (release run of a8ebcd3, `model.capture`) |
| Self-calibration on live triggers, short pulses and fast triggers | met in simulation and in the model, except for the trim map starts of known issue 5 | 104 of 104 top-level cases pass on 26cb4dd, among them `cal_drift_short_a` and `_b` (drift followed within 40 ps on 1.7 ns pulses), `cal_fast_170_a` (every round spoiled, no retrim or table) and `cal_sweep_a` with an acquisition armed; `make sim-full` on 26cb4dd: `cal_power_up_sweep_a` (k 16) table at 50.46 ms after 15 retrims, group 19.4 ps off (9,843.2 s beside the layout runs); on 38af29e the same in 4,723.7 s; the routed-cell case `power_up_in_window_k16_a` on 26cb4dd: first table at 54.67 ms after 17 retrims, group -5.6 ps off, 840 frames (11,621.5 s; 7,000.1 s on 38af29e, `runs/sim/release_1_3_cases.rst`); the many-seed check of `power_up_in_window_a` in `model.selfcal` runs in CI; statistics in `doc/calibration.rst` |
| Per-lane ADC training on the test pattern, training faults visible to the host | met in simulation | `train_frame_lane_a` and `_b`, `train_result_reads_a`, and `train_core_sweep_a`, `_check_a` and `_wait_a`, with the earlier training cases among the 97 of 97 cases of 38af29e; `make unit-capture` (`runs/sim/release_1_3_cases.rst`) |
| PLL lock time-out with doubling retries and fault flags | met in simulation | `lock_timeout_*` and `lock_second_*` cases and `tests/unit/health` |
| Lock loss halts, flags, writes no partial frame, re-arms unaided within 1 ms | met in simulation, with assumed PLL lock times, except through the training fault | `make sim-rearm` on 26cb4dd: re-arm 313.2 to 622.7 us after the lock returns, each PLL and frame lock, both variants, 330.2 to 628.6 us with pattern training and the engine enabled in `rearm_train_a` and `_b`; 738.8 to 960.2 us with failed trainings; 1,858.9 us after the lock returned through the training fault, a listed miss (known issue 10). The re-arm after a PLL A loss is about 100 us later than on 38af29e (`runs/sim/release_1_4_cases.rst`) |
| 640 MS/s sustained, 1 M triggers/s (A), 0.5 M/s (B), declined triggers counted | met in simulation | `make sim-full` on 26cb4dd: rate_a and rate_b pass; on 38af29e rate_a 12 frames and 7,500 triggers, rate_b 20 frames and 3,140 triggers, every frame compared, 39.38 and 39.26 MB/s, no sample beat missing (`runs/sim/release_1_3_cases.rst`, `runs/sim/release_1_4_cases.rst`) |
| Bit-exact Python model of binning, merging and the calibration arithmetic | met | `make pytest` (683 passed in the clean-checkout run of bdef49b); the engine RTL matches the model's round vectors and reference sequence in `make unit-cal` |
| Histogram hit rule of the RTL against the model at every group offset | met in simulation | `make unit-hist` on 8da9dc1 and in the clean-checkout run of bdef49b: `tb_hist` against `model.retiming.convert_words` at all 160 trim offsets with 1.7 to 8 ns pulses and 161 to 200 MHz trains, 0 differences; both planted faults of the hit rule caught. `tb_hist` did not build from 623e2f1 to 125eb71, which made the CI run of 125eb71 fail |
| Four faults of release 1.3 mended, each with a case that fails on 38af29e | met in simulation | `run_counters_a` and `_b`, `cal_sweep_stop_a`, `usb_clock_cut_a` and `_b` and `cal_far_trim_latency_a` and `_b` fail on fd08792 and pass on d2704b5 and 26cb4dd; `tb_adc_rx` sweeps all 160 trim offsets without error on c2cfe92 and 4e491ca (`runs/sim/release_1_4_cases.rst`) |
| Top-level testbench | met | 104 of 104 cases, the two routed-cell cases and the must-fail case on 26cb4dd (`make sim TB_JOBS=6`, 53 min) and on e55eb66, beside the layout runs (`runs/sim/release_1_4_cases.rst`) |
| Line coverage of the RTL at 90% | met | 95.0%, 4,106 of 4,320 lines over 104 of 104 passing cases on 26cb4dd (`make coverage TB_JOBS=5`, 68 min, `runs/sim/release_1_4_cases.rst`) |
| Smoke test on the synthesized netlist | met | `make sim-netlist` on 26cb4dd: `smoke_a` (151.6 s) and `smoke_b` (140.7 s) pass on the netlists of both images, with the board wrapper and the pad model mended (`runs/sim/release_1_4_cases.rst`) |
| Four-state run shows no unknown control output after reset | met | `make sim-4state` on 26cb4dd passes (`runs/sim/release_1_4_cases.rst`) |
| Murphi models of the accumulator pipeline and frame ring | met (release 1.0) | `runs/murphi`; the core's generation and hold logic is not in them |
| Every port pinned with a legal I/O standard | met | `make pins`: 99 port bits pinned and legal, seven bad plans rejected |
| Per-column mask-test counters within a tenth more logic | met (release 1.0) | 533/469 LUTs, `doc/mask_test.rst` |
| Planted faults caught by CI | met | 6 of 6 rows caught in the clean-checkout runs of 125eb71 and bdef49b (`runs/faults/planted.rst`, `runs/ci/clean_checkout.rst`) |
| Bitstream packs | met | ecppack wrote the bitstreams of the seven runs of the release run of a8ebcd3 that met timing; `make pack` packs both images in CI |
| CI within twenty minutes | open | The CI run of e6f5af1 passed in 2,188 s; a clean-checkout run of 52da6b4 with nothing beside it passed in 39 min 58 s; on release 1.3 the clean-checkout run of 0f23103 passed in 22 min 22 s (`runs/ci/clean_checkout.rst`, known issue 18) |

## Known issues

Each item is open and gives its reason. Closed items are in the run records
of their release (`runs/flow/`, `runs/sim/`, `runs/ci/clean_checkout.rst`,
`runs/faults/planted.rst`).

1. **Image A seed 4 misses cap_clk[0] in the release run.** In the release
   run of a8ebcd3 it reached 160.00 MHz, which nextpnr reports as a
   failure at 160 MHz, and wrote no bitstream; the committed seed and two
   other seeds of image A and all four of image B met every clock. The
   path ran from padding[99] at row 73 of the retimer area through the
   padding multiplexer to word at row 17 (4.50 ns of route and two LUTs);
   the shell's placement is locked, its routes are not. The other runs'
   worst cap_clk[0] paths were that one and the hop of group_phase from the
   left band to its copy beside the receiver (5.59 ns of route, no logic).
   One fix was laid out: e55eb66 named the multiplexer so that the
   floorplan kept it beside the padding chain. Its release run met every
   clock in all eight runs, with less margin (cap_clk[0] 161.68 to 166.28
   MHz, bit_clk 162.47 to 170.82 MHz), but exceeded the retimer bound by
   12 ps in image A seed 3 and failed three trim map starts in image A seed
   4, so it was reverted (`runs/flow/release_1_4.rst`). A second fix locked
   the routes of the shell's own nets too (5da6aa3 to e6dda81): every net
   of the capture and retimer areas and every shell net routed longer than
   1 ns, from the designated run, whose figures it repeated. Its release
   runs were stopped: with router1, nextpnr's default, some runs made no
   progress for 22 to 30 minutes (the router1 source rips up a conflicting
   net whatever its binding strength), while the image B runs that ended
   kept every locked route and met cap_clk[0] at 164.47 to 167.11 MHz;
   with router2, every run failed on a shell arc whose LUT input the lock's
   permuted inputs had taken. It was taken out in 38c0a90. A register stage
   on the group_phase hop and after the padding multiplexer, which is an
   RTL change and a new layout, was not tried.
2. **The retimer's drift term is assumed.** A fresh bit clock phase
   reading is within two codes at the worst trim offsets, so the retimer
   keeps 3/16 of a cycle (1.17 ns) of tap margin, and the bound of the
   routed difference is 1.02 ns after 0.15 ns of assumed drift. The routed
   difference now meets it: each tap and each phase converter cell takes a
   copy of the word or toggle from the tile beside it, and the release run
   of a8ebcd3 gave 0.721 to 0.900 ns (1.489 ns on 4179fa0). The phase is
   measured only when frame lock is gained, so nothing in the design keeps
   the drift between two measurements within 0.15 ns, while the budget
   assumes 1 ns of ADC delay drift over temperature. A measurement while
   running is not built.
3. **Pad figures are partly assumed.** Every SDRAM and USB pad path meets
   its budget in every run of the release run of a8ebcd3. The read data is
   captured by fabric registers on sdram_read_clk, because an I/O cell has
   one clock for its input and output registers; their routes took 1.175
   to 2.029 ns in the designated run of 26cb4dd, and the read clock is set
   at 19 steps (2.969 ns), the middle of the phases that met both checks on
   4179fa0, with the simulation's read delay (3.3 ns) taking the middle of
   those routes. The part timings, the traces and their mismatch are
   assumed. nextpnr gives the global clock networks no delay, so the USB
   input hold is judged against the budget's assumed 2.5 ns insertion of
   usb_clk, and the SDRAM checks take 0.3 ns of assumed skew between the
   two SDRAM clock networks.
4. **Converter readings far from the calibrated offset.** Besides the
   two-code bit clock reading of item 2, the padding is right only for true
   delays at least two codes inside the unwrap window where the reading can
   be two codes off. A transcription of the trigger converter's decode
   shows that at m = 7 to 11 (trim offsets of about 25 to 65) some late
   PLL B cells sample in the next capture period, so an edge in the first
   1/16 to 5/16 of a period can be reported with the coarse time of the
   period before and a code of 12 to 14. The engine retrims away from such
   offsets, but a table cannot represent these edges. This was found in the
   model only, not run in the RTL, and is not mended.
5. **The trim map can hold 1.7 ns starts inside the range of a reference
   code read at a code boundary.** The release run of a8ebcd3 passed the
   trim map on all eight runs, but the reverted layout of e55eb66 failed
   three 1.7 ns starts of image A seed 4 at nextpnr's minimum figures
   (trim indices 0, 157 and 158, inside the range of reference code 8,
   held without a table after 400 rounds). The mechanism is that of
   release 1.3. In the release run of 2867457 every clock, hold and crossing bound is met, the group
   phase measurement gives a code at every trim index and `model.selfcal`
   passes 64 of 64, but the trim map fails 11 of 2,560 starts at 1.7 ns,
   all at nextpnr's minimum figures (`runs/flow/release_1_3.rst`). There
   the trim nearest the calibrated offset reads m = 6 or 7, and m = 6 alone
   is read about a bin early of it, so with 6 as the reference the full rule
   is in force at starts 250 to 550 ps early. Their first round passes with
   the sweep condition; the granted sweep steps to trims where m can read 7
   and the PLL A rule holds the 1.7 ns rounds, returns to the start, and
   with no grant left every later round is held. A model probe that retrims
   by the edge difference in that case still failed 6 starts; no fix is in
   the RTL. Three earlier closing attempts of this release were each missed
   on another target and fixed: dead trim indices of the group phase
   measurement on the routes of cceb794 (fixed by widening the toggles'
   arcs, review row BB, after two boxes for the toggles and samplers failed),
   and the designated-run misses of review rows AW to BA and BC to BD.
6. **Tap retimer margins and the group phase.** The tap hop passes rule C
   at all 160 trim offsets in the routed runs, but its margins are well
   below the design's quarter period, and m is read through the routed
   toggle paths, so the bound of m against the clock edges holds only in
   simulation. That every code of the widened arcs lies in the window that
   rule C judges is checked by the trim map on the routed paths, not
   proven. Metastable samples are not simulated. For about three cycles
   after a PLL B lock loss a converter can still report a hit; the health
   unit halts acquisition on that loss.
7. **Clock arrival at the capture cells is assumed.** nextpnr gives the
   global clock network no delay, so the in-group spread (20 ps budget),
   the two groups' routes to the top DCC row and the spines are assumed in
   `model.capture`, `model.selfcal` and the trim map. The engine removes the
   group offset whatever its cause, but not an in-group spread.
8. **Self-calibration needs uncorrelated triggers.** Triggers locked to the
   sample clock hold every round, so the board keeps its last trim and table
   and does not follow drift. A locked trigger with about 115 to 800 ps rms
   of jitter can spend a grant on a sweep that returns to its start. k 16
   (the default) or more is needed for continuous operation
   (`doc/calibration.rst`).
9. **Short and fast trigger pulses.** The full hit rule needs a valid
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
10. **Training.** A re-arm through the training fault is outside the 1 ms
   target (1,858.9 us after the lock returned in `rearm/rearm_frame_lane_a` on 38af29e and on d2704b5), and `make sim-rearm` lists it as a miss. A frame
   that returns more than about 428 us after the bit clock ends in the
   fault. The fault interval is counted in bit clock cycles and is 1 ms only
   at 160 MHz. A data lane whose offset from its frame lane would take it
   past an end of the DELAYF line is clamped and reported; the pin plan
   keeps every data lane within 0.4 bit of its frame lane. The ADC is
   assumed to ignore an SPI transfer cut by a core reset.
11. **Device behaviour assumed for the trim and the locks.** The dynamic
   phase port timing, the static phases after a PLL reset, the PLL lock
   times (100 us each in the re-arm runs) and the PLL alignment are taken
   from public example designs or assumed, not measured.
12. **Hold and crossings are judged by the project's own tool.** nextpnr
   0.11 reports no hold and times no path between clock nets;
   `flow/check_hold.py` does both from the SDF, with the flip-flop hold time
   and the RAM clock-to-output arc taken from the Trellis database as
   assumed figures.
13. **Fabric references.** ref_160 and ref_90 drive only PLL pins and stay on
   the fabric, with PLL A's CLKOP to PLL C; the design uses 14 of the 16
   globals. The three routes are locked and compared between the images.
14. **Answer code 6 is also given to a write refused by a shell unit during
    its reset grace period,** because the bus cannot tell the two apart.
15. **Netlist runs.** The board wrapper of `make sim-netlist` repeats the
    SDRAM delay figures of ets_sdram and reads the SDRAM data enables from
    the tristate registers inside the netlist, and the netlist's pad cells
    are simulated by a model of the testbench (`ETS_NETLIST_IO`), not by
    yosys's TRELLIS_IO model, which Verilator rejects on bidirectional
    pads. The DP16KD model's row layout and
    initial content order are assumed; every RAM of the design starts at
    zero.
16. **Assumed figures.** ADC pipeline latency of 16 cycles, DELAYF step of
    25 ps, SDRAM part timings, USB and SPI pad timing and the PLL figures of
    item 7 are assumed and marked so in the documents.
17. **Test limits.** The top-level calibration cases check registers, tables
    within 8/256 of their code centres and every frame against the table of
    its generation, not each round's histogram. The routed-cell cases
    compare the frames after the first table only and run at k 8 in CI. The
    calibration check allows one spoiled round per change of m or of the
    rule after the epoch, not only the rounds in progress at each. The
    expander takes the last CAL_REFERENCE that a case writes for the host
    histogram lines. `make sim-4state` holds usb_txe_n high, so the link
    framing registers without reset are shown defined only by
    `tests/unit/host`. TRIG_DECLINED cannot be made non-zero from the ports,
    so `run_counters_a` and `_b` check only that it reads 0. On a forced usb
    reset the host model drops the packet in progress, and the reset cases
    place the reset between packets; only `usb_clock_cut_a` and `_b` cut a
    packet. `cal_sweep_stop_a` runs in image A only, and
    `cal_far_trim_latency_a` and `_b` retrim to n = 50 only, accepting a
    delay of 263 or 264.
18. **CI takes longer than twenty minutes.** The CI run of e6f5af1 passed
    in 2,188 s (36 min 28 s); that of 125eb71 had exited 2 after 2,032 s
    because `tb_hist` did not build (mended in 8da9dc1). A clean-checkout
    run of 52da6b4 on this machine with nothing beside it passed in 39 min
    58 s: its cases summed 20,922 s over twelve jobs, about 2.8 times their
    recorded times, with every stage of `make test` on the same fifteen
    cores. Clean-checkout runs of 125eb71 and bdef49b, loaded by layout and
    simulation runs, took 41 min 40 s and 55 min 30 s and stopped three to
    nine long cases at the 900 s wall-clock limit. The clean-checkout run of
    1856c34 took 21 min 45 s with one simulation beside it, and that of
    0f23103 22 min 22 s on an idle machine. The planted faults now start
    with the cases and build their testbench at -O1, so they no longer end
    after the cases; starting synthesis beside the cases too made the cases
    end later, and that ordering was taken back. The cases (7,096 s of case
    time over twelve jobs) share fifteen cores with the unit suites (1,743
    CPU seconds), the three testbench builds (1,236) and the fault builds,
    synthesis and pytest, which were not measured (`runs/ci/clean_checkout.rst`).
19. **Link and counter weaknesses of the mends.** A frame whose descriptor
    sat in the ring's output FIFO when usb_rst came is not sent; it stays in
    the ring, readable with RING_READ, and is not counted in
    RING_STATUS[31:16]. A rise of run within about three core cycles after a
    capture reset ends is lost by the trigger counters' clear, because the
    source side of its synchronizer leaves reset later; that window lies
    inside a recovery, where host writes are refused, and is not tested. The
    200 ns between the last edge and the write of run, which the
    specification gives for the count identity, was chosen and not derived
    from a run.
20. **Synthesis shares the tap select registers of the three phase
    converters.** The registers that `tap_for(group_phase)` sets in each
    converter (`rtl/shell/tdc.sv`) are alike in the two trigger converters
    and the bit clock phase converter, and their resets are one net, so
    yosys keeps one copy, which carries the bit clock converter's name. The
    floorplan puts that name in the retimer area, so the copies that drive
    the padding multiplexers and tap clears of both trigger converters sit
    at (118,57) and (118,59), and their routes to them took up to 5.22 ns in image A seed
    4 of the release run of a8ebcd3 (netlist of 26cb4dd, read by hand).
    These paths met cap_clk[0] in every run, but they are among the long
    routes that the seeds' margins depend on, and the comment in `tdc.sv`
    that the converter's own reset keeps them apart is not borne out by the
    netlist. A synthesis of the shell with the keep attribute on
    `tap_select`, `pad` and `idle_tap` of `tdc.sv` (run by hand, not
    committed) kept the bit clock converter's copies apart: no flip-flop
    is shared between it and the trigger converters, and the shell has
    28,588 cells against 28,551. Not
    mended, because it changes the shell netlist and needs a new layout.
