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
   lane   92       control   ``u_filter.column_step`` stuck at 1 in the set term of      equivalent in the top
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

2 Tests for faults of the table write
=====================================

With mutant 101 a flat-field table write takes slot A of ``u_ff``, which
the frame reads use. The read of that cycle is lost and the prefetch takes
the old word of the written address, so four pixels are corrected with the
wrong gain. The frozen cases load lane 0's table only before the first
frame, and the reload of lane 2 during a stack is free, so no run saw it.

``ff_load`` therefore writes 64 words of lane 0's table again with their
own content during its last stack. The table does not change, so the model
keeps the stack exact (the interface specification, section 6, lets a frame
in flight see either word). ``tap_valid`` gaps of 2% in that stack move the
writes against the frame reads.

The fault ``table_pending | slot`` for ``table_pending & slot`` (line 162
of rtl/dde_lane.v, outside the draw) lets a write go in the first cycle after
its request, in either slot, and writes the held word again in every slot B.
While ``ff_load`` ran pclk at exactly eight clk cycles, every request
reached the lane in the phase of the slot toggle in which slot B comes next,
so the write still took slot B and no output changed. ``ff_load`` now runs
with ``+pclk_ns=10.03``. The pclk edges then move by one clk cycle against
clk about every 42 pclk cycles, and the requests reach the lane in both
phases. The table below gives the top-level run of ``ff_load`` from a start
of all ones on scratch copies of the RTL with each fault applied by hand,
and the writes that met a frame read of lane 0, as counted by a monitor
bound into the lane of the scratch build. The run stops at its fifth error.

.. table:: ``ff_load`` with each fault of the table write

   ==========================  ===================================  ===================================
   RTL                         pclk 10.00 ns                        pclk 10.03 ns
   ==========================  ===================================  ===================================
   as frozen                   pass, no write meets a read          pass, no write meets a read
   mutant 101 (``~slot``)      fails at cycle 67,964, 33 writes     fails at cycle 68,070, 33 writes
                               meet a read                          meet a read
   ``table_pending | slot``    pass, no write meets a read          fails at cycle 68,070, 19 writes
                                                                    meet a read
   ==========================  ===================================  ===================================

Both faults fail first on a lane 1 candidate, since the wrong pixels of
lane 0 move the registration of every lane:

.. code-block:: text

   BENCH FAIL cycle 68070: stack 3 lane 1: expected 40d4010001762075 (expect.hex line 64), received 40d401000173206a

The late change's and the metal-only change's testbenches carry the same
rewrite in ``replace_reference``, which now runs with ``+pclk_phase_ns=7.9
+pclk_ns=10.03``. With ``table_pending | slot`` in the patched copies, each
testbench passed all twelve runs at the exact ratio, and now fails
``replace_reference`` at cycle 92,652 on a lane 0 candidate of stack 6
(``expected 4180e20000df1f30 ... received 4180e20000e11f30``).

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
   4       ``pixel_count`` reaches 1 exactly four cycles after ``word_ready``.  lane 2 shifter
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
   92      Where the mutant's ``tail_pending`` would be set and the design's    lane 0 tail output
           is not, the next wrapping step finds the filter idle (no score,
           flush or valid test entry in flight), ``score_next`` in row 0 and
           ``tail_row`` below 31, and pixel (0, 0) is the next output. The
           mutant's extra output is then an empty score of row 0 whose
           position the pass's first score takes again, and it leaves the
           score line before any pop reaches it.
   ======  ===================================================================  =========================

The assertions hold in 24 of 24 runs (``EQUIV PASS: 24 of 24 runs hold
every condition``), and the two rst_core runs each check one extra output
of mutant 92 (``EQUIV NOTE lane 0 tail output: 1 extra outputs of mutant
92 checked``). Each assertion was seen to fail on a scratch copy of the RTL
outside the repository. The table below gives the change, the first line
of the harness and the runs that failed.

.. table:: Assertions seen to fail

   ======  ====================================================  ==================================================================  ============
   Mutant  Change in the scratch copy                            First miss                                                          Runs failed
   ======  ====================================================  ==================================================================  ============
   3       stack sequencer advances ``seq_index`` at pixel       ``EQUIV FAIL time 32470000: lane 0 frame end: seq_index 1 in the    workload, 64
           1022 of a frame                                       cycle before, 0 at the mark``                                       misses
   4       shifter's pixel count skips from 3 to 1               ``EQUIV FAIL time 32511250: lane 2 shifter: pixel_count 1 at 3      workload,
                                                                 cycles after word_ready``                                           3,901 misses
   22      lane 1's ``cfg_edge`` tied to 01, as lane 0's         ``EQUIV FAIL time 36411250: lane 1 peak test: empty entry at        2 of 24
                                                                 position 0 would be a peak``
   27      lane 0's flush starts one cycle after the last        ``EQUIV FAIL time 53093750: lane 0 peak test: pass_end 1025 cycles  24 of 24
           score, from a registered ``score_last``               after the load of test_frames``
   29      lane 2's flush takes its current step at              ``EQUIV FAIL time 53051250: lane 2 peak test: current_valid high    24 of 24
           ``flush_count`` = 1 instead of 0                      in a cycle without current_step``
   33      lane 0's ``done_first`` cleared at                    ``EQUIV FAIL time 32513750: lane 0 pass start: done_first 0 before  24 of 24
           ``reg_shift_valid``                                   the first sum, 1 at reg_shift_valid``
   92      lane 0's ``virtual_column`` reset to 31               ``EQUIV FAIL time 51761250: lane 0 tail output: the extra output    14 of 24
                                                                 would be pixel (31, 31), the pass's last``
   ======  ====================================================  ==================================================================  ============

