Power-up sweep at k 16
======================

``tests/cases/full/cal_power_up_sweep_a.case`` starts a board that the host
never configures with group b 410 ps late from trim 0, which empties codes 7
and 15, so the power-up grant starts a sweep at the default k of 16 once
uncorrelated edges arrive on both inputs. The longest sweep takes 46 rounds
of 2^16 edges and then the formula and table rounds, about 3.15 M edges. The
case as first committed sent 1.3 M edges per input and waited 32 ms, which
could not reach the table round after such a sweep. It now sends 3.4 M
edges per input, 25 ns apart on average (85 ms), and waits 90 ms for the
table (commit 1ad0784).

Runs
----

Each run was started in the background beside other work and ran alone in
its own build folder.

============================ =========== ======== ======= ======== ========== =========
RTL                          Table at    Retrims  Trim    Group b  Edges sent Wall time
                                                          residual
============================ =========== ======== ======= ======== ========== =========
1ad0784 (release 1.1)        36.50 ms    15       0x223   19.4 ps  2,914,434  4,904 s
475d6a9 (tap retimer, first  50.44 ms    15       0x223   19.4 ps  4,030,268  6,131 s
histogram rule)
============================ =========== ======== ======= ======== ========== =========

Both passed their testbench checks (CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS,
CLOCK_TRIM and the group residual at cap_clk[0] and cap_clk[4])::

    [36494942397000] register 0x0006 [4 +: 1] reached 1
    [36502446582000] group b 19.4 ps off its nominal phase (limit 40.0 ps)
    PASS cal_power_up_sweep_a: 0 frames, 0 columns checked, 2914434 triggers sent

    [50442859349000] register 0x0006 [4 +: 1] reached 1
    [50450365332000] group b 19.4 ps off its nominal phase (limit 40.0 ps)
    PASS cal_power_up_sweep_a: 0 frames, 0 columns checked, 4030268 triggers sent

The second run's calibration check (``tests/tb/check_cal.py``) could not
start at the end of the run, because the folder it was started from had been
removed meanwhile. It was run afterwards by hand from a checkout of 475d6a9
on the same output folder and passed (``PASS check_cal``). The case arms no
acquisition, so that check sees no event and no frame.

On the tap retimer the table came 14 ms later than on release 1.1. The
sweep ends at the same trim. The case does not record the rounds per step,
so the cause of the later table (held rounds after the gated phase
measurement of each step, or the histogram rule) was not established.

On the release RTL (d21e277, final histogram rule) the case ran in ``make
sim-full``: the table came at 50.44 ms after 15 retrims, CLOCK_TRIM 0x223,
group b 19.4 ps off, calibration check passed, 7,035.9 s of wall time
(``runs/sim/release_1_2_cases.rst``).

On the RTL of 45376ac (round flags from down counters, release commit
ebaf912) the case ran again in ``make sim-full``: the table came at 50.44 ms
after 15 retrims, group b 19.4 ps off, calibration check passed, 6,951.9 s of
wall time (``runs/sim/release_1_2_cases.rst``).
