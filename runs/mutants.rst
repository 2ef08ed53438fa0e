.. ===========================================================================
.. mutants.rst : surviving mutants of the frozen testbench
.. ===========================================================================

==========================================
Defect detection engine: surviving mutants
==========================================

1 Survivors
===========

The mutant check of the frozen testbench left four survivors at each level
in the release runs. The table below lists them by their number in
mutants.csv. The draw follows the RTL, which is unchanged, so the numbers
hold in the runs of this record too.

.. table:: Survivors of the release runs

   =====  =======  ========  ==========================================================  ======================
   Level  Number   Draw      Mutant                                                      Outcome
   =====  =======  ========  ==========================================================  ======================
   lane   3        all       ``u_ctrl.role_load`` inverted as the load condition of      equivalent in the top
                             ``u_ctrl.frame_index``
   lane   33       all       ``u_ctrl.reg_shift_valid`` stuck at 1 as the load           equivalent in the top
                             condition of ``u_ctrl.pass_first``
   lane   92       control   ``u_filter.column_step`` stuck at 1 in the set term of      survives, see 3.3
                             ``u_filter.tail_pending``
   lane   101      control   ``u_ctrl.slot`` inverted in ``table_pending & slot``        caught by ``ff_load``
   top    4        all       ``u_lane2.u_shifter.pixel_last`` inverted                   equivalent
   top    22       all       ``u_lane1.u_filter.mid_valid`` stuck at 1                   equivalent in the top
   top    27       all       ``u_lane0.u_filter.test_frames[0]`` inverted                equivalent in the top
   top    29       all       ``u_lane2.u_filter.current_step`` stuck at 1                equivalent in the top
   =====  =======  ========  ==========================================================  ======================

The lane's mutants are placed in ``dut.u_lane0`` and driven through the
top, so a lane mutant that only a lane input outside the top's use could
reveal stays a survivor. "Equivalent in the top" means that no input
sequence at the top's ports changes an output, while the proof at the
lane's ports, or the unbounded proof of a deep pipeline, does not close.

2 Test for the killed mutant
============================

With mutant 101 a flat-field table write takes slot A of ``u_ff``, which
the frame reads use. The read of that cycle is lost and the prefetch takes
the old word of the written address, so four pixels are corrected with the
wrong gain. The frozen cases load lane 0's table only before the first
frame, and the reload of lane 2 during a stack is free, so no run saw it.

``ff_load`` now writes 64 words of lane 0's table again with their own
content during its last stack. The table does not change, so the model
keeps the stack exact (the interface specification, section 6, lets a frame
in flight see either word). pclk is exactly eight clk cycles in this run,
which held every write at the same phase of the pixel words, where the
prefetch is full. ``tap_valid`` gaps of 2% in that stack move the writes
against the frame reads: 33 of the 64 writes met a read in a scratch copy
with the mutant applied by hand, and the run fails at cycle 67,964 on a
lane 1 candidate (``expected 40d4010001762075 ... received
40d4010001772073``), since the wrong pixels move the registration of every
lane.

3 Equivalent mutants
====================

3.1 Conditions
--------------

Each condition below is asserted by tests/equivalence (``python3
tests/equivalence/run.py``, also a step of ``make check``) on the design's
internal signals over the twelve runs, from a start of zeros and of all
ones. The signoff testbench itself can't hold them, because its portable
forms forbid a reference inside the design (``signoff run ... --only
design`` failed with ``bench/inside: 2 places where the bench reaches
inside the design`` on a trial line).

