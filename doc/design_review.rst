.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

==================================
Defect detection engine: review
==================================

1 Findings on the plan
======================

The plan was reviewed by reading it against the requirements, before any
design work. Each finding below was shown with a concrete case, and the plan
was changed before the RTL was written. The table gives the case, its
severity, the fix and the testbench run or script that covers it. Runs are
named as in the testbench (``+case=NAME``).

.. table:: Review findings

   ====  ========  ===============================================  ===============================================  ==================================
   Item  Severity  Failing case                                     Fix                                              Covered by
   ====  ========  ===============================================  ===============================================  ==================================
   R1    high      The late change reads ``u_ref`` at shift time,   The replacement is made on the ``u_raw`` write   ECO testbench run
                   but the next stack's frame 0 rewrites each       data from the reference row that the             ``replace_stack_end``, one stack
                   reference word 14 to 16 cycles before the last   correlator already holds. The flag bit and a     boundary in each slot phase
                   frame's shift pass reads it, in both slot        register stage on the write data are in the
                   phases (ECO build, ``replace_stack_end``).       frozen design.
   R2    high      Frame 0 writes ``u_ref`` in every slot A, so     Rows 0 and 1 are read in ``u_ref`` slot B        ``tests/loop_latency``, every
                   frame 1's reference rows 0 and 1 arrive about    during frame 0's last row.                       frame of a stack, frame 1
                   36 cycles late and the loop takes about 63.                                                       included
   R3    high      With stacks of 1 or 15 frames, a stack's last    The raw buffer follows the parity of a frame     ``stack1``, ``stack15``
                   frame and the next frame 0 use the same raw      counter that only reset clears.
                   buffer, and the write overtakes the shift pass.
   R4    high      The kit's SRAM model ORs a write into the old    Simulation uses the project's own model, in      every run (stack-to-stack
                   word, so frame 0 could never clear ``u_sum``.    which a write replaces the word.                 overwrite of ``u_sum``);
                                                                                                                     ``workload``
   R5    medium    A tile with a feature along one axis only gives  A determinant at or below a*b/16 is singular,    ``clamp_singular``; model test
                   a near-zero or negative determinant and a full   gives zero offset and counts an event.           of the review's example
                   2-pixel shift.
   R6    medium    A closed clock gate blocks the synchronous       Every clock gate is open while its domain's      four-state reset simulation
                   reset of its registers, so outputs stay unknown  reset is asserted. Reset lengths cover the       (``tests/reset_xcheck``);
                   after reset.                                     synchronizer, lane register, gate and an edge.   ``rst_core``, ``rst_both``
   R7    high      Queue SRAMs turned R90 put all 139 pins on one   ``u_queue0`` and ``u_queue1`` stand upright      floorplan check in CI (macro
                   horizontal M4 band that the router cannot        (R0 and MY) with pin edges facing.               orientation); top detailed route
                   reach.                                                                                            (run T7, no violation)
   R8    medium    The clock path from the southwest port to the    A repeated trunk along the spine clocks the      flat timing script
                   farthest lane sink, repeated on lower layers,    lanes' pins, the latest arrival is planned at    (``scripts/flat_timing.sh``,
                   comes close to the 600 ps insertion limit.       450 ps, and port budgets count from the mean     runs L5 and T7)
                                                                    clock arrival.
   R9    low       The plan's own figures give 52.7%, not 54%.      The outline follows from the first synthesized   utilization and aspect check
                                                                    area A as width sqrt(2A / 0.54).                 on the placed lane
   R10   low       The taps have no ready signal, so the            The figure is printed only over stacks that      ``workload``
                   throughput figure is met even when a lane        match the model with no drop, and the run
                   corrupts its sums.                               fails otherwise.
   R11   low       The first shift read could wait up to three      The raw buffers' slots are fixed by a free-      ``tests/loop_latency``
                   cycles for its raw-buffer slot.                  running toggle, and the first two source rows
                                                                    of a pass may use either slot.
   ====  ========  ===============================================  ===============================================  ==================================

2 Cases from a second reading
=============================

