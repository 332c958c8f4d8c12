Planted faults
==============

``faults/plant.py draw`` drew one row from each of ``rtl/core/merger.sv``,
``rtl/core/sequencer.sv``, ``rtl/shell/tdc.sv`` and ``constraints/ets.lpf``
(seeds 11 to 14), and the table was committed (4304068) before the first run.
Each row is planted in a scratch copy of the tree and its check must fail.

First run (``python3 faults/plant.py run --jobs 4``, 2 min 25 s)::

    fault 1: rtl/core/merger.sv:215 relational: sub_end   <= row_update && (read_phase_3 & first_mask) != first_mask;
    fault 1: caught by 'make unit-merge' (exit 2)
    fault 2: rtl/core/sequencer.sv:138 arithmetic: line_write <= line_write - 1'b1;
    fault 2: NOT caught by 'make unit-acquire' (exit 0)
    fault 3: rtl/shell/tdc.sv:52 constant: always_ff @(negedge cap_clk[1]) late  <= \cell [15:9];
    fault 3: NOT caught by 'make unit-capture' (exit 0)
    fault 4: constraints/ets.lpf:68 iotype: IOBUF PORT "adc_data[23]" IO_TYPE=LVCMOS25;
    fault 4: caught by 'make pins' (exit 2)
    2 passed, 2 failed

Row 2 makes the delay line's write pointer run backwards, so the stream is
delayed by two cycles instead of 512. The acquire unit testbench starts its
windows close to their triggers and still passed. The row's check became the
top-level smoke run (``make sim-smoke``, smoke_a and basic_a, PRETRIGGER 64),
which catches it: every window that starts before its trigger is declined and
no frame arrives.

Row 3 moves the retiming of cells 9 to 15 to the falling edge of cap_clk[1].
Those cells change on the falling edges of cap_clk[1] to cap_clk[7], so in
simulation ``late`` takes the value of the previous period on either edge and
no simulation can tell the two apart. It is listed as equivalent. In hardware
it removes the retiming margin of cell 9, which only the routed crossing check
(``flow/check_hold.py``) can see. Row 5 was drawn from the same file in its
place (seed 15)::

    fault 5: rtl/shell/tdc.sv:58 constant: last_sample <= meta_second[16];
    fault 5: caught by 'make sim-smoke' (exit 2)

With rows 2 and 5 on the smoke run, every row that is not equivalent is
caught. The weakness that row 2 showed in the acquire unit testbench is listed
in the known issues.

Later rows and runs
-------------------

Row 6 plants the fault of row 3 against ``make unit-retime``, and
``cal_offset_sign_a``, which compares both converters' histograms of 8,192
edges with the converter model, joined ``make sim-smoke``, after which row 3
is caught there too. In the clean-checkout CI run of 4eba2ef (release 1.3
RTL) every row was caught::

    fault 1: caught by 'make unit-merge' (exit 2)
    fault 2: caught by 'make unit-acquire' (exit 2)
    fault 3: caught by 'make sim-smoke' (exit 2)
    fault 4: caught by 'make pins' (exit 2)
    fault 5: caught by 'make sim-smoke' (exit 2)
    fault 6: caught by 'make unit-retime' (exit 2)
    6 passed, 0 failed

The CI runs of 1deb435 (release 1.2), 2b4a8d4 (RTL of c97e288), 1856c34 and
0f23103 (RTL of 38af29e, the smoke rows' testbench built at -O1) gave the
same six lines.