.. table:: Conditions that make the survivors equivalent

   ======  ===================================================================  =========================
   Mutant  Condition and reason                                                 Assertion
   ======  ===================================================================  =========================
   3       ``seq_index`` holds from a frame's mark to its last pixel, because   lane 0 frame end
           the stack sequencer changes it only in the cycle after the frame's
           last pixel. The mutant loads ``frame_index`` in every cycle
           without a mark, so at the frame end it holds the index of the
           cycle before, which is the mark's.
   33      ``done_first`` does not change between ``reg_shift_valid`` and the   lane 0 pass start
           accumulator's first sum of that pass. The accumulator reads
           ``pass_first`` only then, and the next frame end lies at least
           1,024 cycles after the frame end that the shift answers.
   4      ``pixel_count`` reaches 1 exactly four cycles after ``word_ready``.  lane 2 shifter
           The inverted register feeds its own hold path, so it toggles three
           times between its load and its one read, which cancels the
           inversion. This holds for any input.
   22      An entry that ``mid_valid`` marks empty would be neither a peak nor  lane 1 peak test
           the pass end if it were taken as valid. Lane 1's ``cfg_edge`` is
           tied to 0, and empty entries carry column 0 or a score below the
           threshold.
   27      ``pass_end`` falls an even number of cycles after the load of        lane 0 peak test
           ``test_frames``, because the peak test shifts in every cycle from
           the first pop to the end of the flush. The inverted bit toggles in
           its hold path and is read back unchanged.
   29      ``current_valid`` is never high in a cycle without                   lane 2 peak test
           ``current_step``, because a pass's scores come in consecutive
           cycles and the flush starts in the cycle after the last one.
   ======  ===================================================================  =========================

The assertions hold in 24 of 24 runs (``EQUIV PASS: 24 of 24 runs hold
every condition``). Two of them were seen to fail on scratch copies of the
RTL outside the repository:

* the stack sequencer changed to advance ``seq_index`` at pixel 1022 of a
  frame: ``EQUIV FAIL time 32470000: lane 0 frame end: seq_index 1 in the
  cycle before, 0 at the mark`` (workload, 64 misses), while the testbench
  itself passed.
* the shifter's pixel count changed to skip from 3 to 1: ``EQUIV FAIL time
  32511250: lane 2 shifter: pixel_count 1 at 3 cycles after word_ready``
  (workload, 3,901 misses).

3.2 What the assertions leave out
---------------------------------

Two parts of the arguments are reasoned only. With mutant 22 the test
registers load one pass start early, at an empty entry of position 0, and
take the same values, because the pass registers change only at the next
pass's first sum. With mutant 29 the current entry also changes in cycles
without a score, and the score line takes it then, but only during the
flush, and those entries leave the line before any valid pop reaches them.
The assertions for mutants 22, 27, 29 and 33 have not yet been seen to
fail on a bad input.

3.3 Mutant 92
-------------

The mutant sets ``tail_pending`` whenever ``virtual_column`` ends in 31
while the filter's last row is inactive. That state follows only a core
reset that reaches the lane in the cycle with ``virtual_column`` = 30, or a
power-up value. ``rst_core`` now ends with such a reset, 1,097 cycles after
the last pixel of a 1-frame stack, and a probe saw the lane's reset in that
cycle. The stack is lost (section 2 of the case notes), and the next stack
is checked whole. The mutant still passes: its one extra filter output
comes at the next pass's input (1, 0) as pixel (30, 31), lands at score
position 0 just before the pass's first score, which starts the count
again, and is neither last nor popped. No input at the top's ports changes
an output then. An assertion of this condition is not written yet.

4 Figures
=========

The table below gives the catch of each run. The release figures are those
of the last full runs. The new figures come from ``signoff run
signoff/lane.toml --only lock,design,bench,coverage,mutants -j 2 --out
build/so_lane_mut`` and the same for ``signoff/top.toml`` (out
build/so_top_mut), run side by side, and after ``make eco-src``, ``signoff
run signoff/top_eco.toml --only lock,design,bench,mutants -j 2 --out
build/so_top_eco_mut``.

.. table:: Mutant catch before and after

   =======  ==================  ==================  ==================  ==================
   Level    All, release        All, now            Control, release    Control, now
   =======  ==================  ==================  ==================  ==================
   lane     28 of 30 (93.3%)    28 of 30 (93.3%)    18 of 20 (90%)      19 of 20 (95%)
   top      26 of 30 (86.7%)    26 of 30 (86.7%)    20 of 20 (100%)     20 of 20 (100%)
   top_eco  26 of 30 (86.7%)    26 of 30 (86.7%)    20 of 20 (100%)     20 of 20 (100%)
   =======  ==================  ==================  ==================  ==================

At both levels every mutant caught in the release run is caught again, and
mutant 101 is caught by ``ff_load``. The top's four survivors remain, since
they are equivalent, and the late change's run leaves the same four. The
testbench runs took 5.4 s of simulation in all at each frozen level and
5.9 s on the patched copy, against the bench budget of 40 s.
