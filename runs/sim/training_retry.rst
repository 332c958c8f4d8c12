Training that fails its pattern check
=====================================

A training with pattern words whose check failed used to declare frame lock
and acquire, with only TRAIN_STATUS[25] set. ets_adc_rx now repeats it three
times at once (TRAIN_RETRY_LIMIT), then raises the training fault
ADC_RX_STATUS[2] and starts one training every TRAIN_RETRY_CYCLES, and a
passing training clears the count in TRAIN_STATUS[29:26] and the fault. The
DELAYF model of ``sim/primitives/`` became the transport model that the
training unit testbench used before. The runs below were made on this
machine, shared with other work, on the RTL of commit 2fe7038.

Runs
----

================================ ======================================= ===========
Run                              Result                                  Wall
================================ ======================================= ===========
``make -j3 sim-cases TB_JOBS=2`` 82 of 82 cases pass                     64 min
``make unit``                    every suite passes, tb_adc_retry new    12 min 23 s
``make lint``                    no warning, both images                 under 1 min
``make synth``                   both images, 26,126 shell cells in each 1 min 6 s
``make primitives``              Icarus and Verilator pass               under 1 min
``make sim-4state``              500 samples of 21 outputs, none unknown 20 s
``make pytest``                  407 passed                              36 s
================================ ======================================= ===========

The 82 cases took 7,533 s of case time against 6,845 s in
``tests/tb/case_times.txt``, a median of 8 % more per case with the machine
loaded by other runs. No case has a failing pattern check, so none takes the
new retries, and every case still keeps its lanes below the taps at which
the old DELAYF model lost edges. ADC_RX_STATUS[0] now rises at the end of the
check of a training with pattern words rather than when its frames are seen,
which no case checks. The outcome of every case is unchanged. The logs of the
release 1.1 RTL were not kept, so no log line was compared between the two.

Unit figures
------------

tb_adc_train, hardware dwell (256) and interval, a lane 0.6 bit from its
frame lane::

  lane 0.6 bit early, retry 1: started 110.66 us after the training before
  lane 0.6 bit early, retry 2: started 110.66 us after the training before
  lane 0.6 bit early, retry 3: started 110.66 us after the training before
  lane 0.6 bit early: TRAIN_STATUS 12000000 after four trainings
  retrain command in the fault: frame lock 110.7 us after the start of training

tb_adc_retry, TRAIN_DWELL_CYCLES 32 and TRAIN_RETRY_CYCLES 6,400 (40 us),
a data lane held low::

  stuck bit, training 4: started 19.66 us after the training before
  stuck bit, training 5: started 40.00 us after the training before
  after the retrain command: started 40.00 us after the training before
  stuck bit, training 17: started 40.00 us after the training before
  pass in the fault: frame lock 18.3 us after the start of training

The first run of tb_adc_retry failed. With the testbench's 400 ps of edge
spread and a dwell of 32 cycles, about one training in three missed a frame
and restarted uncounted, so the counts and intervals fell behind the
pattern-on transfers that the testbench times them by. The retry build now
uses 100 ps of spread, and the hardware build keeps 400 ps.

tb_cal_engine holds acquisition down for 60,000 ref_clk cycles (2.4 ms)
after the retrim of sweep step 9. The engine stays in its retrim state with
no round, trim or held round, and the sweep then ends at the same n as
without the pause.

Not run
-------

``make sim-rearm``, ``make sim-full``, ``make coverage``, ``make
sim-netlist``, ``make sim-fail``, ``make pack``, ``make faults``, ``make
locks`` and ``make full`` were not run on this RTL. The shell netlist
changed, so the locks must be made again from a designated run before the
images can be closed. No top-level case yet drives a failing check, a
training fault, a retrain command during the retries or a sweep paused by
the fault.
