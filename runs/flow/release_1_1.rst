Release 1.1 attempt: the locked pair at full size
=================================================

``make full FLOW_JOBS=8`` was run in a fresh clone of commit fc69082 under
/var/cache/monmouth-ets with build/ empty. It synthesized the shell once and
both cores, placed and routed image A and image B on seeds 1 (committed), 2,
3 and 4 with the committed shell locks, packed each bitstream, and ran
``flow/group_offset.py``, ``flow/check_runs.py`` (with
``flow/check_hold.py`` on every run), ``model.capture`` and
``model.selfcal``. It exited 2 after 42 min 52 s, with top-level simulations
and the full-length recovery runs going at the same time. The release is not
closed: the capture group crossings exceed their bound in all eight runs, and
B 2 misses cap_clk[0].

Designated runs
---------------

The locks come from the third designated run of ``make locks`` (image A,
seed 1, unlocked) on the release 1.1 RTL. The first two failed in nextpnr's
own timing, and each cause was fixed before the next (review rows AJ and AK):

===== ========== ======= ======== ====================================================
Run   cap_clk[0] bit_clk core_clk Cause of the worst path
===== ========== ======= ======== ====================================================
1     133.26     149.63  94.38    a reset synchronizer shared by yosys between FIFOs
                                  drove a full flag across the die; 31-to-one lane pick
2     150.40     142.69  100.61   cap_rst from the health unit into the converters'
                                  resets (5.97 ns of route); frame lane by division
3     168.46     171.70  89.50    met; locks and trim made from it
===== ========== ======= ======== ====================================================

A run before these stalled in the placer's legaliser on a block RAM that had
no site in its area (row AJ). The area check that now refuses such a
floorplan before placement was seen to fail on a copy of the floorplan that
sends the ring's block RAMs to the top band::

    RuntimeError: shell_top holds 3 DP16KD cells and has 0 sites

The locks hold 28,571 shell cells, 1,040 carry feed cells, the data port of
every shell flip-flop, and 20 nets. The trim of the designated run is
TRIM_C 19, TRIM_D 3, residual +5.7 ps.

Resources
---------

============ ======= ======= ======= ======= ===========
Cell         A 1.0   A 1.1   B 1.0   B 1.1   Device
============ ======= ======= ======= ======= ===========
TRELLIS_COMB 38,351  45,255  36,854  43,787  83,640
TRELLIS_FF   38,862  42,143  27,934  31,215  83,640
TRELLIS_RAMW 154     167     154     167     10,455
DP16KD       144     144     139     139     208
MULT18X18D   8       8       8       8       156
============ ======= ======= ======= ======= ===========

The shell is the same netlist in both images. The calibration engine alone
takes 904 LUT4, 272 CCU2C and 844 flip-flops (yosys synth_ecp5 of
ets_cal_engine), the trigger unit grew from 2,563 to 4,326 LUT4 and from
3,030 to 3,604 flip-flops with the round histograms and the tables on
core_clk, the receiver from 1,491 to 3,541 LUT4 with per-lane training, and
the health unit from 487 to 937 LUT4 with the lock time-out and the larger
store (out-of-context yosys figures from the units' own runs).

Timing
------

Routed Fmax in MHz:

====== ======== ========== ======= ========= ========== ======= =======
Run    core_clk cap_clk[0] bit_clk sdram_clk read clock usb_clk ref_clk
target 80       160        160     133.33    133.33     60      25
====== ======== ========== ======= ========= ========== ======= =======
A 1    88.36    162.02     171.85  166.11    270.56     104.60  91.43
A 2    87.72    162.05     169.29  166.11    249.38     104.83  94.23
A 3    89.43    169.55     171.76  166.11    273.75     104.48  93.51
A 4    89.15    168.46     169.46  169.95    273.90     104.52  93.39
B 1    88.50    168.15     170.10  166.11    270.42     104.57  89.18
B 2    89.00    153.80     171.64  166.11    261.51     104.77  92.51
B 3    88.85    172.62     170.42  166.11    271.22     104.83  91.84
B 4    90.13    172.38     169.29  169.95    254.07     104.81  93.38
====== ======== ========== ======= ========= ========== ======= =======

B 2 misses cap_clk[0] on the round logic of the histogram (from the round
request synchronizer through the first-half compare, five LUT levels and
5.0 ns of route), and ecppack wrote no bitstream for it. Every other run
meets every clock, but with less margin than release 1.0 (worst ratio 1.013
against 1.168). The worst hold slack is 0.359 ns in every run.

Crossings
---------

``flow/check_hold.py`` found every crossing within its bound, the new
calibration, training and health crossings included, except the capture
group retiming of rule C, which fails identically in all eight runs because
it lies inside the locked shell:

=========== ========== ===================================== ======== ========
From        To         Worst path                            Delay    Bound
=========== ========== ===================================== ======== ========
cap_clk[4]  cap_clk[0] tdc[0] cell 12 to its late register    3.221 ns 3.125 ns
cap_clk[5]  cap_clk[0] bit clock converter cell 13 to late    3.225 ns 3.125 ns
cap_clk[6]  cap_clk[0] tdc[0] cell 14 to its late register    3.503 ns 3.125 ns
cap_clk[7]  cap_clk[0] tdc[1] cell 7 to its early register    3.422 ns 3.125 ns
=========== ========== ===================================== ======== ========

In release 1.0 the worst of these was 2.735 ns. The retiming registers are
placed by the designated run, not fixed, and the converters' new neighbours
in the left band (round histograms and their read-out multiplexer) pushed
them further from the capture cells. The bound is the project's uniform
half-period rule. The window that each of these cells actually has before
its retiming edge is longer (cell 12 about 4.69 ns, cell 14 about 3.9 ns,
cell 7 about 3.52 ns, less setup and the clock arrival difference), so the
paths may have a small positive margin, but that finer rule has not been
adopted or checked, and the failure stands. The fix is to fix the retiming
registers beside their cells in the floorplan, as the capture cells are, and
to move the round logic out of the converters' tiles, then make the locks
again; there was no time for another designated run and release run.

The shell in both images
------------------------

``flow/check_runs.py`` compared the committed runs of the two images and
reported no difference: every shell cell and carry feed cell on the same bel,
the 20 locked nets on the same wires and pips, each of the 14 buffered clocks
on the same DCC and global network, no shell cell in the core area.

Capture timing and self-calibration
-----------------------------------

``model.capture`` with the designated trim passed all 23 checks: DNL -0.068
bin worst with the assumed 20 ps clock spread, data spread 10.0 and 5.0 ps,
data and clock match 0 ps, INL with the other image's table 0.020 bin.
``model.selfcal`` converged in all 64 cases (``runs/model/self_cal_1_1.rst``).
``flow/group_offset.py`` gives +5.7 ps at the designated trim in every run.

Placement pictures: ``placement_1_1_a.png`` and ``placement_1_1_b.png``
(shell in blue, core in orange).