A second reading of the plan gave the cases below. Each was settled in the
specification before the RTL was written.

.. table:: Cases from the second reading

   ====  ========  ===============================================  ===============================================  ==================================
   Item  Severity  Failing case                                     Fix                                              Covered by
   ====  ========  ===============================================  ===============================================  ==================================
   S1    high      After a core reset in mid-stack, the count       ``tap_first`` marks frame 0 of a stack. After    ``rst_core``, ``boundaries``
                   restarts at the next tile, and every later       reset or enable, pixels are discarded until it
                   stack mixes two regions.                         arrives; stream errors are counted.
   S2    high      A single reset of one clock domain makes a       Four-phase handshake with held, unreset address  ``rst_core``, ``rst_apb``,
                   toggle handshake issue a write of zero, or       and data; after a core reset the core half       ``rst_both``
                   loses the acknowledge and hangs APB.             answers an unseen request with an error; the
                                                                    APB half reports errors while the core is in
                                                                    reset.
   S3    high      A trailer timed by the sequencer overtakes       Each lane sends an end-of-stack mark through     ``boundaries``, ``queue_full``
                   candidates still waiting in the lane FIFOs.      its FIFO (one entry reserved); the merger waits
                                                                    for all four marks before the trailer.
   S4    high      A full queue drops a trailer, so the receiver    The last queue entry is reserved for trailers;   ``queue_full``
                   joins two stacks.                                a trailer that still finds it full waits and
                                                                    later trailers merge into it with the stack
                                                                    range and counts.
   S5    medium    Configuration written between stacks applies     One snapshot at each stack's frame 0 is carried  ``config_change``
                   to the previous stack's filter pass, and a       to that stack's filter pass; later writes apply
                   change of the frame count can lose a trailer.    from the next stack.
   S6    medium    A defect in the overlap of two stripes is        Each lane reports local columns 2 to 29 only,    ``boundaries``
                   reported by both lanes.                          lane 0 also 0 and 1, lane 3 also 30 and 31.
   ====  ========  ===============================================  ===============================================  ==================================

3 Weaknesses known from verification
====================================

The table below lists what the runs and unit tests left open or showed to be
marginal. W7 to W10 come from the first full pass (runs L5 and T7), W11 and W12 from
the second, W13 to W15 from the fourth (L9, T11 and the late change),
W16 and W17 from core resets timed against single APB writes, W18
from the metal-only change made again on L11e, and W19 from a fault of the
table write that every run passed.