The first lines come from the workload run, except for 22, whose misses
come only from the two queue_full runs (136 in each). The testbench itself
passed every run on the copies for 29, 33 and 92, the workload run on the
copy for 3, and 22 of 24 runs on the copy for 27. It failed 10 runs on the
copy for 22, since the edge setting moves lane 1's candidates.

None of the assertions for 22, 27, 29 and 33 can fail under its own mutant,
because the mutant leaves the condition as it is, so each was shown on
another change that breaks the condition. Mutant 22 holds ``mid_valid`` and
therefore ``left_valid`` at 1, and the assertion looks at entries whose
``left_valid`` is low. Mutant 27 changes the value of ``test_frames`` but
not when it is loaded or when ``pass_end`` comes. Mutant 29 makes
``current_step`` high in every cycle, and the assertion looks at cycles
without it. Mutant 33 changes only the load of ``pass_first``, and the
assertion reads ``done_first`` and ``reg_shift_valid``. Each of the four
was also applied by hand to a scratch copy in its own lane only, through a
renamed copy of the unit that only that lane instantiates. The testbench
passed 24 of 24 runs on each copy, and the assertions held in 24 of 24.

3.2 What the assertions leave out
---------------------------------

Two parts of the arguments are reasoned only. With mutant 22 the test
registers load one pass start early, at an empty entry of position 0, and
take the same values, because the pass registers change only at the next
pass's first sum. With mutant 29 the current entry also changes in cycles
without a score, and the score line takes it then, but only during the
flush, and those entries leave the line before any valid pop reaches them.

3.3 Mutant 92
-------------

The mutant sets ``tail_pending`` whenever ``virtual_column`` ends in 31
while the filter's last row is inactive. That state follows only a core
reset that reaches the lane in the cycle with ``virtual_column`` = 30, or a
power-up value. ``rst_core`` ends with such a reset, 1,097 cycles after the
last pixel of a 1-frame stack. The stack is lost (section 2 of the case
notes), and the next stack is checked whole. The mutant's one extra filter
output comes at the next pass's input (1, 0) as pixel (30, 31), since
``tail_row`` was last loaded at input (31, 31). It lands at score position
0 just before the pass's first score, which starts the count again, and it
is neither last nor popped. A core reset leaves the filter empty and
``score_next`` at 0, and the lane starts every pass after it with
``in_first``, so no input at the top's ports changes an output.

The harness keeps the mutant's ``tail_pending`` beside the design's and
checks every extra output that the mutant would give against the condition
in 3.1. Under the mutant itself the two registers agree, so the assertion
is made on the frozen design only. In the runs, the extra output comes once
in each rst_core run and meets the condition.

The scratch copy for 92 resets lane 0's ``virtual_column`` to 31, so that
every core reset leaves the mutant's state. From a start of all ones
``tail_row`` then holds 31 at the first pass, and in rst_core and rst_both
a reset after a whole pass leaves it at 31 too. The extra output would then
be taken as the pass's last pixel. The assertion failed in 14 of 24 runs on
that copy, while the testbench passed all 24. With mutant 92 applied to the
same copy as well, the testbench failed in exactly those 14 runs and passed
the other 10. In the workload run from all ones it failed 571 cycles after
the assertion's miss:

.. code-block:: text

   BENCH FAIL cycle 41980: stack 0 lane 0: expected 40009000021a3cc9 (expect.hex line 1), received 40009100021a3cc9

A power-up state with ``virtual_active`` low, ``virtual_column`` ending in
31 and ``tail_row`` at 31 would have the same effect on the first pass. The
mutant check starts from all ones, where ``virtual_column`` counts on
during the reset, and the proof starts from zeros, so neither reaches it.

4 Figures
=========

The table below gives the catch of each run. The release figures are those
of the last full runs. The other figures come from runs with ``ff_load``
and ``replace_reference`` at pclk 10.03 ns, made side by side:
``signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so/lane``, the same for ``signoff/top.toml`` (out
build/so/top), and after ``make eco-src`` and ``make meco-src``, ``signoff
run signoff/top_eco.toml --only lock,design,bench,mutants -j 3 --out
build/so/top_eco`` and the same for ``signoff/top_meco.toml`` (out
build/so/top_meco).

.. table:: Mutant catch of the release runs and at pclk 10.03 ns

   ========  ==================  ==================  ==================  ==================
   Level     All, release        All, 10.03 ns       Control, release    Control, 10.03 ns
   ========  ==================  ==================  ==================  ==================
   lane      28 of 30 (93.3%)    28 of 30 (93.3%)    18 of 20 (90%)      19 of 20 (95%)
   top       26 of 30 (86.7%)    26 of 30 (86.7%)    20 of 20 (100%)     20 of 20 (100%)
   top_eco   26 of 30 (86.7%)    26 of 30 (86.7%)    20 of 20 (100%)     20 of 20 (100%)
   top_meco  four survivors      26 of 30 (86.7%)    \-                  20 of 20 (100%)
   ========  ==================  ==================  ==================  ==================

The survivors are the same mutants as in the release runs (lane 3, 33 and
92, top 4, 22, 27 and 29), and mutant 101 is caught by ``ff_load``
(``case=ff_load,pclk_ns=10.03`` in the lane's mutants.csv). The late
change's and metal-only change's runs leave the same four as the top. The
record run of ``top_meco`` lists those four survivors and no count.
