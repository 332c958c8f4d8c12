Frame ring model
================

``make model-ring`` was run on formal/ring.m with rumur v2025.02.02, two
threads and deadlock detection set to stuck.

================================ ========= ============ ======
Run                              States    Rules fired  Time
================================ ========= ============ ======
design                           1,028,017 2,919,428    9 s
================================ ========= ============ ======

The design run reports ``No error found`` and proves every liveness
constraint. The state is 146 bits. Each planted fault failed with a trace.

.. code-block:: text

   READER_TRUSTS_SDRAM caught: invariant "reader and writer never own one slot" failed
   WRITER_IGNORES_HOLD caught: invariant "reader and writer never own one slot" failed
   COMMIT_ON_ISSUE caught: invariant "commit pointer names a valid slot" failed

An earlier run of the first version stopped with a deadlock in the finished
state, because every rule was disabled once all frames had been resolved. A
rule that is enabled only in that quiet state was added, and the run was
repeated with ``--deadlock-detection stuck``.