.. table:: Known weaknesses

   ====  ====================================================================  ==========================================
   Item  Weakness                                                              State
   ====  ====================================================================  ==========================================
   W1    The mutant draw catches 26 of 30, exactly the bar, so losing any one  open; the four survivors (shifter
         catch fails it. The late change's testbench catches the same 26 at    ``pixel_last``, filter ``mid_valid``,
         the top.                                                              ``test_frames``, ``current_step``) are
                                                                               equivalent under conditions that
                                                                               tests/equivalence asserts in every run,
                                                                               as are the lane's survivors 3, 33 and
                                                                               92, and each assertion was seen to fail
                                                                               on a scratch copy that breaks its
                                                                               condition (runs, surviving mutants
                                                                               record)
   W2    The APB crossing relies on ``clk`` being much faster than ``pclk``:   open; holds at 800 MHz against 100 MHz
         a late acknowledge or refusal ends within about 7.5 ns, before the
         next ``pclk`` sample.
   W3    The lane's pixel counter trusts whole frames from the top;            open; the top only sends whole frames
         ``seq_frame`` does not realign it.
   W4    The four-state reset run is optimistic where Icarus takes an unknown  open; sign-off's gate-level runs pass on
         condition as false, and it runs no tap stream.                        the lane's final netlist from random
                                                                               and all-ones starts
   W5    The catch of one multiplier mutant depends on the gradient width;     open; the late change's testbench
         its scenes were chosen at width 8. A divider mutant (the saturation   therefore starts ``replace_overlap`` with
         flag loaded outside its valid stage) is caught only by the scenes     those stacks, from that case's seed
         of ``clamp_singular``: with the same kinds of stack drawn from
         another random sequence, the late change's testbench missed it.
   W6    The lane is about 1.5 times its planned size and the top's own        stated in runs/grad_bits.rst
         logic about 1.8 times, within the specification's ceilings.
   W7    The routed ECO can only swap Vt flavours. Buffer insertion with       open as a limit of the flow; the slews it
         incremental routing crashed the detailed router, so slew that a       could not mend are fixed at their cause
         faster driver cannot mend stays.                                      (scan-enable tree, output buffers beside
                                                                               their pins), and L9 and T11 have no pin
                                                                               over a slew limit
   W8    Lane hold closes with 1.3 ps to spare at the fast corner (run L6),    open; L9 closes with 1.6 ps after one
         after the ECO moved three cells, one of them a clock-tree delay       cell moved to RVT
         buffer, since its hold loop takes every cell on a failing path.
   W9    The flat timing run times port paths against the mean arrival over    open; port paths are judged by each
         all flat registers, lanes included, not the top's own, so its hold    level's sign-off run
         figures on port paths are not the top's.
   W10   The lane's cached build ran its global route before the fallback to   closed: runs L6 and T8 were built by make
         a full route was added to the stage, so a rebuild runs that stage     signoff in a clean clone
         again.
   W11   The top's drop analysis draws a hard block's whole current from one   open; the top's drop figure rests on the
         point of each of its supply pin shapes, on the block's centre line.   lane LEF's pin shapes, and the lane's own
         With each M6 strap one shape, run T7 read 4.71%; written as 5.4 um    grid is judged by the lane's run
         shapes over the same metal, the same layout read 1.87% (trial on
         T7's database).
   W12   Scan inputs read up to 8 ps worse in flat timing than in the lane     closed from L7: the lane's root clock
         alone, so the lane's global route pads each scan input under 16 ps    buffer removed the difference, and the
         of hold slack with a buffer: 4,381 buffers, 8% of the lane's cells.   pads are gone
   W13   The ECO stage's detailed route leaves 65 router violations on the     closed from L9f: 29 lay on tapered pin
         late change (L9e), the same whether the touched nets alone or all     segments of the clock nets with a
         nets are routed again, so the stage routes the whole lane, which      non-default rule, which the stage now
         the specification does not want.                                      routes again with the touched nets
                                                                               (runs/README.rst, section 2.2). L9f's
                                                                               touched nets routed with none, and 121
                                                                               frozen nets changed their routing,
                                                                               against 18,702 in L9e
   W14   The planned scan-enable tree loses 4 of its 584 buffers in the        closed: the place stage holds the
         tree stage's repair, and two upper buffers then drive 23 and 30       tree's nets by dont_touch, and the tree
         loads against the plan's 8.                                           stage's check and the floorplan check
                                                                               hold every fanout to the plan (L10: 584
                                                                               buffers; L9's tree stage fails it with
                                                                               8 faults)
   W15   The GDS targets follow file dates, so a fresh clone streams both      closed: GDS, final pictures and hand-off
         levels' GDS again from unchanged databases.                           views hang on keys of their inputs'
                                                                               content, so on the release build with
                                                                               every source touched again make -n
                                                                               lists key checks only
   W16   Up to release 1.1 the APB half tested the acknowledge before its      closed: the APB half trusts its view of
         view of the core reset, and trusted a view sampled as its request     the core reset from one pclk edge after
         rose. A write acknowledged just before ``rst_n`` (assertion 17.7 to   the request rose, and tests it ahead of
         18.7 ns after the setup edge) completed without error and was then    the acknowledge. ``rst_core`` places
         lost, and a write raised in the reset's last pclk cycle (release      ``rst_n`` at nine times against a
         6.6 to 7.4 ns after the setup edge) ended with an error and took      write's setup edge, and fails on the
         effect.                                                               release 1.1 crossing at six of them
   W17   The timed resets of ``rst_core`` hold their meaning only at the       open; a one-off sweep simulation of the
         default clock phase and the exact 8:1 ratio, and run after the        crossing over 25 phases, not kept in the
         drain, not in mid-traffic. In RTL simulation an access sampled        repository, found no access that ended
         8.8 ns or more before the release always ends with an error, so       with an error and an effect, or without
         a bound of the reset's last pclk cycle would hold with one clk        an error and without it, and no hang.
         cycle to spare, less than the synchronizers and the two clocks'       Section 4.1 of the interface
         insertion delays can move.                                            specification states the bound as the
                                                                               reset's last two pclk cycles
   W18   The metal-only change's detailed route leaves its guides on M2 to     open; ``lane_meco`` lists V5 and M6 as
         M4 for short jogs on M5 (5 of 74 nets on L11e), so V4 and M5 change   standing. A lower layer range, the
         as well and the change needs nine masks, two more than on L10e.       router's own layer option and blockages
                                                                               on the jogs did not keep the route
                                                                               below M5 (runs/README.rst, section 2.15)
   W19   With pclk at exactly eight clk cycles and one phase, the table write  closed for the three testbenches:
         requests of ``ff_load`` reached each lane in the phase of the slot    ``ff_load`` runs with pclk at 10.03 ns,
         toggle in which slot B comes next (all but one of 345 in lane 0, and  and ``replace_reference`` of the late
         that one met no frame read). A lane whose write does not wait for     change's and the metal-only change's
         slot B (``table_pending | slot`` for ``table_pending & slot``) then   testbenches at 10.03 ns with its phase of
         gave the same words, and the frozen, late change's and metal-only     7.9 ns, so that the requests reach the
         testbenches passed it in every run.                                   lanes in both phases. Each fails on that
                                                                               fault at the top's ports (runs, surviving
                                                                               mutants record, section 2). The other
                                                                               cases keep the exact ratio (W17)
   ====  ====================================================================  ==========================================

