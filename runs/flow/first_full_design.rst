First pass of the full design
=============================

``make synth`` built the shell once and both images from the committed RTL
in 8 min 24 s on one core. The shell netlist check and the PLL phase check
passed::

    PASS build/flow/A/ets_top.json: all 16201 shell cells present with their type and parameters
    PASS build/flow/B/ets_top.json: all 16201 shell cells present with their type and parameters
    PASS 16 sampling phases, 0 to 337.5 degrees in steps of 22.5

The RTL changed while the runs went on, and later builds of the same flow
held 16,777 shell cells. The figures below are from that later netlist.

=================== ======== ======== ========
Cells (yosys)       Shell    Image A  Image B
=================== ======== ======== ========
LUT4                6,678    26,578   25,478
CCU2C               1,506    4,619    4,453
TRELLIS_DPR16X4     144      149      149
TRELLIS_FF          8,352    38,633   27,705
DP16KD              3        144      139
MULT18X18D          0        8        8
=================== ======== ======== ========

Packing
-------

``make pack`` stops on the SDRAM controller::

    ERROR: Failed to pack flipflop 'shell.sdram.dq_enable_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

One output enable flip-flop serves all 16 data pins, so it cannot sit in the
16 I/O cells. With that attribute removed from a scratch copy of the netlist,
packing stopped on the next one::

    ERROR: IOLOGIC 'sdram_dq[9]$tr_io$IOL' has conflicting clocks 'shell.sdram_clock' and 'shell.sdram_read_clock'

An ECP5 I/O cell has one clock, and the data pins ask for an output register
on sdram_clk and an input register on the shifted read clock. With every
``syn_useioff`` of the SDRAM controller removed from the scratch copy, both
images packed.

=================== ========= =========
nextpnr pack        Image A   Image B
=================== ========= =========
TRELLIS_COMB        39,008    37,604
TRELLIS_FF          38,196    27,687
DP16KD              144       139
MULT18X18D          8         8
DCCA                14        14
TRELLIS_IO          99        99
=================== ========= =========

nextpnr derived all eight capture clocks, ref_90, core_clk and both SDRAM
clocks from the PLL parameters, and promoted 14 clock nets to globals, the
eight capture clocks among them. ref_90 stays on the fabric.

Place and route
---------------

A designated run of image A (seed 1, no locks) was started on the scratch
netlist under a 25 minute limit. The static placer legalised 49,279 cells
(HPWL 375,894 after legalisation), and the annealing refinement that follows
it moved slowly, about two iterations a minute (wirelength 374,299 at the
first iteration and 315,181 at the 45th). The router started on 172,380
arcs and was stopped by the limit at 162,035 arcs remaining, so no timing,
capture delay or lock file came out of it.

The global router placed only 10 of the 14 promoted clocks::

    Info:     routing clock net $glbnet$shell.cap_clk[7] using global 0
    ...
    Info:     routing clock net $glbnet$adc_bit_clk[0]$TRELLIS_IO_IN using global 9

core_clk, cap_clk[0], sdram_clock and ref_clk also drive block RAM clock
pins, which nextpnr only allows on globals 0 to 7, and those had already gone
to pure clock nets. The four nets were left to the fabric router, which
accounts for much of the routing load. The capture cell binding also logged
the validity error of the stand-in at tile X2/Y33.

Not done
--------

No routed image, no bitstream, no capture delays and no lock files exist for
the full design. Hold was not checked, and image B was not placed.
