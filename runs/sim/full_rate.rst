Full-rate runs
==============

``make sim-full`` ran ``tests/cases/full/rate_a.case`` and ``rate_b.case``
on the testbench built from commit 9909d96 (variant B with the receiver of
that commit, before 5eac041). Both passed, with every frame compared word for
word against the reference model.

====== ================================= ========= ======== ======== =========
Image  Trigger stimulus                  Triggers  Accepted Frames   Wall time
====== ================================= ========= ======== ======== =========
A      6 bursts of 1,300, 1 us mean      7,800     7,800    6 x 1,024 704.8 s
       period (1 M/s), 100 ps jitter                          columns
B      6 bursts of 470, 2 us mean        2,820     2,820    6 x 1,024 482.0 s
       period (0.5 M/s), 100 ps jitter                        columns
====== ================================= ========= ======== ======== =========

From the logs::

    [8589741838] frame 5: sequence 5, 1300 triggers, 0 declined, status 0, 1024 columns
    trigger accounting: 7800 edges = 7800 accepted + 0 declined + 0 suppressed + 0 refused
    PASS rate_a: 6 frames, 24576 columns checked, 7800 triggers sent
    trigger accounting: 2820 edges = 2820 accepted + 0 declined + 0 suppressed + 0 refused
    PASS rate_b: 6 frames, 12288 columns checked, 2820 triggers sent

Every trigger at the rated rate was accepted, and no frame carried the
recovered flag, so the sample stream of eight samples a core cycle (640 MS/s)
ran without a gap through both runs. The simulator ran at 12.4 and 13.1 us of
simulated time per second.

Not shown: the bursts are spaced by the quiet time that the reference model
needs to predict which buffer a trigger falls into, 1.305 ms in A and
0.945 ms in B, so frames follow at that spacing and not at the bridge limit
(0.615 ms and 0.307 ms at 1,024 columns). A run that sends frames back to back
at 40 MB/s has not been made.