4 Review of the late change
===========================

The specification of the late change (specification, section 11) was
reviewed against the interface specification and the RTL, and each case was
run in simulation. The table gives each finding and how section 11 now
settles it. Runs named here are those of the ECO testbench.

.. table:: Findings on the late change

   ====  ========  ===============================================  ===============================================  ==================================
   Item  Severity  Failing case                                     Fix                                              Covered by
   ====  ========  ===============================================  ===============================================  ==================================
   E1    medium    A table write between frame 0 and frame 1,       The ECO model frees a stack only when a write    ``replace_table``; model test of
                   with the taps idle, was called free, though      may meet one of its frames in flight. A run      a write between two frames and
                   the interface fixes it: R keeps the old entry    must rewrite a word between the two frames at    during one
                   and frame 1 takes the new one. The substitution  pixels that are 4095 in both.
                   at a saturated reference pixel went untested.
   E2    low       The trailers' ``written`` and ``dropped``        Section 11.1 lists these fields, ``DROPPED``     trailers and ``DROPPED`` in every
                   fields and ``DROPPED`` follow the candidates,    and the queue's level among what changes.        ECO run
                   so they change too (``replace_stack_end``,
                   stack 0: 8 written against 35 without the
                   replacement, by the model).
   E3    low       The cycle figures held in one phase of the       Both phases are given. Word 9 is read in the     ``replace_stack_end``, one idle
                   free-running slot toggle only. With one idle     first slot B after frame 0's word 255 leaves     cycle in its second stack
                   cycle more the ``u_raw`` write moves from t3 +   flat-field correction.
                   1 to t3 + 2 and the rewrite from 32r + 4c + 8
                   to + 9. Word 9's look-ahead read was placed in
                   frame 0's last row.
   E4    low       The boundary paragraph named only iy = -1 and    The rule is given for every offset.              ``replace_stack_end`` for iy = -1;
                   iy = 0, though every negative offset reads                                                        other offsets not run in the
                   every word after the next stack's rewrite, and                                                    testbench
                   every offset of 0 or more the bottom row's last
                   read.
   E5    low       With ``THRESHOLD`` at 0x7FFF a run can hold      Each run must change a checked word against the  case generator, which rejects a
                   every listed case, write no candidate and pass   build without the replacement, and the boundary  case that misses a rule; the ECO
                   on the frozen lane.                              case also against a last frame that takes the    testbench on the frozen lane
                                                                    next stack's reference.                          fails ``saturated`` and every
                                                                                                                     ``replace_`` run
   ====  ========  ===============================================  ===============================================  ==================================

