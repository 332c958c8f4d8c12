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
| `model/` | bit-exact Python model, case expander, bank schedule check, capture timing model |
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

