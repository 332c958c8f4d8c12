Smoke test on the synthesized netlists
======================================

``make sim-netlist`` runs the smoke case of the top-level testbench on the
netlist that ``make synth`` writes for each image, with the hardware default
settle, SDRAM start-up and training times. On the netlist of commit 021844c
image A ran 3 ms of simulated time with no frame and timed out.

Cause
-----

Monitors on that netlist showed the bring-up working to the end: PLL lock,
reset release, SDRAM start-up, lane training and arming were done by 335 us
and the settings were written by 340 us. Every one of the four triggers was
then declined, no merge ran, and the run reached 6.5 ms without a frame. The
RTL run of the same case accepts all four and delivers the frame 132 us after
the epoch.

The installed cell library's ``ecp5/cells_sim.v`` declares DP16KD as an
empty black box, so the 144 block RAM outputs of the netlist were undriven.
The netlist is now read with the library's common cells only, and
``sim/primitives/DP16KD.sv`` models the three ways synthesis uses the block
RAM here (36/36 and 18/18 two-port, 4-bit single port). Its own testbench
(``sim/primitives/test/dp16kd_tb.sv``) runs first and was seen to fail on a
deliberately broken model.

With the RAMs modelled the frame arrived at 472 us, shifted by one word. The
RTL adds the SDRAM pad and board delays of ``runs/memory/sdram_budget.rst``
(3.7 ns out, 3.4 ns clock, 1.5 ns in) only in the simulation branch of
ets_sdram, and the read capture edge is placed for that delayed window.
``tests/tb/netlist_board.sv`` wraps the netlist and applies the same
figures. The trim of the older clocking and unknown initial state played no
part: the payload matched the model on the old netlist, and every
TRELLIS_FF starts at its reset value.

Results
-------

============================================ ========== ========= ============
Netlists                                     Case       Simulated Result
============================================ ========== ========= ============
commit 021844c (no ADC_CONTROL[2])           smoke_a    516 us    pass, 119 s
commit 021844c                               smoke_b    stopped   FAIL
tree of 20:08, before d49707c                smoke_a    526 us    pass, 112 s
tree of 20:08, before d49707c                smoke_b    506 us    pass, 103 s
commit 75b7a8f (RTL of release 1.0)          smoke_a    1 frame   pass, 99 s
commit 75b7a8f (RTL of release 1.0)          smoke_b    1 frame   pass, 94 s
commit 6ed15e0 (RTL of 0d498b5, release 1.1) smoke_a    1 frame   pass, 113 s
commit 6ed15e0 (RTL of 0d498b5, release 1.1) smoke_b    1 frame   pass, 106 s
============================================ ========== ========= ============

The pair of 75b7a8f ran on the netlists of ``make synth`` at commit 75b7a8f
(``make -j2 sim-netlist``, 33 min 43 s in all): 512 and 256 columns were
checked against the model, four triggers each.

smoke_b failed on the old netlist with "register 0x0014 reads 0x00000000,
expected 0x00000004", because ADC_CONTROL[2] was added after that netlist
was made. The build of both netlist simulations took about 44 minutes under
a machine load of 25 to 40, almost all of it C++ compilation. A run over
the time limit (3 ms simulated, one hour of wall time) fails.

Not checked
-----------

``make sim-netlist`` does not synthesize; it tests the netlists in
``build/flow``. The wrapper repeats the delay figures of ets_sdram and reads
the netlist's ``shell.sdram.dq_out_q`` and ``dq_enable_q``. The RAM model's
36-bit row layout and initial-content order are assumed, and every RAM of the
design starts at zero, so only the write and read paths are exercised.

Release 1.1
-----------

``make sim-netlist`` now synthesizes the checkout it runs in before it
builds the netlist testbenches. On an earlier tree (release 1.0 RTL with the
new testbench) it synthesized and passed smoke_a and smoke_b in 51 min 18 s
all told. On the RTL of commit fc69082 it was started and had built the
image A netlist testbench and was building image B's after about 40 minutes,
with other runs sharing the machine, when the work was landed, so it gave
no result for that commit.

On the release RTL (commit 6ed15e0, whose RTL is that of 0d498b5) ``make
sim-netlist`` synthesized both images, built both netlist testbenches and
passed smoke_a (512 columns) and smoke_b (256 columns), four triggers each,
in 35 min 31 s all told, with the release place and route sharing the
machine. ``make sim-4state`` on the same RTL passed: 500 samples of 21
control outputs after reset, none unknown.