5 Review of the metal-only change
=================================

The specification of the metal-only change (specification, section 12) was
read against sections 3.6, 3.7 and 11, the interface specification, the
patched filter and reference model and the late change's patches. The
metal-only testbench passed all twelve runs at the top, with a figure of
1,024 cycles per tile. Four more cases were written for the review, run on
the patched RTL and on the same RTL with the strict test, and not kept:

* five back-to-back 1-frame stacks at thresholds of 32767, 32766, 32767,
  -32768 and 32767, each written during the stack before, with scores at
  the threshold at (0, 0) and (31, 31) and one below it in row 31
* ``THRESHOLD`` left at its reset value, with clamped scores at edges and
  corners
* a replaced pixel of a 2-frame stack that scores exactly ``THRESHOLD``
* the plateau of M1, which stack 3 of ``threshold_equal`` now holds

All four match the model on the patched RTL and fail on the strict one. The
table gives the faults found.

.. table:: Findings on the metal-only change

   ====  ========  ===============================================  ===============================================  ==================================
   Item  Severity  Failing case                                     Fix                                              Covered by
   ====  ========  ===============================================  ===============================================  ==================================
   M1    medium    A plateau whose upper edge has a gap reports     Sections 3.7 and 12.1 now say that a plateau     ``threshold_equal`` stack 3, in
                   more than one pixel. With scores of 32767 at     pixel reports when no earlier in-tile            which (5, 10) and (7, 10) report.
                   (5, 10), (6, 11) and (7, 10) of lane 1 and       neighbour has an equal score, so that a row,     On the late change's RTL a case of
                   ``THRESHOLD`` at 32767, pixel (7, 10) has no     column, diagonal, anti-diagonal or square        stacks 0 and 1 and the V alone
                   earlier neighbour on the plateau, and the RTL    reports one pixel and a V one pixel per point    fails with neither V pixel
                   and model report (5, 10) and (7, 10). Section    of its upper edge, with this V as the example.   reported.
                   12.1 says the first pixel and no other, and      RTL and model are unchanged. The metal-only
                   section 3.7 one peak. At 32766 the earlier       case generator adds the V to stack 3 of
                   builds report both as well.                      ``threshold_equal`` with the model's words,
                                                                    and section 12.3 and the patches' notes list
                                                                    it.
   M2    low       Section 12 says that sections 3.7 and 11 hold    Section 12 now says that section 11 holds for    ``threshold_equal`` stacks 0 and 1
                   for the frozen and late-change builds, and       the metal-only build as written, and that        and every ``replace_`` run
                   section 11 applies to the late change's build    section 3.7 and section 1's peaks "above the
                   only, so the replacement in the metal-only       threshold" hold for the frozen and
                   build rests on "differs in the threshold test    late-change builds only. Section 11's scope
                   alone". It does replace: in a 2-frame stack      names both the late change's and the
                   with ``THRESHOLD`` at 316, the peak at lane 1    metal-only build.
                   (11, 25) scores 316 only through the
                   replacement. Section 1 still says peaks above
                   the threshold.
   M3    low       Section 12.2 says that the interface holds as    The interface cites section 3.6 of the           reading only
                   written, but its candidate word takes the score  specification for the score field.
                   field from section 5 of the specification,
                   which is the top's unit table. The score is
                   defined in section 3.6.
   ====  ========  ===============================================  ===============================================  ==================================

No other fault was found. Scores at ``THRESHOLD`` in edge columns, rows 0
and 31 and both corners, one below and one above, plateaus of two and four
pixels, 32767 at the reset value, -32768 at pixel (0, 0) of lane 0, the
candidate word's score field, trailers, ``DROPPED``, the queue under
``queue_full`` and the threshold snapshot at back-to-back stacks all came
out as section 12 gives them.
