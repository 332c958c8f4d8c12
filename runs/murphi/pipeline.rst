Accumulator pipeline model
==========================

``make model-pipeline`` was run on formal/pipeline.m with rumur v2025.02.02,
two threads and the default stuttering deadlock check. The verifier was
compiled with ``gcc -O2 -mcx16``.

=========================== ======== ============ ======
Run                         States   Rules fired  Time
=========================== ======== ============ ======
design                      378,108  3,032,976    35 s
=========================== ======== ============ ======

The design run reports ``No error found``. The state is 334 bits. Every
planted fault stopped with its expected error and a trace.

.. code-block:: text

   fault skew_p2: word read while its write is pending        12 states
   fault skew_p2_data: word lost or gained an update          95,231 states
   fault reuse: word lost or gained an update                 34,627 states
   fault bank: bank takes two reads                           268 states
   fault stage: bank takes two writes                         899 states
   fault drain_read: slot writes a buffer it does not own     35,206 states
   fault drain_all: invariant "closed buffer drains in time"  31,785 states
   fault skew_range: no skew fits                             6 states

A first version with windows of 8 words passed the fault with the bank rule
removed, because two windows 8 cycles apart no longer read at the same time.
The window was raised to 12 words, which brought the design run from 227,660
to 462,812 states.

That version also let events in only every third cycle, because the holdoff
counter restarted at 0 instead of 1. With events every second cycle the
largest skew chosen rose from 2 to 3, and the design run ended at 378,108
states. A probe run
that asserted a skew of at most 3 passed, and one with at most 2 failed after
6 states.

Not checked by the model: lane rotation, the delay line, halt and rearm, and
sizes above 2 phases and 12 words. The unit testbench covers them at full
size.
