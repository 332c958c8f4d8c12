Design review
=============

The architecture was checked against the specification before design work,
by working concrete cases through it and recomputing its budgets. Rows 1 to
9 are the faults found then. Rows A to D come from a second reading of the
architecture, rows E to G were found while the interfaces were fixed, and
rows H to O were found while the units, the testbench and the flow were
built. Rows S to W come from a reading of the full-size runs, rows X
to AE from a review of the capture clock chain by a reader who had no part
in it, made before its RTL was written, and rows AF and AG from the first
release attempt. Rows 10 to 22 come from a reading of the release 1.1 plan
(self-calibration, per-lane training and the lock time-out) by a reader with
no part in it, and rows AH to AL from the model-level proof and the first
place and route of release 1.1. Rows 23 to 33 come from a reading of the
release 1.2 plan (bring-up at any group offset, training that fails its
pattern check) by a reader with no part in it, and rows AM to AP from the
trim map on the routed retiming and the first routed runs of release 1.2.
Rows 34 to 38 come from a reading of the release 1.3 plan (histograms on
short and fast trigger pulses, training faults that the host can see) by a
reader with no part in it, and rows AT to AX from the routed toggle paths,
the derivations and the integration, designated and release runs of release
1.3.
Every row has a fix in the design, and a row whose test or run has not been
done says so. A test named here is a case in
``tests/cases/``, a pytest test in ``tests/``, a Murphi model in ``formal/``
or a check in ``flow/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - PLL B referenced to cap_clk[0] repeats 0 deg on its fed-back output,
       so 157.5 and 337.5 deg are never sampled and two bins are 781 ps wide
       (DNL +1.0).
     - serious
     - PLL D makes a 90 deg reference from cap_clk[0], and PLL B's outputs
       are 90 to 157.5 deg. The group offset is trimmed by site and route
       choice.
     - ``flow/check_pll.py``, which lists the 16 sampling phases from the
       instantiated PLL settings and rejects ``pll_b_from_cap_clk0.json``.
       ``test_model_capture.py`` (bad_dnl cases) shows that a misplaced
       PLL B group fails the DNL limit.
   * - 2
     - With selection and holdoff behind the event FIFO, the unselected
       input toggling at 100 MHz fills it (100 M/s in, 80 M/s out) and
       qualified triggers are lost uncounted.
     - serious
     - Selection, arming and a holdoff of at least 4 capture cycles act in
       cap_clk[0] before the FIFO, so at most 40 M/s enter. Suppressed edges
       and refusals are counted.
     - ``toggle_a.case``, ``toggle_b.case``,
       ``test_model_expand.py::test_toggle_counts_add_up``,
       ``test_holdoff_boundary_and_selection``
   * - 3
     - A slot freed after its last sample still writes for up to P + 3
       cycles. A third window opened in that tail with skew 0 shares its
       banks and updates are lost.
     - serious
     - A slot is busy until its last write, and a new window's skew is
       chosen against every window still writing.
     - ``slot_reuse_a.case``, ``slot_reuse_b.case``,
       ``test_model_schedule.py::test_weakened_rule_is_caught``,
       ``formal/pipeline.m`` (planted fault reuse)
   * - 4
     - With D = P the second window reads a word on the edge of the first
       window's write and gets the old record.
     - moderate
     - P is counted from read to visible write (4), and the skew of 0 to
       P + 4 gives D > P.
     - ``test_model_schedule.py::test_distance_equal_to_latency_is_covered``,
       ``formal/pipeline.m`` (planted fault skew_p2)
   * - 5
     - A buffer kept accepting after its count while the frame interval ran
       (2,000,000 triggers in 2 s at 1 M/s), so counts and sums wrap.
     - serious
     - After TRIGGER_COUNT (at most 65,535) each trigger is declined and
       counted until the swap, also while the swap waits for the merger.
     - ``count_interval_a.case``, ``count_interval_b.case``,
       ``test_model_binning.py::test_full_scale_count_limit_does_not_wrap``
   * - 6
     - A one-RAM reciprocal for the mean overflows 12.4 at full scale
       (4,095 x 8,195 / 8,192 = 4,096.44) and is off by up to 2 codes
       elsewhere.
     - serious
     - The mean is the exactly rounded quotient from a 16-step divider.
     - ``test_model_binning.py::test_mean_at_edge_counts``,
       ``test_mean_rounding``, ``test_mean_between_minimum_and_maximum``,
       and the ets_merger assertion in every testbench run
   * - 7
     - A core-only reset strands the outstanding register request and the
       link hangs. A USB-only reset leaves a stale response in the crossing.
     - serious
     - Both sides of a crossing reset together. An outstanding request is
       answered with error code 3 when core_rst is asserted. Health
       registers are served on usb_clk.
     - ``reset_core_a.case``, ``reset_core_b.case``, ``reset_usb_a.case``,
       ``reset_usb_b.case``
   * - 8
     - Bank 8 has 13 pins, all shared with configuration, against 14
       assigned, and the flash pins are not free.
     - moderate
     - SPI and control pins are spread over the non-flash pins of bank 8 and
       spare pins of banks 0 and 1.
     - ``flow/check_pins.py``, which rejects ``pins_flash_pin.lpf`` and the
       other ``pins_*.lpf`` cases
   * - 9
     - Histogram and table took three RAM port cycles per event with the
       host on the other port, so calibration ran at 53 M events/s at most.
     - moderate
     - Histogram and table are kept in logic and take one event per capture
       cycle.
     - ``calibration_a.case``, ``calibration_b.case``
   * - A
     - After a lock loss the domain resets erase the host-loaded calibration
       tables and settings, and recovery re-arms without them.
     - serious
     - A settings store on ref_clk keeps each accepted write to a stored
       register and replays it before re-arming.
     - ``lock_loss_a_a.case``, ``lock_loss_a_b.case``,
       ``lock_loss_b_a.case``, ``lock_loss_c_a.case``,
       ``lock_loss_c_b.case``, ``lock_loss_d_a.case`` (non-default settings
       loaded)
   * - B
     - A relock near a phase boundary moves the sample latency by one cycle,
       which shifts all bins by a sample period.
     - serious
     - The measured bit clock phase is unwrapped to within half a cycle of
       BITCLK_REFERENCE, and the latency follows from the reference alone.
     - ``relock_a.case``, ``relock_b.case``
   * - C
     - The health unit watched three PLL locks of four, so a loss of PLL D
       went unseen, and PLLs behind a lost one ran on a wandering reference.
     - serious
     - All four locks are watched. PLL D is held in reset until PLL A is
       locked, and PLL B until PLL A and PLL D are.
     - ``lock_loss_d_a.case``, ``lock_loss_b_a.case``,
       ``lock_loss_d_b.case``, ``lock_loss_b_b.case``, and the full-length
       re-arm runs (``runs/sim/rearm.rst``).
   * - D
     - The routing lock left out the reference routes of PLL D and PLL B,
       PLL D's feedback and the capture clocks' global routes, so the group
       offset could differ between images.
     - serious
     - The lock includes them, and the cross-image comparison covers them.
     - ``flow/pnr_hooks.py`` (locked nets),
       ``test_model_capture.py`` (bad_match, bad_offset) on clock arrival
       including the reference chain, and the wire and pip comparison of
       the locked nets in ``flow/check_runs.py``, run on the locked images
       of release 1.0 (``runs/flow/release_1_0.rst``).
   * - E
     - A window start that is not aligned to a beat puts samples of two
       beats into one word.
     - moderate
     - Lanes are rotated by the start offset, taking samples from the
       current and a one-beat register.
     - ``test_model_sequencer.py::test_window_start_beat_and_lane_offset``,
       ``test_alignment_moves_the_boundary``, ``basic_a.case``,
       ``basic_b.case``, ``overlap_a.case``, ``overlap_b.case``
   * - F
     - Nothing bounded the events that wait for their window start.
       At minimum holdoff one arrives every two core cycles, 64 within one
       window length in A.
     - serious
     - Each event is decided at arrival and reserves a slot, so only
       reserved windows wait.
     - ``toggle_a.case``, ``toggle_b.case``, ``declined_a.case``,
       ``declined_b.case``,
       ``test_model_sequencer.py::test_decline_reasons_reserve_nothing``
   * - G
     - A reset of the capture or bit domain alone restarts the stamps under
       open windows.
     - serious
     - ets_health reads the reset back, or sees frame lock fall, and handles
       it as a loss, so the core halts and re-arms with the settings
       replayed.
     - ``reset_cap_a.case``, ``reset_bit_a.case``, ``reset_cap_b.case``,
       ``reset_bit_b.case``.
   * - H
     - Capture cells placed four to a logic tile, on two clocks and both
       edges, failed the placer's validity check, and the data spread was
       191 and 204 ps against 97.7 ps.
     - serious
     - One capture cell per tile, on tiles chosen from routed pip delays,
       and each input on a fixed route tree. Routed spread 10.0 and 5.0 ps.
     - ``runs/flow/capture_cluster.rst`` (stand-in) and the runs of release
       1.0, where the spread is the same 10.0 and 5.0 ps.
   * - I
     - The capture clocks took globals 0 to 7, so core_clk, cap_clk[0],
       sdram_clk and ref_clk, which drive block RAMs and PLL inputs, were
       routed on the fabric.
     - serious
     - Each capture clock has an explicit DCCA, and the clocks with block
       RAM or PLL loads keep globals 0 to 7.
     - The global assignment in the log of the full runs of 18:17: the six
       clocks with such loads took globals 0 to 5 and the capture clocks 6
       to 13.
   * - J
     - In variant B every sample of an odd ADC reached the core one encode
       edge late.
     - serious
     - Each ADC's word is paired with ADC 0's by where it starts at the
       pad, in a window centred on its nominal offset (see row P).
     - ``basic_b.case``, ``overlap_b.case`` and the other variant B cases,
       and the skew cases of ``tests/unit/capture/tb_adc_rx.sv``.
   * - K
     - The first frame after power-up was flagged recovered.
     - moderate
     - acq_recovery marks a bring-up after a loss, and only that one flags
       the next frame.
     - ``smoke_a.case``
   * - L
     - The fabric-routed references of PLL D and PLL B left a group offset
       of about 0.7 ns after folding on a stand-in, against a 40 ps budget.
     - serious
     - PLL D's ref_90 phase is trimmed from the routed delays.
     - ``flow/group_offset.py``, ``runs/flow/group_offset.rst``. Replaced by
       the trim of row X.
   * - M
     - The SDRAM data pins asked for I/O registers on two clocks and one
       output enable shared by 16 pins, which cannot be packed.
     - serious
     - The output enable and the read capture are fabric registers.
     - ``make pack``
   * - N
     - nextpnr 0.11 reports no hold and times no path between two clock
       nets, so hold and the crossings were unchecked.
     - serious
     - ``flow/check_hold.py`` computes both from the SDF and the report
       against the clock and reset plan.
     - ``tests/test_check_hold.py`` and every run of release 1.0.
   * - O
     - Planted fault 2 (delay line pointer) passed the unit testbench of
       ets_acquire, whose windows start close to their triggers.
     - moderate
     - The unit testbench checks the decline rule of the specification with
       windows that start well ahead of the delayed stream and beyond the
       delay line (release 1.1).
     - ``faults/table.tsv`` row 2, ``make unit-acquire``
   * - P
     - The first word window, from T/4 before to 3T/4 after ADC 0's word,
       was exactly one period long with its edges on the skew limits it
       claimed, so T/4 of skew and one tap of error picked the wrong edge.
     - serious
     - The window is centred on 0, or on T/2 for the odd ADCs while the
       stored bit ADC_CONTROL[2] is set, leaving T/4 of guard. The unwrap
       takes (R - 8, R + 8] to break the tie at half a cycle.
     - Skew cases at plus and minus T/4 and T/4 plus one tap in
       ``tests/unit/capture/tb_adc_rx.sv``, both settings. The minus T/4
       plus one tap case in A passed against the old code too, so that
       boundary is not shown to be caught.
   * - Q
     - With COLUMNS = 10 the mask test's stream address wrapped after the
       last column, so a clear that a frame had overtaken zeroed the count
       of channel 3 column 1,023. A stale read-ahead of the first column was
       also suspected.
     - serious
     - The stream and clear addresses are one bit wider and the clear stops
       at the end of the memory. The read-ahead of the first column happens
       at each merge start, and host writes and clear steps update the held
       copy.
     - ``tests/unit/mask/mask_tb.sv``, widest-format frames that overtake a
       clear, with and without gaps.
   * - R
     - The order of core_rst release, the fall of acq_halt and the
       acq_rearm pulse is not stated; a request forwarded just before a halt
       may get code 3 although it took effect; the re-arm time had no
       budget; counts of a halted frame stay in the mask counters.
     - moderate
     - ``doc/interface.rst`` states the order at the end of a recovery
       (core_rst release, replay, fall of acq_halt, acq_rearm in the next
       cycle) and the answer to a request around a halt. A write whose answer
       is cut by a reset gets the new code 6 (may have taken effect, not
       stored) from ets_usb and ets_regbus, so code 3 always means no effect.
       The mask outcome is stated in ``doc/mask_test.rst`` and the re-arm
       budget in ``doc/specification.rst``.
     - halt_access_a and halt_access_b: a write and a read one core cycle
       before a core reset, a write acknowledged before one, a write before
       a PLL B loss, and a write and a read at the register bus in the
       first cycles after acq_rearm. The order is checked in every case of
       ``make sim``. The re-arm time with hardware defaults is not
       simulated.
   * - S
     - The committed seed was moved from 1 to 4 after seed 4 met, and image
       B was reported on seed 5, outside the make target's set.
     - moderate
     - The committed seed is 1, nextpnr's default, and the others are 2, 3
       and 4, fixed in ``mk/flow.mk`` before the closing runs.
     - The release run of ``make full`` (``runs/flow/release_1_0.rst``).
   * - T
     - The final runs were made without locks, because the lock files
       carried the hash of an older shell netlist, so the locked shell was
       never shown in both images.
     - serious
     - ``make full`` stops on a lock that does not match the shell netlist
       and has no unlocked fallback. The locks are made from the designated
       run of the released RTL.
     - The release run of ``make full``, ``flow/check_runs.py``
       (``runs/flow/release_1_0.rst``).
   * - U
     - About 2,000 shell cells were placed inside the core rectangle, and
       the accumulators' block RAM regions were not applied, so core cells
       crowded the locked shell cells and locked image B failed to route.
     - serious
     - The shell and the core get their own areas, built from rectangles
       that the static placer takes (``doc/floorplan.rst``), and each shell
       flip-flop keeps the data port of the designated run.
     - The release run of ``make full``, where no shell cell lies in the
       core area and locked image B routes.
   * - V
     - The two capture groups left through DCCs on different sides (top
       and left), so their global insertion delays differ by an unknown
       amount.
     - moderate
     - Both groups leave through the top DCC row on bound sites.
     - The DCC site check in ``flow/pnr_hooks.py``.
   * - W
     - Three proofs were missing: the smoke test on the synthesized
       netlist, the re-arm within 1 ms with the hardware defaults of the
       settle and training times, and frames at the bridge limit.
     - serious
     - Each has a run of its own.
     - ``make sim-netlist`` (``runs/sim/netlist_smoke.rst``), the
       full-length re-arm runs (``runs/sim/rearm.rst``) and the bridge-limit
       runs (``runs/sim/full_rate.rst``).
   * - X
     - The PLL B group can move only through its reference, because its
       fed-back output is cap_clk[4], and a step of one intermediate PLL is
       an eighth of its VCO period. With PLL D alone the trim resolves
       195.3 ps (156.25 ps at the 800 MHz maximum), which leaves up to
       78 ps against the 40 ps budget.
     - serious
     - Two stepping PLLs in series: PLL C (800 MHz, 156.25 ps) makes a
       160 MHz reference for PLL D (640 MHz, 195.3 ps), which makes ref_90.
       Together they step 39.0625 ps, and every residue of a period is
       reachable. The steps are applied after lock from CLOCK_TRIM, so the
       netlist and the locks do not depend on the trim.
     - ``tests/unit/clocking``, ``trim_a.case``, ``trim_b.case``,
       ``flow/group_offset.py``.
   * - Y
     - The factory formula for the group offset from bin widths holds only
       within one bin. An untrimmed offset of 750 ps gives an estimate of
       480 ps and leaves 281 ps after one pass.
     - serious
     - The calibration starts from the stored trim, sweeps 16 trims 390.6 ps
       apart when a code is empty or the estimate exceeds a bin, and repeats
       the formula until the offset is below 20 ps.
     - The procedure in ``doc/specification.rst``. It runs on the host and
       has no test here.
   * - Z
     - The phase of a stepped output after a reset or a loss was not
       defined. With the applied steps surviving a reset, a relock after a
       loss of PLL A applied the trim twice, and a loss in the middle of the
       steps or a host write during recovery left the B group off by whole
       bins.
     - serious
     - One sequencer per stepped output keeps a target and the steps
       applied since its PLL left reset. A PLL is reset on any loss of its
       own lock or of one upstream, the count clears with the reset, and the
       next PLL is released only when the count equals the target.
     - ``tests/unit/clocking`` (loss at each step index, writes during
       recovery), ``lock_loss_*`` cases.
   * - AA
     - The B group placed on TDCC2, TDCC5 and TDCC10 took every top DCC
       that the usb_clk pin reaches without fabric, which would have cost
       the bridge inputs their hold margin.
     - moderate
     - The B group uses TDCC9, TDCC11, TDCC8 and TDCC10, and usb_clk keeps
       a dedicated route.
     - The DCC site check in ``flow/pnr_hooks.py``.
   * - AB
     - With PLL C in the chain, a loss of PLL A is followed by three PLLs
       locking in series, and the re-arm budget did not include PLL C, the
       trim steps or the core reset that now follows.
     - moderate
     - The budget in ``doc/specification.rst`` includes them, with the lock
       times marked assumed.
     - The full-length re-arm runs (``runs/sim/rearm.rst``): 509 us after
       a loss of PLL A with 100 us assumed per PLL lock.
   * - AC
     - CLOCK_TRIM is zero at power-up, so DNL before calibration taken with
       the designated run's trim describes a trim that the device does not
       have until the host loads one.
     - moderate
     - The trim of the designated run is the design's stored trim, which
       the host loads before a board's first calibration, and the routed
       figures are stated with it.
     - ``doc/specification.rst`` (Calibration).
   * - AD
     - The two groups' global insertion delays were called alike, but the
       dedicated wires from the corners to the top DCC row are about 67 and
       59 columns long, and nextpnr 0.11 gives them no delay.
     - moderate
     - The difference is an assumed figure outside the routed-delay proof.
       It is a constant of a board, which the factory trim takes out.
     - ``model/capture.py`` (assumed figures).
   * - AE
     - The chain was compared only as corner-to-corner fabric routes,
       although PLL C could be fed from cap_clk[0]'s global with a short
       fabric tail.
     - minor
     - Kept on the fabric, because a global in the chain adds an insertion
       delay that nextpnr 0.11 does not model, so the routed-delay proof
       could not bound it. The three fabric references are locked.
     - None.
   * - AF
     - With the receiver's capture-domain cells moved to the top band, the
       bit clock phase converter and the retimer taps sat far from the
       bit_clk cells. In all eight runs of the first release attempt
       cap_clk[6] to cap_clk[0] took up to 4.19 ns against 3.125 ns, and the
       retimer's routed delays differed from the measured reference by up
       to 3.16 ns against 1.56 ns.
     - serious
     - The converter, the taps and the first registers after them sit in
       the right band with the bit_clk cells (``constraints/floorplan.py``).
     - ``flow/check_hold.py`` in every run of release 1.0
       (``runs/flow/release_1_0.rst``).
   * - AG
     - The synchronizer of ADC_CONTROL[2] into bit_clk, added with the word
       window, was not listed in the clock and reset plan, so the crossing
       check failed on it.
     - minor
     - Listed as rule S with a bound of 6.25 ns.
     - ``flow/check_hold.py`` in every run of release 1.0.

   * - 10
     - With acceptance bounds of 0.5 to 1.5 on all 16 codes, a drift of
       250 ps makes codes 3 and 11 1.64 times nominal and 7 and 15 0.36
       times, so every round is held and DNL stays at +/-0.64 bin.
     - serious
     - Uncorrelation is judged on the twelve non-edge codes only, and a
       delta is taken from every passing round.
     - ``cal_drift_250_a``, ``_b`` and ``cal_drift_500_a``, ``_b``: the
       engine retrims at swaps and ends within 40 ps, every frame compared
       with the table of its generation (k 8).
   * - 11
     - A trigger locked to the board clock leaves 14 codes empty, and an
       empty-code rule would start a 16-retrim sweep every 1.05 s.
     - serious
     - A sweep needs a consistent round, runs once per grant (power-up or
       host command) with auto-retrim set, and returns to its start when no
       candidate is found. See row AH for the start rule.
     - ``cal_locked_a``: rounds held, no retrim, table unchanged (k 8).
       ``tests/test_calibration.py`` (locked trigger below SWEEP_CODES
       codes, failed sweep returning to n0).
   * - 12
     - A retrim asserts cap_rst, which reset the tables and histograms, so an
       engine in the capture domain restarted its own sweep, and replayed
       writes stopped it.
     - serious
     - The engine, its generation and the master copy of the accepted
       tables are on ref_clk outside every reset but configuration. The
       tables moved to core_clk, and the engine restores them after a core
       reset. Replayed writes never enter the host copy stream.
     - ``cal_retrim_kept_a`` and ``cal_lossb_kept_a`` (k 10);
       ``tests/unit/cal`` (restore after a core reset, replay not stopping).
   * - 13
     - A host write stopped the engine but not a request already queued, so
       a sweep step could be applied after the host loaded its trim.
     - serious
     - A host write of CLOCK_TRIM, a table register or HIST_CONTROL stops the
       engine and cancels the queued retrim and the armed shadow. A request
       carries the n it was measured at and is dropped if CLOCK_TRIM changed.
     - ``cal_stop_trim_retrim_a``, ``cal_stop_trim_shadow_a``,
       ``cal_stop_table_retrim_a``, ``cal_stop_table_shadow_a``,
       ``cal_stop_hist_retrim_a``, ``cal_stop_hist_shadow_a`` (k 10);
       ``tests/unit/cal`` (request dropped after a trim change).
   * - 14
     - A data lane centred 62 taps from its own first edge can land a whole
       bit from the frame lane and corrupt two bits of every sample.
     - serious
     - With the ADC test pattern on, each data lane is set to its frame
       lane's centre plus its own offset, wrapped into (-62, +62] taps, and
       every lane is checked against the pattern before it is switched off.
     - ``train_skew_a``, ``train_skew_b`` (lane skews to +/-0.4 bit),
       ``train_edge_lane_a`` and its run without pattern words
       (``tests/cases/fail/edge_lane_nowords_a.case``, which must fail);
       ``tests/unit/capture/tb_adc_train.sv``.
   * - 15
     - An auto-retrim at a swap aborted the merge of the buffer that had just
       closed.
     - moderate
     - The core holds from the swap (triggers declined and counted), the
       engine waits for the closed buffer's frame to reach the ring, then
       retrims.
     - ``cal_drift_*`` and ``cal_retrim_kept_a``: every frame complete and
       compared. ``tests/unit/merge/core_tb.sv`` (hold at a swap and from
       idle).
   * - 16
     - The histogram counted every edge but the round was scaled as if it
       held N events, so holdoff or a host clear scaled the centres wrongly.
     - moderate
     - A round ends when the histogram's own total reaches 2^k, and a host
       HIST_CONTROL write spoils the round in the capture domain at once.
     - ``cal_holdoff_a`` and ``cal_hist_clear_a`` (k 10);
       ``tests/unit/cal/tb_trigger_cal.sv``.
   * - 17
     - CAL_ID would label a frame one table late, and events in flight at a
       swap used the old table in the new buffer.
     - moderate
     - Each event carries the generation of the table that timed it, a
       buffer takes only its own, and the generation is in header word 14.
     - ``cal_swap_burst_a``, ``_b`` (40 M/s burst across a swap, k 10);
       ``tests/unit/acquire/tb_acquire.sv``.
   * - 18
     - Training, the settings replay and host SPI requests shared the SPI
       master with no order, and stored words had no length or select.
     - moderate
     - Training owns the SPI master from pattern-on to pattern-off at
       divider 1, and a host start then gets code 3. The words are stored
       with length and select.
     - ``train_spi_a``; ``tests/unit/capture/tb_adc_train.sv``.
   * - 19
     - A slowly slipping trigger passed 0.5 to 1.5 bounds with a table off by
       1.46 bins and a false retrim.
     - moderate
     - Non-edge codes within 10 % of nominal, and the two halves of a round
       must agree.
     - ``cal_slipping_a`` (k 8); ``tests/test_calibration.py`` (2.3, 0.5, 1
       and 3.7 periods per round held). A slip of about 10.4 periods per
       round passes at k 15 and below (``doc/calibration.rst``).
   * - 20
     - At k = 10 the standard deviation of delta is 24 ps, and 10 % of
       rounds at delta = 0 ask for a retrim.
     - moderate
     - k from 14 to 20, 16 by default.
     - ``doc/calibration.rst``, from ``python3 -m model.calibration stats``.
   * - 21
     - A lock time-out tied to assumed lock times turned a slow PLL into a
       permanent fault, and PLL A had none.
     - moderate
     - The time-out doubles per retry up to 16 LOCK_TIMEOUT, retries go on
       with the fault flag set, and PLL A gets a flagged time-out.
     - ``lock_timeout_a_a``, ``lock_timeout_b_a``, ``lock_timeout_c_a``,
       ``lock_second_a``, ``lock_second_c_b``; ``tests/unit/health``.
   * - 22
     - Auto-retrims set the loss flags and counters, and the settings store
       (32 entries, 28 used) could not hold the pattern words.
     - minor
     - Retrims are counted in CAL_RETRIMS and set no HEALTH_STICKY bit. The
       store has 64 entries, and a write of TRAIN_PATTERN starts a training.
     - ``tests/unit/health`` (engine retrim against a host trim write,
       store replaying the training words); ``train_write_a``.
   * - AH
     - The model-level proof on the routed release 1.0 delays: beyond about
       1.09 bins of group offset some PLL B cells sample after their PLL A
       neighbours, the bubble smoothing deforms the non-edge codes, every
       round fails the 10 % test, and a sweep can never start. The plan's
       rules converged in 16 of 64 cases.
     - serious
     - A consistent round that is not uniform, with at least SWEEP_CODES (5)
       non-zero codes and the sweep condition, starts a granted sweep, and a
       held round is repeated at most twice per sweep step. A locked trigger
       with little jitter fills 1 to 4 codes and starts none.
     - ``make selfcal`` (``runs/model/self_cal_1_0.rst``: 64 of 64 cases
       converge); ``cal_sweep_a``; ``tests/test_calibration.py``.
   * - AI
     - A retrim threshold equal to the 40 ps budget leaves a true residual
       near or above 40 ps, because the measured delta carries the edge
       cells' own skew.
     - moderate
     - Retrim above 30 ps. A retrim lands within +/-19.5 ps of the measured
       zero.
     - ``cal_threshold_a`` (26 ps, no retrim) and ``cal_threshold_retrim_a``
       (34 ps, one retrim), k 12.
   * - AJ
     - The 64-entry settings store was mapped to a block RAM, and the shell's
       top band holds no block RAM site, so the placer's legaliser never
       ended.
     - serious
     - The store is kept in distributed RAM, and ``flow/pnr_hooks.py``
       refuses an area with more block RAMs or multipliers than sites.
     - The check failed as it should on a floorplan that sends the ring's
       block RAMs to the top band (``runs/flow/release_1_1.rst``).
   * - AK
     - In the first designated run of release 1.1, cap_clk[0] reached
       133.3 MHz on a reset synchronizer that yosys shares between FIFOs,
       routed across the die into a FIFO's full flag, and bit_clk 149.6 MHz
       on the receiver's 31-to-one lane pick.
     - serious
     - The FIFO flags hold themselves through their own reset, and the lane
       pick is split into two registered stages.
     - The designated run and ``make full`` of release 1.1
       (``runs/flow/release_1_1.rst``).
   * - AL
     - In the first release 1.1 run the capture cells of cap_clk[4] to
       cap_clk[7] reached their retiming registers in 3.22 to 3.50 ns
       against the 3.125 ns of rule C in all eight locked runs, and B 2
       missed cap_clk[0] on the round histogram's compare. The data delays
       were only 0.76 to 1.25 ns: the check added the untrimmed reference
       chain offset of the PLL B group (-2.25 ns folded), which the trim
       removes in operation.
     - serious
     - Rule C judges paths under another reference chain with the 40 ps
       group budget in place of the untrimmed chain and prints the
       untrimmed figure apart. The round compares are kept one count ahead
       in registers, so the increment enters only the last LUT. The locks
       were made again. Until the first trim after power-up the group B
       retiming can still miss, listed in the README.
     - Three tests in ``tests/test_check_hold.py``, the assertion in
       ets_trigger, and the second release run: every clock, hold and
       crossing met in all eight runs, 1.50 to 1.76 ns against 3.125 ns
       (``runs/flow/release_1_1.rst``).
   * - 23
     - A lane clamped at an end of the delay line failed its training. In
       ``train_skew_b`` lanes 8 and 14 clamp at tap 0 with correct data, so
       every retry would clamp again and the board would never acquire.
     - serious
     - Only the pattern check fails a training. Clamps are reported in
       TRAIN_STATUS[23:0] as before.
     - ``train_skew_b`` checks that exactly lanes 8 and 14 are clamped, by
       trainings that pass, with no fault and no failed training counted,
       and acquires with every frame compared.
   * - 24
     - The re-arm was counted from the start of the passing training, so a
       PLL A loss with four failed trainings (1,054 us after the lock
       returns) measured about 124 us.
     - serious
     - The re-arm is counted from the lock's return. TRAIN_RETRY_LIMIT is 3,
       derived in the specification (939 us with three failed trainings of
       about 115 us). A re-arm through the training fault is outside the
       target, and the specification says so.
     - ``rearm/rearm_retry_a`` with the hardware times: 635.2 us after the
       lock with one failed training and 856.5 us with three
       (``runs/sim/training_fault.rst``). The re-arm through the fault
       (about 1.94 ms) is calculated, not simulated.
   * - 25
     - ``full/cal_power_up_sweep_a`` gave 1.3 M edges per input and waited
       32 ms, but the longest sweep needs 46 rounds of 2^16 edges before its
       formula and table rounds.
     - serious
     - The case sends 3.4 M edges per input (85 ms) and waits 90 ms for the
       table.
     - The case passed on the release 1.1 RTL of 1ad0784 (table at
       36.5 ms, 15 retrims, group b 19.4 ps off, 4,904 s of wall time);
       its run on the release 1.2 RTL is in ``runs/sim/power_up_sweep.rst``.
   * - 26
     - A tap retimer phase from one cap_clk[4] toggle, sampled at the PLL A
       instants, falls in a 5/16 gap at the calibrated offset, leaving the
       tap 3/16 on one side.
     - serious
     - Toggles of all four PLL B clocks, sampled at the eight PLL A
       instants, bound the phase to 2/16. Taps at 0, 3/16, 8/16 and 11/16.
     - Rule C of ``flow/check_hold.py`` judges the tap hop at all 160 trim
       offsets with the chain at both figures, with the tap for m and for
       m off by 1/16 either way (``tests/test_check_hold.py``, and every run
       of ``runs/flow/release_1_2.rst``). ``make unit-retime``.
   * - 27
     - The half-bit lane routing rule had no margin for the 2-tap sweep step
       and the tap tolerance, and a lane on the neighbouring bit now halts
       the board for good.
     - moderate
     - The pin plan states every data lane within 0.4 bit (1.25 ns) of its
       frame lane, with the margin derived.
     - ``train_far_lane_a``: a lane 0.6 bit off ends in the training fault
       with no frame.
   * - 28
     - Every retrim holds PLL B in reset and retrains the lanes through the
       shared request, so every drift retrim and sweep step can enter the
       training fault.
     - moderate
     - The specification states what a retrim re-measures and retrains. A
       training fault pauses a sweep at its step, and it resumes when a
       training passes. A PLL loss clears the failed-training count, and a
       retrain command keeps it.
     - ``train_loss_fault_a``, ``train_count_kept_a``, ``train_retrain_a``;
       the paused sweep in ``tests/unit/cal`` (``tb_cal_engine``).
   * - 29
     - After the last sweep retrim the first events after the re-arm could
       use a stale tap, because the phase measurement gated only the next
       round.
     - moderate
     - The measurement of the present PLL B lock gates the release of the
       halt, and no converter reports a hit before it is in force.
     - ``make unit-retime`` (seen to fail with the hit gating removed);
       ``retime/power_up_routed_a``.
   * - 30
     - The model decoded step edges only. Far from the calibrated offset a
       late cell can see the trailing edge of a pulse in the same word.
     - moderate
     - The trim map draws pulses at the specification's shortest width and
       at the widths of the top-level cases in which the engine runs. See
       row AM for what it found.
     - ``tests/test_trim_map.py``; ``make full`` (``runs/model/trim_map_1_1.rst``,
       ``runs/flow/release_1_2.rst``).
   * - 31
     - The fewest codes of a sweep-starting round is at least SWEEP_CODES by
       definition, so the check could only catch equality.
     - minor
     - The check takes the fewest non-zero codes of any consistent round
       with the sweep condition, and fails unless it is above SWEEP_CODES.
     - ``make full``, with ``tests/cases/retiming/trim_map_bad_route.json``
       rejected by ``flow/check_bad_cases.py``.
   * - 32
     - The plan said half the sweep indices misretime, and that at trim 0
       cells 7 and 15 sit within about 7 ps of their edge.
     - minor
     - With the routed cells of run A 1, no trigger cell is within 272 ps of
       its edge at trim 0. Trigger cells are misretimed at trim indices 7
       to 62, and the bit clock phase converter's cell 15 is 57 ps clear.
     - ``retime/power_up_routed_a`` (trim 0, passes on both releases) and
       ``retime/power_up_in_window_a`` (trim index 9, fails on release 1.1,
       passes with the tap retimer) (``runs/sim/retime_cases.rst``).
   * - 33
     - The hardware decision would rest on the 1.1 locks, while the 1.2
       designated run places the retiming registers again.
     - minor
     - The retiming and tap registers and the group phase cells are placed
       in the floorplan's capture area, and make full runs the trim map on
       every release run.
     - ``runs/flow/release_1_2.rst``.
   * - AM
     - The trim map on the release 1.1 runs held 3,182 of 12,800 starts.
       Apart from the routed retiming, the trailing edge of a pulse far from
       the calibrated offset shows a rise among the out-of-order PLL B
       cells, so extra codes fill the edge codes and no sweep starts (4,418
       starts held even with ideal retiming).
     - serious
     - A hit is counted by the histograms only when the PLL A cells step
       from the inactive to the active level between cell 11 of the word
       before and cell 0 of the word after, the shared pair serving a word
       only when the word before was not counted. The shortest trigger pulse
       for the histograms is 3 ns. Acquisition is unchanged.
     - The trim map of ``make full``; ``calibration_a`` and ``_b`` compare
       the host histograms with the converter model, which applies the same
       rule (``hist_edge`` lines).
   * - AN
     - On the release 1.1 routes 8,063 starts of the trim map passed a round
       while a PLL B cell was misretimed, and ``power_up_in_window_a``
       holds every round short of the sweep condition.
     - serious
     - The tap retimer of rows 26 and 29 was built. The calibrated-offset
       rule C is removed.
     - ``runs/model/trim_map_1_1.rst``; ``retime/power_up_in_window_a``.
   * - AO
     - In the first designated run of release 1.2 synthesis merged the tap
       clears of the three converters, and one register by the ADC pins
       drove the trigger converters' tap registers across the die (6.0 ns of
       route, cap_clk[0] 149.72 MHz).
     - serious
     - Each converter's tap registers take its own reset, so they are no
       longer identical.
     - The designated run and ``make full`` of release 1.2
       (``runs/flow/release_1_2.rst``).
   * - AP
     - In the first release run of release 1.2, A 4 and B 1 to B 3 missed
       cap_clk[0] (156.20 to 159.49 MHz) on the histogram's half-round
       flag, a 21-bit masked compare of the round total of about seven LUT
       levels, in the new locked shell placement.
     - serious
     - Each round point comes from a 22-bit down counter loaded at the clear
       and stepped with every increment, whose sign bit ends a carry chain.
       The simulation keeps the total and asserts both flags against it in
       every cycle of a round.
     - The calibration cases and ``tb_trigger_cal``; the second release run
       (``runs/flow/release_1_2.rst``).
   * - AQ
     - In five runs of the first release run the reset crossing from the
       core reset register into the write-side reset synchronizer of the
       trigger unit's response FIFO took 6.381 to 6.385 ns against the
       6.25 ns of rule S. A core reset copy beside the FIFOs moved it, but
       its designated run missed bit_clk (146.74 MHz) on the enable of the
       training failure count, five LUT levels after the state register.
     - serious
     - The copy is kept. The failure count is written a cycle after the
       check from registered flags, and T_RELEASE waits for that cycle.
     - The training cases; the designated runs of 45376ac and 0cd187c
       (``runs/flow/release_1_2.rst``).
   * - AR
     - In the designated run of 45376ac one of the four slices of the
       receiver's sample FIFO was placed 61 columns from the others in the
       top band, and the shared write enable took 3.03 ns of route
       (cap_clk[0] 155.28 MHz).
     - serious
     - The slices are placed in a receiver area, the half of the top band
       beside the receiver.
     - The designated run of 0cd187c and the second release run.
   * - AS
     - The model of the group phase measurement marked the toggle intervals
       as half-open sets, so at 109 of 4,096 phases with the 20 ps
       in-group spread its arcs did not meet, and README known issue 1 said
       that the halt release could wait for ever. The hardware marks closed
       sets, whose shared end is taken as m.
     - minor
     - The model follows the hardware's closed sets and takes the same codes
       as a transcription of its arc logic at 12,288 phase and spread
       points. The specification states the bound of m with the spread.
     - ``tb_group_phase`` in ``make unit-retime``: 9,040 relocks with five
       spread patterns, every measurement taken after 51 cycles.
   * - 34
     - The full hit rule was to apply only where every PLL B instant is
       proved to lie between its PLL A neighbours. m = 4 is read from about
       -1 to +1 bin while that proof holds for about +/-140 ps, so the rule
       would never be in force. Taken at m = 4 alone, at +600 ps cell 15
       can read a falling pulse as 0 and cells 0 and 1 of the next word as
       1, so a code 15 hit is counted twice.
     - serious
     - The full rule is in force where m is valid and equals the reference
       code (row AT), a range in which no PLL B instant passes more than
       one PLL A neighbour, which the smoothing overrules. The trailing-edge
       and double counts near the ends of the range are bounded in the
       specification, and the trim map fails on a table loaded from a round
       that holds one. The shortest histogram pulse is 1.7 ns (row AU).
     - The trim map of ``make full`` at 1.7 ns; ``tests/test_full_rule_range.py``
       and ``tests/test_pulse_width.py``; ``tb_hist`` in ``make unit-hist``
       (RTL against ``model.retiming.convert_words`` at all 160 trim
       offsets).
   * - 35
     - The histograms take the first rise of each word, so a trigger faster
       than 160 MHz is counted over the first part of the word only. At 170
       MHz and 50 % duty the engine reads +98 ps, retrims and loads a table
       78 to 117 ps off (INL 0.9 bin). Above 170.7 MHz code 15 is empty and
       a futile sweep runs. At 163 MHz, with pulses of 3.07 ns, the table is
       0.27 bin off.
     - serious
     - A word that holds two smoothed rises of the selected polarity spoils
       the round in progress, which neither passes nor starts a sweep and is
       counted in CAL_SPOILED (0x000C). The specification requires a trigger
       period longer than the capture period for calibration.
     - ``cal_fast_170_a``; the periodic triggers of 165, 170 and 200 MHz in
       the trim map; the 161 to 200 MHz trains of ``tb_hist``.
   * - 36
     - A core reset alone in the last 100 us or so of a training's
       pattern-on period resets the SPI side without the pattern-off
       transfer. The check still passes on the test pattern and frame lock
       is declared, so a replayed TRAIN_PATTERN write that did nothing would
       let the board acquire 0xAAA on every channel unflagged.
     - serious
     - A replayed TRAIN_PATTERN write with pattern words stored always
       starts a training, no training starts without pattern words while
       they are stored, and the receiver holds training from a core reset
       until the replay ends. The specification states what a core reset
       alone does at every point of a training and of the fault wait.
     - ``train_core_sweep_a``, ``train_core_check_a`` and
       ``train_core_wait_a`` (the wait ending inside the reset and in the
       first core cycle after it); the core reset checks of
       ``tb_adc_train`` in ``make unit-capture``.
   * - 37
     - ADC_RX_STATUS[31:8] covers the 24 data lanes only and TRAIN_STATUS
       has two free bits, so a dead frame lane could not be named and the
       result fields (about 56 bits) did not fit.
     - moderate
     - TRAIN_RESULT (0x0074) keeps the cause, the failing data lanes and the
       frame lanes without frame of the last completed training until the
       next one completes, and ADC_RX_STATUS[3] flags a training in
       progress. A training that sees no frame, or loses it during the
       check, counts as a failed training.
     - ``train_frame_lane_a``, ``train_frame_lane_b``,
       ``train_result_reads_a``; ``rearm/rearm_frame_lane_a`` in ``make
       sim-rearm``.
   * - 38
     - Running ``retime/power_up_in_window_a`` over several seeds in CI adds
       433 s per seed against about four minutes of headroom, and at k 14 or
       16 the case runs about an hour.
     - moderate
     - CI keeps one seed at k 8, and ``model.selfcal`` checks the case's
       routed figures over many seeds. ``make sim-full`` runs the case at
       k 16.
     - ``tests/test_selfcal.py`` (200 seeds each with even phases at k 8
       and k 16 and random phases at k 16);
       ``full/retime/power_up_in_window_k16_a``.
   * - AT
     - On the routed toggle paths of the release 1.2 runs (0.64 to 1.72 ns)
       the shell reads m = 7 at the calibrated offset, not 4, so a full rule
       tied to m = 4 would never be in force on the board.
     - serious
     - The full rule is keyed to a reference code, CAL_REFERENCE (0x000D):
       the m read at the calibrated offset, taken by the engine at every
       table load and after every formula retrim, and
       writable by the host. It is invalid from power-up only.
       ``flow/retiming.py`` writes the routed toggle paths and the model
       measures m through them.
     - ``make unit-cal`` (the reference sequence against the model);
       ``tb_hist``; the trim map on the routed toggle paths; the hit rule
       check of ``check_cal.py``.
   * - AU
     - The plan took the shortest histogram pulse (1.45 ns) at the early end
       of the m = 4 range. At the late end, which m = 4 reaches through the
       hold window of the toggle samplers (+0.643 ns), 14 % of such pulses
       give no hit in the model.
     - moderate
     - The shortest histogram pulse is 1.7 ns, derived at the late end
       (SHORTEST_HISTOGRAM_PULSE_PS).
     - ``tests/test_pulse_width.py``; the trim map at 1.7 ns;
       ``cal_drift_short_a`` and ``_b``.
   * - AV
     - The designated run of the first release 1.3 RTL (2f33215) missed
       bit_clk at 159.64 MHz on the registered eight-to-one lane pick, with
       5.15 ns of route out to the pads and back over about 35 rows.
     - serious
     - The lane pick is registered two to one beside the lane registers and
       then four to one twice. The lane pipeline takes eight stages inside
       the unchanged RELOAD_CYCLES, with an assertion that no lane setting
       is still in it when the taps are set.
     - ``make unit-capture``; the designated run of release 1.3.
   * - AW
     - Integration of the release 1.3 branches found two faults that the
       unit suites of each branch could not. The register bus did not
       decode TRAIN_RESULT (code 1 answered), and ``tb_hist`` left the
       converters' reference inputs unconnected, so the RTL never took the
       full rule and both planted faults were caught through that alone.
       The designated run of ec3f0de then missed cap_clk[0] at 146.48 MHz
       (the host histogram enable reached the histogram through a LUT placed
       by the register access logic, 40 rows away) and met bit_clk with
       2.28 MHz to spare (a 24-input OR of the pattern misses, seven LUT
       levels).
     - serious
     - TRAIN_RESULT is decoded. The ``tb_hist`` build fails on a missing
       pin. Each histogram takes a local copy of the enable, and the end of
       the check takes four per-ADC miss flags kept beside the miss vector,
       with an assertion that they equal its OR.
     - ``train_result_reads_a`` and the other training cases;
       ``make unit-hist`` (0 differences, 18 and 13 for the planted faults);
       the designated run of c56aaf5.
   * - AX
     - The release run of 5586388 met every clock, but in every run the round
       length k reached the round counters' loads through LUTs into their
       LSR pins (7.001 ns against the 6.250 ns of a reset crossing), and the
       bit clock phase converter's cells spread over 66 rows of the right
       band, so the retimer's differential reached 2.11 ns against 1.56 ns.
       Its trim map held two starts inside the reference code's range at
       1.7 ns, left by a formula retrim of three indices at -12.4 ps where
       m = 6 is read against the reference 7.
     - serious
     - k is copied into the capture domain and the loads are set bit by bit
       from the copy. The toggle, bit_word, the phase converter and the taps
       sit in a retimer area of rows 52 to 84. The engine takes the
       reference after every formula retrim. The designated run of the
       fixes still misses bit_clk (157.21 MHz) on the training state
       machine, for which no fix was tried.
     - ``runs/flow/release_1_3.rst`` (designated runs, the trim map of the
       5586388 routes with the new adoption rule); ``make unit-cal``.
   * - AY
     - The designated run of 2bf74a0 missed bit_clk at 157.21 MHz on the
       training state machine: seven LUT levels from a state register
       through the hold, frame and set-count conditions back to the state,
       each decision decoding the four-bit state. The receiver alone routed
       bit_clk at 185.4 to 198.5 MHz (seeds 1 to 3), under the 213 MHz that
       leaves a third for the full device.
     - serious
     - The state is kept one-hot with its next value written per state,
       beside the encoded state of the case statement, which synthesis
       removes; the first observation point is compared ahead on both timer
       sources, the training start is registered from the T_HOLD to T_LOAD
       transition and the read address is decoded while the lane is picked.
       Simulation asserts in every cycle that the one-hot state equals the
       encoded one and that each flag equals its direct form. The unit
       alone routes bit_clk at 195.7 to 221.9 MHz (seeds 1 to 4); seed 3 is
       limited by the lane setting fan-out of the work pipeline, not the
       state machine.
     - ``make unit-capture``; the 97 top-level cases; the designated run of
       c97e288 (bit_clk 180.25 MHz) and the release run
       (``runs/flow/release_1_3.rst``).
   * - AZ
     - With the one-hot state, the designated run missed cap_clk[0] at
       153.44 MHz: the choice between the round and the host enable ahead
       of each histogram's bump registers was placed 35 rows from its
       sources and from the bump registers, which lie along the left band
       with the sixteen counters.
     - serious
     - Each histogram registers the choice apart from each bump's hit and
       code and applies it behind both registers, which gives the same
       counts in every cycle; bump_any keeps the choice ahead of it. A first
       form that gated bump_any the same way put the choice into the round
       counters' increment and routed the unit alone at 183.2 MHz on one
       seed, so it was not kept.
     - ``make unit-hist`` (0 differences, both planted faults caught); the
       designated run of c97e288 (cap_clk[0] 169.20 MHz).
   * - BA
     - The next designated run met every clock but took 6.388 ns against the
       6.250 ns of rule S on the reset path from the power-on counter,
       through the power-on compare and the OR of the capture request, to
       the bit_clk reset synchronizer across the die (the crossing of row
       AQ).
     - serious
     - The capture and core reset requests are registered in ref_clk with
       initial values that hold them asserted from power-up, so those
       resets are asserted 40 ns after their cause. Without an edge on the
       request no domain was reset in simulation, and every top-level case
       stopped on the one-hot state check; the reset synchronizer's stages
       now start asserted, the value that the configuration gives a
       flip-flop with an asynchronous set. The synthesized shell keeps the
       same cells, parameters and connections.
     - The designated run of c97e288 (every crossing within its bound); the
       97 top-level cases on c97e288.
   * - BB
     - The release run of cceb794 met every clock, hold and crossing bound,
       but on its routes the group phase measurement gave no code at trim
       indices 38 to 41 (nextpnr's maximum figures) and 81 (minimum): the
       routed paths from one toggle to its eight samplers differ by up to
       1.13 ns, and the four arcs had nothing in common. The engine measures
       again after every retrim and holds every round without a code, so
       ``model.selfcal`` passed 48 of 64 cases and the trim map failed 560
       starts each at 3 and 8 ns. Two boxes for the toggles and samplers
       were tried: one hung the legaliser and the other kept the spread.
     - serious
     - When the four arcs have nothing in common, ets_group_phase widens each
       arc by 1/16 at both ends and takes m from the common part of the
       widened arcs, one register stage later, with valid still 51 cycles
       after the lock. With flips at their clock edges the widened arcs are
       never used. The trim map now fails when a code of the measurement lies
       outside the window that the tap hop check judges, at any group offset
       in 1 ps steps. The engine was left as it is.
     - ``tb_group_phase`` (two sets with toggles skewed by up to 600 ps; the
       previous RTL has no valid result at 148 and 8 phases); the trim map
       and ``model.selfcal`` on the routes of cceb794 with the new model
       (pass, 64 of 64, no code outside the window); pytest
       ``test_window_check_fails_on_a_measurement_three_sixteenths_late``;
       the release run of 2867457 (a code at every trim index, none outside
       the window, ``model.selfcal`` 64 of 64; ``runs/flow/release_1_3.rst``).
   * - BC
     - With the widened arcs formed beside the arcs (17a86b9), synthesis made
       a chain of eight LUTs of each widened arc, and the designated run met
       cap_clk[0] by 1 % only (161.60 MHz). With that formed from the
       registered arcs (f212f59), the designated run missed core_clk at
       68.16 MHz: the path went from the register bus address through
       address decode LUTs that the trigger, receiver and ring shared, each
       placed in the unit area of its name, across the die three times
       (12.8 ns of route).
     - serious
     - The register bus gives each shell unit a copy of the address of its
       own, loaded with its request, so no decode LUT is shared between
       units. The units already read the address only in their request
       cycle.
     - ``make unit-host``; the 97 top-level cases on 38af29e; the designated
       run of 38af29e (core_clk 91.97 MHz).
   * - BD
     - The same run missed bit_clk at 158.08 MHz on a receiver path that went
       from the right band 20 rows up into the top band and back: the first
       LUTs of a long cone had no flip-flop within three levels, so the
       floorplan gave them the band of their unit.
     - moderate
     - A LUT with no flip-flop within three levels takes the clock of the
       nearest flip-flop that it drives within eight (``flow/pnr_hooks.py``).
     - The designated run of 38af29e (bit_clk 190.11 MHz).
   * - BE
     - The retimer's routed differential was 1.489 ns against its bound of
       1.02 ns in the designated run of 4179fa0: one bit_word register drove
       four taps and one toggle drove 16 converter cells, and the placer
       spread the loads over 20 rows. With one copy per load (8da9dc1) the
       placer left the copies beside the logic before them and the loads
       beside the logic after them (1.767 ns).
     - serious
     - Each tap takes the word from a bit_clk register of its own and each
       converter cell the toggle from a register of its own, instantiated
       so that synthesis keeps them, and the floorplan binds every copy and
       its load to sites in neighbouring tiles (26cb4dd). The drift of the
       bit clock between two measurements is still not kept within 0.15 ns.
     - The designated run of 26cb4dd (0.823 ns) and unlocked runs of seeds
       2 and 3 (0.902 and 0.738 ns); ``runs/flow/release_1_4.rst``.
   * - BF
     - The SDRAM read capture missed setup by 0.134 ns in the designated run
       of 4179fa0: the capture registers are fabric flip-flops, their routes
       from the pads took 1.139 to 2.453 ns, and the read clock at 12 steps
       (1.875 ns) lay before the range of phases that met both checks (2.009
       to 4.037 ns). The simulation's board delays had no route delay.
     - serious
     - SDRAM_READ_PHASE_STEPS is 19 (2.969 ns), the middle of that range,
       and the simulation delays read data by 3.3 ns (1.5 ns of trace and
       buffer and 1.8 ns of route) in the RTL and in the netlist board.
     - ``flow/check_io.py`` on the designated run of 26cb4dd (1.384 ns
       setup, 1.104 ns hold); ``make unit-memory`` and ``make
       unit-clocking``; the top-level cases on 26cb4dd
       (``runs/sim/release_1_4_cases.rst``).
