Trainings that fail their pattern check
=======================================

Release 1.2 stops a training whose pattern check fails from declaring frame
lock. The top-level cases below check that behaviour from the outside, at
the ADC model's SPI and lanes and at the registers, as the specification
gives it (Failed pattern check). They were run on the RTL of commit 2fe7038
(merged as a100254) with the testbench and cases of commit ec28e0a, on this
machine shared with other runs, two cases at a time. The ordinary build
uses TRAIN_RETRY_CYCLES 16,000 (100 us) and TRAIN_DWELL_CYCLES 32. The
hardware build (``make sim-rearm``) uses 160,000 and 256.

A training is seen at the ADC model. Each training with the pattern words
sends the stored ON word at its start and the OFF word after its check, and
the model logs both with their times. A data lane can be held at a level at
its pad (``adc_stuck``), which fails every check that runs while it is held.

Results
-------

====================== ====== ====== ==============================================================
Case                   Build  Wall s Result
====================== ====== ====== ==============================================================
train_stuck_a          tb     456.6  pass: four failed trainings in a row, then the fault with
                                     TRAIN_STATUS 0x12000000 (count 4, bit 25); 12 retries exactly
                                     100.0 us apart, the count rising to 15 and staying there;
                                     six triggers in the fault, no frame; the lane freed, the next
                                     retry passes; 2 frames compared
train_far_lane_a       tb     78.6   pass: lane 14 1,875 ps late fails its check four times, fault,
                                     three retries 100.0 us apart, 8 triggers and no frame
train_retry_once_a     tb     166.1  pass: one failed training after a loss of PLL B, no re-arm
                                     before the repeat, re-armed 69.8 us after the relock
train_retrain_a        tb     161.5  pass: retrain in the fault fails (count 7), next retry 100.0 us
                                     after its start; retrain with the lane freed passes
train_loss_fault_a     tb     206.9  pass: PLL B loss in the fault, fault again at count 4; second
                                     loss with the lane freed re-arms 43.7 us after the relock
train_count_kept_a     tb     242.1  pass: retrain at count 2 counts 3; PLL B loss at count 2,
                                     first failed training after it counts 1
train_skew_b           tb     74.5   pass: lanes 8 and 14 clamped and reported (0x004100) by
                                     trainings that pass, frame compared
rearm_retry_a          rearm  788.6  pass: PLL A loss with one failed training, acq_rearm 635.2 us
                                     after LOCK returned; with three, 856.5 us
====================== ====== ====== ==============================================================

From the log of rearm_retry_a::

    [2250898750000] data lane 17 freed at the pattern-on word of training 5
    [2360373750000] recovery A: acq_halt 130 ns after the loss, 120 triggers of the open buffer dropped, LOCK back 120.0 us after the loss, acq_rearm 635.194 us after that
    [4469023750000] data lane 17 freed at the pattern-on word of training 9
    [4578486250000] recovery A: acq_halt 99 ns after the loss, 120 triggers of the open buffer dropped, LOCK back 120.0 us after the loss, acq_rearm 856.506 us after that
    [4589325092000] rearm A 856.506 us, HEALTH_STICKY 0x09f, HEALTH_COUNT 3 recoveries, 554 us (testbench 554.3 us from the settle)

The two further failed trainings of the second recovery added 221.3 us,
110.7 us each, within the 115 us per failed training of the specification's
derivation of TRAIN_RETRY_LIMIT, and its re-arm came 82.5 us inside the
939 us that the derivation gives for three. The testbench's own check, which
counts from the release of the PLL model rather than from LOCK, saw 956.6 us
against its 1 ms.

The whole suite
---------------

``make sim-cases TB_JOBS=2`` on the same merge ran 87 cases, all of
``tests/cases`` at its start (the 82 of release 1.1 and five of the cases
above), and all 87 passed in about 71 minutes of wall time, two at a time.
train_count_kept_a was added while it ran and passed on its own (242.1 s).
The testbench binary was rebuilt once during that run, for the commands of
train_count_kept_a and a stricter poll of code 3, so the cases started
after about 17:50 ran on the newer build. ``make sim-fail`` passed
(edge_lane_nowords_a failed as it must). rearm/rearm_train_a passed on the
hardware build with this testbench (1,164.3 s). ``make pytest`` passed 421
tests.

Seen to fail
------------

On the release 1.1 RTL (commit 1ad0784), which declares frame lock after a
failed check, every new case failed, each with its own message::

    FAIL train_stuck_a line 44: acq_rearm while data lane 9 is held
    FAIL train_far_lane_a line 31: no training fault within 500 us, ADC_RX_STATUS 0x00000023, TRAIN_STATUS 0x02000000
    FAIL train_retry_once_a line 41: acq_rearm while data lane 20 is held
    FAIL rearm_retry_a line 560: acq_rearm while data lane 17 is held

The far-lane line also shows that the lane is set on the neighbouring bit
and fails its check (TRAIN_STATUS[25]). train_far_lane_a run on the
hardware build fails at once with ``case written for a retry interval of
100 us, the build has 1000 us``.

Not checked
-----------

The reads after ``retrain_at_count`` leave TRAIN_STATUS[25] unjudged. In
train_count_kept_a and in the first run of train_stuck_a, a read made while
the next training was under way found TRAIN_STATUS[25] clear with the count
of a failed training (0x0c000000 at a count of 3, 0x3c000000 at 15), so the
receiver clears the bit as a training starts, where the specification has
it written at the end of the check. No read falls in that window in the
committed cases other than that one. A re-arm through the training fault
with the hardware times (about 1.94 ms by the specification) and variant B
were not run.
