.. ===========================================================================
.. specification.rst : design specification of the detection engine
.. ===========================================================================

==========================================
Defect detection engine: specification
==========================================

1 Design
========

The engine is the image processor behind the dark-field camera of an EUV
mask-blank inspector. It is built in ASAP7 and runs at 800 MHz (1.25 ns) at
the SS corner (0.63 V, 100 C). Four tap streams of 12-bit pixels enter on the
west edge, one pixel per cycle each, in lockstep. Each stream is a 32-column
stripe that overlaps its neighbours by four columns, so the four stripes
cover 116 columns. A tile is one 32 x 32 frame of one stripe. A stack is 1
to 16 frames of the same region, and the next stack may follow with no idle
cycle.

Each lane corrects a frame with its flat-field table, correlates it with the
stack's first frame, shifts it by the registration result and adds it to the
running sum. On the stack's last frame the sum streams through the matched
filter, and peaks above the threshold leave as candidates. The top turns the
four lanes' correlation sums into one shift per frame, sequences stacks,
merges candidates into a 64-bit valid/ready stream on the east edge and holds
the APB register bank.

The lane (module ``dde_lane``, level ``lane``) is hardened once and placed
four times. The top (module ``dde_top``, level ``top``) holds the spine
logic, two SRAMs and the four lane instances, 22 SRAM macros in all. Ports,
registers and stream formats are given in the interface specification
(doc/interface.rst).

2 Clocks, resets and modes
==========================

.. table:: Clocks and modes

   ===========  ======================================  ========================
   Name         Kind                                    Value
   ===========  ======================================  ========================
   ``clk``      core clock, port at the southwest       1.25 ns in ``func``,
                corner                                  10 ns in ``shift``
   ``pclk``     APB clock, asynchronous to ``clk``      10 ns in both modes
   ``func``     main mode                               ``scan_en`` = 0,
                                                        ``test_mode`` = 0
   ``shift``    scan shift                              ``scan_en`` = 1,
                                                        ``test_mode`` = 1
   ===========  ======================================  ========================

Setup uncertainty is 40 ps and hold uncertainty 10 ps on every clock in
every mode. On-chip variation is a 5% derate, early and late, on cells and
nets, and 10% on the SRAM, which has a typical view only. The SRAM's 10%
applies to its delays and to its setup and hold checks, each made larger.
Figures of paths that start or end at an SRAM pin are estimates, because
they rest on that typical view.

``rst_n`` is asserted asynchronously at the top and released through a
two-stage synchronizer. The top sends it to every lane through one register,
and the lane registers it once more and uses it as a synchronous reset.
``presetn`` is asserted asynchronously and released through a two-stage
synchronizer in the ``pclk`` domain. No ASAP7 scan flip-flop has an
asynchronous reset, so every other flip-flop has a synchronous reset or none.
Clock gates (``dde_clock_gate``), SRAMs (``dde_sram_256x64``) and
synchronizers (``dde_sync``) sit behind wrappers. Every clock gate is open
while its domain's reset is asserted, so that synchronous resets take effect
behind it.

3 Arithmetic
============

The reference model (model/dde_model.py) implements this section bit for
bit. ``>>`` is an arithmetic shift (floor division by a power of two),
clamp(v, lo, hi) limits v to [lo, hi], and x, y are the column and row in the
tile (0 to 31).

3.1 Flat-field correction
-------------------------

For a raw pixel p (12 bits) with table entry {gain, offset}::

    t = max(p - offset, 0)
    f = min((t * gain + 256) >> 9, 4095)
    saturated = (p == 4095)

The corrected pixel f and the saturated flag are stored in the raw buffer as
{3'b000, saturated, f}. Saturated pixels are counted in ``stat_saturated``.

3.2 Correlator
--------------

R is the stack's first frame after correction, F the current frame after
correction. Neighbours outside the tile take the nearest edge pixel::

    Gx = R(min(x+1,31), y) - R(max(x-1,0), y)
    Gy = R(x, min(y+1,31)) - R(x, max(y-1,0))
    D  = F(x, y) - R(x, y)
    gx = Gx >> (13 - G),  gy = Gy >> (13 - G),  d = D >> (13 - G)

with G = ``GRAD_BITS``. The five sums over all 1,024 pixels of the frame are
``gxx`` = sum gx*gx, ``gyy`` = sum gy*gy, ``gxy`` = sum gx*gy, ``gxd`` = sum
gx*d and ``gyd`` = sum gy*d, each 2G + 10 bits wide. A lane sends them for
every frame, frame 0 included.

3.3 Registration solver
-----------------------

The solver adds the four lanes' sums into A, B, C, P and Q (2G + 12 bits).
With k the smallest value of 0 or more for which A >> k and B >> k are both
below 2^15::

    a = A >> k,  b = B >> k,  c = C >> k
    p = clamp(P >> k, -2^17, 2^17 - 1),  q = clamp(Q >> k, -2^17, 2^17 - 1)
    det = a*b - c*c
    nx  = b*p - c*q
    ny  = a*q - c*p

The frame is singular when 16 * det <= a * b, which takes in a zero or
negative determinant. For each of n = nx, ny the offset o in 1/16 pixel is::

    m = |n|
    r = 32                                 if m >= det
    r = min((floor(64*m / det) + 1) >> 1, 32) otherwise
    o = -r if n > 0, else r

Frame 0 of a stack and a singular frame get o = 0 in both axes. A singular
frame other than frame 0 increments ``SINGULAR``. The returned (ox, oy) is
the read offset of the shifter, so that the shifted frame lines up with R.

3.4 Bilinear shifter
--------------------

For offset o (ox or oy), the integer part is i = o >> 4 and the fraction
u = o & 15. With P the corrected pixels of the frame, sx0 = clamp(x + ix, 0,
31), sx1 = clamp(x + ix + 1, 0, 31), and sy0, sy1 alike::

    O(x, y) = ((16-ux)*(16-uy)*P(sx0,sy0) + ux*(16-uy)*P(sx1,sy0)
             + (16-ux)*uy*P(sx0,sy1) + ux*uy*P(sx1,sy1) + 128) >> 8

3.5 Accumulator
---------------

S(x, y) = O(x, y) on frame 0 of a stack, else the stored S(x, y) + O(x, y).
S is 16 bits and cannot overflow in 16 frames.

3.6 Matched filter
------------------

On the stack's last frame, S streams through the filter. Outside the tile S
takes the nearest edge value. With coefficients c0 to c8 (signed 8 bits,
row by row from the top left)::

    r = sum over j, i in -1..1 of c[3*(j+1) + (i+1)] * S(x+i, y+j)
    s_b = sum over the same window of S(x+i, y+j)      (background)

The inverse square root of the background uses a table of 48 entries.
With b = max(s_b, 1) and n its number of bits::

    e  = 2*ceil(n/2) - 6
    m  = b >> e  if e >= 0,  else b << -e              (16 <= m <= 63)
    g  = round(65536 / sqrt(m))                        (table, 15 bits)
    score = clamp((r * g) >> (12 + e/2), -32768, 32767)

The score is r / sqrt(s_b) in units of 1/16.

3.7 Peak detection
------------------

A pixel is a candidate when its score is above ``THRESHOLD`` (signed), it is
in a reporting column (interface, section 3.2), its score is above that of
each in-tile neighbour that comes before it in raster order and at least
that of each in-tile neighbour after it.

A pixel of a plateau of equal scores therefore reports only when no in-tile
neighbour before it in raster order has an equal score. A row, column,
diagonal, anti-diagonal or square reports one pixel, its first in raster
order. A V or other plateau with a gap in its upper edge reports one pixel
for each point of that edge with no earlier neighbour on the plateau. With
equal scores at (5, 10), (6, 11) and (7, 10), pixels (5, 10) and (7, 10)
report.

4 Lane
======

.. table:: Lane units

   ========================  ======================================================
   Unit                      Function
   ========================  ======================================================
   ``dde_flatfield``         correction and saturation flag (3.1)
   ``dde_correlator``        gradients, difference and the five sums (3.2)
   ``dde_shifter``           bilinear shift pass over the previous frame (3.4)
   ``dde_accumulator``       read-modify-write of the running sum (3.5)
   ``dde_matched_filter``    filter, inverse square root, threshold, peaks (3.6, 3.7)
   ``dde_lane_ctrl``         pixel counters, frame roles, SRAM slot schedule
   ``dde_cand_fifo``         candidate FIFO towards the top, 16 entries
   ========================  ======================================================

4.1 SRAM slot schedule
----------------------

Each lane holds five ``fakeram_256x64`` macros (16.72 x 42.0 um, single
port, 218 ps access). Every macro holds one tile, four pixels of 16 bits a
word, word w = 8y + x / 4. A free-running toggle, cleared by reset, splits
the cycles into slot A (toggle 0) and slot B (toggle 1), and each macro is
accessed at most once per slot.

.. table:: Slot assignment

   ================  ===========================  ======================  =======================
   Instance          Contents                     Slot A                  Slot B
   ================  ===========================  ======================  =======================
   ``u_ff``          flat-field table             read for the incoming   table write
                                                  frame
   ``u_ref``         stack's first frame          reference write         look-ahead reads of
                                                  (frame 0) or            words 0 to 9 (rows 0
                                                  correlator read         and 1) from frame 0's
                                                                          last row on
   ``u_raw0``,       alternate frames, pixel      write of the incoming   shifter read of the
   ``u_raw1``        and flags                    frame                   previous frame
   ``u_sum``         running sum                  read                    write
   ================  ===========================  ======================  =======================

The raw buffer is chosen by the parity of a frame counter that only reset
clears, so that stacks of odd length alternate too. A shift pass reads 264
words: the first two source rows in slots A and B (its buffer's slot A is
free then, because the incoming frame writes the other buffer), then one row
per 32 cycles in slot B. A pass so takes 1,024 cycles, and the next pass
never waits for it.

4.2 Candidate FIFO
------------------

The FIFO holds 16 words. A candidate is pushed while fewer than 15 are used,
and otherwise dropped and counted for its stack. After the last candidate of
a filter pass the lane pushes an end-of-stack mark, which the reserved entry
always takes. The top never stalls a lane's FIFO for longer than the other
lanes' backlog, and a filter pass lasts 1,024 cycles, so one mark at most is
in a FIFO.

5 Top
=====

.. table:: Top units

   ========================  ======================================================
   Unit                      Function
   ========================  ======================================================
   ``dde_tap_pipe``          input registers for the four taps, two stages
   ``dde_stack_seq``         stack start, frame index and role, stack identifier,
                             configuration snapshot
   ``dde_reg_solver``        four-lane sums, normalisation, determinant, quotients (3.3)
   ``dde_cand_merger``       round robin over the lanes, end-of-stack marks,
                             trailers, 512-entry queue in ``u_queue0`` (even
                             entries) and ``u_queue1`` (odd), output register
   ``dde_apb_regs``          register bank, table writes, crossing between ``pclk``
                             and ``clk``
   ========================  ======================================================

The merger takes at most one lane word per cycle, round robin over lanes
whose head is a candidate. A lane whose head is a mark is held there until
all four heads are marks. It then removes the four marks and writes one
trailer. Candidates are never stalled by the queue: when it is full they are
removed and dropped, so the lane FIFOs drain at all times.

6 Registration loop
===================

The loop runs from the last pixel of frame k at a lane's ``pix_`` input to
the first read of ``u_raw`` for frame k with its new shift. It takes at most
30 cycles. Every segment is registered at both ends.

.. table:: Loop budget

   ================================================  ======
   Segment                                           Cycles
   ================================================  ======
   Lane input register, flat-field multiply          4
   Difference and products (two stages), accumulate  4
   Lane output register, top input register          2
   Four-lane sum, normalise, products, determinant   7
   Two quotients (radix 4), round and clamp          6
   Top output register, lane input register          2
   Read address with the new shift, first read       2
   Slot alignment                                    0 or 1
   Total                                             27 or 28
   ================================================  ======

7 Floorplan and clocking
========================

A lane is about 54% utilized at a width-to-height ratio of 2:1, where
utilization is standard-cell and macro area over core area. Its outline
follows from the first synthesized area A as width sqrt(2A / 0.54) and half
that height. The five macros stand upright in one row along the edge away
from the spine, paired with their pin edges facing across logic channels,
because the macro pins are all on one edge on M4 and M4 runs horizontally
only. The logic band runs along the spine-facing edge, and every lane port
sits on that edge, clustered at the end that faces the die's centre.

The top is a rectangle about 1.6 times as wide as it is tall. Lane 0 (R0) and
lane 1 (MY) are placed above the spine, lane 2 (MX) and lane 3 (R180) below
it. The two lanes of a row are separated by a plain channel of at most 12 um.
The spine runs west to east in data-flow order: tap registers, stack
sequencer and solver at the centre beside the lane ports, the merger with
``u_queue0`` (R0) and ``u_queue1`` (MY), and the APB bank at the east edge.
Sensor taps enter on the west edge, and candidates and APB leave on the east
edge.

The core clock enters at the southwest corner. A trunk of repeaters runs
along the spine to the centre, where the lanes' clock pins and the spine's
tree branch, and the spine's tree is delayed by the lanes' own insertion.
The trunk is routed on the clock layers, M4 to M7. Insertion delay is
limited to 600 ps to every flop and macro pin, with the latest arrival
planned at 450 ps, and skew to 100 ps across the flat core domain, both at
the slow corner. Insertion delay is a pin's late derated arrival. Skew is
the latest late arrival less the earliest early arrival, less the
common-path pessimism of those two pins (late less early arrival at the
last clock pin that both paths share). SRAM clock pins hang on the register
tree. Port budgets
count from the mean clock arrival at the registers. The derivations of the
outlines, pins and port budgets are in the floorplan notes (doc/floorplan.rst).

8 Power
=======

Lanes route signals on M1 to M6 and carry their grid on M1, M2, M5 and M6,
with supply pins on M6. The top routes signals on M1 to M7 and adds an M8
and M9 mesh, fed from bump sites on a 50 um grid for each rail, which joins
the lanes' M6 pins and the spine's grid. Static IR drop is limited to 3% per
rail in all, shared as 1.0% in the lane and 2.0% at the top, with 2.0 mW
assumed per SRAM.

9 Scan
======

Every flip-flop but the reset synchronizers is a scan flip-flop (``SDFH``,
whose inverting output inverts the chain). Each level has its own chains,
one clock per chain, stitched by placement. No chain ends on a
synchronizer's first stage. The lane has two chains on ``scan_in[1:0]`` and
``scan_out[1:0]``, which the top brings to its ports ``scan_in[2i+1:2i]`` and
``scan_out[2i+1:2i]`` for lane i. The top's own chains are chain 8 (``clk``)
and chain 9 (``pclk``). Shift runs both clocks at 10 ns.

From release 1.1 both levels also carry spare scan flip-flops, which hold no
state of the function. They are clocked by ``clk`` with SE, SI and D tied
low and are on no chain (floorplan, section 12).

10 Verification
===============

The reference model (model/dde_model.py) implements section 3 and the
engine's stream, configuration, reset and candidate rules bit for bit. The
case generator (model/gen_cases.py) writes each testbench run's stimulus,
events and expected words under tests/cases/, and the testbench
(tb/dde_tb.sv) drives the top's ports from them and checks every candidate
stream word and register read. The runs are listed in model/cases.rst. The
registration loop is measured on every frame of a stack by
tests/loop_latency, and the floorplan and scan plan are checked on the placed
design by scripts/check_floorplan.

11 Late change
==============

This section applies to the ECO build and the metal-only build of the lane
(section 12), which are built from the sources with the ECO's RTL change
applied (eco/rtl.patch). The frozen build stores and shifts every corrected
pixel as sections 3 and 4 give them. Ports, registers, SRAM slots, the outline, the pins and the top are
the same in both builds.

11.1 Function
-------------

In frame n of a stack, a pixel whose raw value p is 4095 is replaced before
shifting by the pixel of the stack's reference frame R (section 3.2) at the
same column and row. Frame 0 is never replaced. With F the corrected pixel
of section 3.1::

    s       = (p == 4095)
    P(x, y) = R(x, y)    if s and n >= 1
    P(x, y) = F(x, y)    otherwise

P is the pixel that the bilinear shifter interpolates (section 3.4), and the
raw buffer stores {3'b000, s, P(x, y)}. R is taken at the frame's own column
and row, not at the registered position, because the frame's offset is
known only after its last pixel. The correlator still takes F, so the five
sums, the offsets and ``SINGULAR`` are those of the frozen build. Only the
running sum, the scores and the candidates change, and with the candidates
whatever counts them: the trailers' ``written`` and ``dropped`` fields,
``DROPPED``, and the queue's level and timing.

The table below gives the outcome in each case that the rule above does not
settle on its own.

.. table:: Replacement cases

   ==============================  ==================================================
   Case                            Outcome
   ==============================  ==================================================
   flag                            bit 12 of the 16-bit entry, set when the raw value
                                   is 4095 (3.1). A pixel that the gain clamps at
                                   4095 is neither flagged nor replaced.
   entry written                   {3'b000, 1, R(x, y)}. The flag stays set.
   frame 0                         never replaced, stored and shifted as F
   saturated reference pixel       R(x, y) is substituted all the same
   first frame after a reset       always a frame 0 (interface, section 1.1), so
                                   nothing is replaced
   stack of 1 frame                nothing is replaced, and the candidates and
                                   trailers equal the frozen build's
   overlap columns                 replaced in each lane that receives the pixel,
                                   from that lane's own R
   table write during a stack      P takes R as stored. A write made while the
                                   taps are idle between two frames is exact. The
                                   frame before it uses the old entries and the
                                   frame after it the new ones, and R keeps the
                                   entries that frame 0 used.
                                   A write while a frame is in flight leaves free
                                   which of that frame's pixels see the new
                                   entries (interface, section 6), and the stack's
                                   outcome is then free.
   ``SATURATED0`` to ``3``         raw saturation before replacement, as frozen
   ==============================  ==================================================

The flag stays set because it then keeps the meaning of section 3.1, a raw
value of 4095, in every frame. In frames 1 and later a set flag marks a
replaced entry, and in frame 0 a saturated reference pixel. No unit reads
the flag (the shifter drops bits 15 to 12), so the choice cannot be seen at
the ports, and the flag's path stays as frozen.

A saturated reference pixel is substituted without a test of its own flag.
The reference line holds only the 12-bit pixels, and a raw value of 4095
with an unchanged table entry corrects to the same value in every frame, so
the substitution then changes nothing. Only when the pixel's table entry
was rewritten between frame 0 and frame n does the frame take frame 0's
value. A frame is in flight from its first pixel on the taps until its last
pixel has read its table entry, so a rewrite made while the taps are idle
between frame 0 and frame 1 gives a fixed outcome, which a run can check.

After a core reset the engine discards pixels until a stack's frame 0
arrives. That frame is not replaced, and it rewrites every ``u_ref`` word
before a later frame reads one, so a reference that ``u_ref`` kept through
the reset is never substituted. A stack that the reset cuts short never
delivers its later frames.

Each lane replaces in all 32 of its columns from its own reference, which
its own table has corrected. A pixel in a column shared by two lanes is
therefore replaced in both, each with its own R, and only the lane whose
reporting columns (interface, section 3.2) hold it can report a peak there.

``SATURATED0`` to ``SATURATED3`` count every pixel whose raw value is 4095,
in every frame, frame 0 included, whether or not it is replaced. The count
describes the sensor, which the replacement does not change. A pixel of a
shared column counts in both lanes, as in the frozen build.

11.2 Position in the pipeline
-----------------------------

The replacement is made on the ``u_raw`` write data, between flat-field
correction and the register that collects a word's four entries. The
reference pixel comes from the correlator's reference line. In frames 1 and
later the line's centre word (``line[8]`` in ``dde_correlator``) is the
``u_ref`` word w = 8y + x / 4 of the arriving pixel, and the correlator
already picks the pixel's entry from it for the difference D. That entry
leaves the correlator on one new 12-bit output (``ref_pixel``), and the
write path takes it in place of F when the flag is set and the frame is not
a reference frame.
No SRAM access, slot, macro, pin or lane port changes, and the registration
loop gains no logic.

In frame 0 the reference writes its own pixels into the line, and the centre
word lies one row above the arriving pixel. The frame role must therefore
switch the replacement off in frame 0, not the flag alone.

The table below follows word w of a row in a frame other than frame 0.
Cycle t\ :sub:`j` is the cycle in which pixel 4w + j leaves flat-field
correction, four cycles after it was on ``pix_data``. Without gaps in
``pix_valid``, t\ :sub:`j` = t\ :sub:`0` + j.

.. table:: Cycle relation of one word

   ====================================  ==================================================
   Event                                 Cycle
   ====================================  ==================================================
   ``u_ref`` word w read for the line    first slot A after t\ :sub:`3` of word w - 10.
                                         For frame 1, words 0 to 8 in slot B during
                                         frame 0's last row, and word 9 in the first
                                         slot B after t\ :sub:`3` of frame 0's word 255
   word w in the line's centre           from the cycle after t\ :sub:`3` of word w - 1
                                         up to t\ :sub:`3`
   entry j chosen and registered         t\ :sub:`j`, into the collect register
                                         (j = 0 to 2) or the write register (j = 3)
   ``u_raw`` write of word w             first slot A after t\ :sub:`3`, so t\ :sub:`3` + 1
                                         or t\ :sub:`3` + 2 by the phase of the slot
                                         toggle
   ====================================  ==================================================

The slot toggle runs freely from reset, so a stream may meet it in either
phase, and each idle cycle moves the stream to the other phase. The figures
above and below cover both phases.

Every entry of a written word so comes from the one ``u_ref`` word that the
correlator uses for the same pixels. That word was read while frame n
arrived, or during frame 0's last row, when ``u_ref`` held the stack's own
frame 0, because the next stack's frame 0 starts only after frame n's last
pixel.

A read of ``u_ref`` at shift time would be wrong at a stack boundary.
Counting cycles from the next stack's first pixel on ``pix_data``, that
stack's frame 0 rewrites ``u_ref`` word (r, c) in cycle 32r + 4c + 8 or 9,
by the phase of the slot toggle. The last frame's shift pass reads source
word (r, c) as a lower row in cycle 32(r - iy - 1) + 4c + 23 or 24, with iy
the integer part of the y offset (section 3.4). For every negative offset
every word is read after its rewrite, 14 to 16 cycles after it for iy = -1
(offsets -16 to -1). For every offset of 0 or more the last read of the
bottom row still comes after its rewrite, and for iy = 0 the first row's
reads do too. Such reads would take the next stack's reference.

11.3 Verification
-----------------

The reference model and the testbench of the ECO build follow section 11.1.
The model leaves a stack free only when a table write may meet one of its
frames in flight. Their runs must include the cases below.

* saturated pixels in frame 0 and in later frames
* saturated pixels in a stack's last frame with a y offset of -16 to -1,
  followed at once by a stack of other content, with one such boundary in
  each phase of the slot toggle
* saturated reference pixels, among them pixels that are 4095 in frame 0
  and frame 1 while their table word is rewritten with the taps idle
  between the two frames
* saturated pixels in shared columns
* stacks of 1 frame

Each run of these cases must change at least one checked word against the
build without the replacement, so that it cannot pass on the frozen lane,
while its stacks of 1 frame still give that build's words. The boundary
case must also change one, at each of its boundaries, against a model whose
last frame takes the next stack's frame 0 as R, as a read of ``u_ref`` at
shift time would. The case with the table write must also change one
against a model that skips the substitution where the reference pixel is
itself saturated.

12 Metal-only change
====================

This section applies to the metal-only build of the lane, which is built
from the sources with the late change's patches (section 11) and then the
metal-only change's RTL patch applied (meco/rtl.patch). It differs from the
late change's build in the threshold test alone, and section 11, the
replacement of saturated pixels, holds for it as written. Section 3.7 and
the peaks "above the threshold" of section 1 hold for the frozen and
late-change builds only. Section 12.1 gives the candidate test of the
metal-only build. Ports, registers, SRAM slots, the
outline, the pins and the top are the same in all three builds. The change
is made on the late change's routed lane by connecting spare cells and
changing wires, with no cell added, removed, resized or moved.

12.1 Function
-------------

A pixel is a candidate when its score is at least ``THRESHOLD`` (signed), it
is in a reporting column (interface, section 3.2), its score is above that of
each in-tile neighbour that comes before it in raster order and at least that
of each in-tile neighbour after it. Only the first condition differs from
section 3.7: a score equal to ``THRESHOLD`` now qualifies.

The neighbour rule is that of the earlier builds. A pixel of a plateau
whose score equals ``THRESHOLD`` reports only when no in-tile neighbour
before it in raster order has an equal score. A row, column, diagonal,
anti-diagonal or square reports one pixel, its first in raster order. A V
or other plateau with a gap in its upper edge reports one pixel for each
point of that edge with no earlier neighbour on the plateau. With scores
equal to ``THRESHOLD`` at (5, 10), (6, 11) and (7, 10), pixels (5, 10) and
(7, 10) report and (6, 11) does not.

In ``dde_matched_filter`` the test is the last term of ``peak``, which
compares ``left_score`` with ``test_threshold`` as two signed 16-bit values,
``>`` in the earlier builds and ``>=`` in this one.

The table below gives the outcome where the builds differ and at the limits
of the score range.

.. table:: Threshold cases

   ================================  ==================================================
   Case                              Outcome in the metal-only build
   ================================  ==================================================
   score equal to ``THRESHOLD``      candidate if the other three conditions hold. The
                                     candidate word's score field then equals
                                     ``THRESHOLD``.
   score one below ``THRESHOLD``     never a candidate, as in the earlier builds
   ``THRESHOLD`` = 0x7FFF (32767),   a pixel whose score is clamped at 32767 is a
   its reset value                   candidate when the other conditions hold. In the
                                     earlier builds this threshold reports nothing.
   ``THRESHOLD`` = 0x8000 (-32768)   every score passes the threshold test. A score of
                                     -32768 can pass the neighbour rule only at a
                                     pixel with no earlier in-tile neighbour, pixel
                                     (0, 0), which only lane 0 reports. With its later
                                     neighbours at -32768 too, lane 0 reports it, and
                                     the earlier builds do not.
   counts                            the trailers' ``written`` and ``dropped`` fields,
                                     ``DROPPED`` and the queue's level count the added
                                     candidates like any other.
   ================================  ==================================================

12.2 Interface and reference model
----------------------------------

The interface specification holds for the metal-only build as written. It
gives ``THRESHOLD`` as a signed score threshold, taken with the stack's
snapshot, and leaves the candidate test to this specification, so none of
its tables or rules changes.

In the patched sources the reference model applies the test of section
12.1. The strict test of section 3.7 remains available in the model as an
option, through which the case generator shows that each new run tells the
two builds apart.

12.3 Verification
-----------------

The reference model and the testbench of the metal-only build follow
section 12.1, and the cases of section 11.3 stay. The runs must add the
cases below, in which scores equal ``THRESHOLD`` exactly.

* single pixels in reporting columns 0 and 1 of lane 0 and 30 and 31 of lane
  3, in rows 0 and 31, and in the corners (0, 0) of lane 0 and (31, 31) of
  lane 3
* plateaus of two to four pixels, in a row, a column, a diagonal, an
  anti-diagonal and a square, one of them on column 0 of lane 0, of which
  only the first pixel in raster order may report
* a V of three pixels in lane 1 at (5, 10), (6, 11) and (7, 10), of which
  (5, 10) and (7, 10) must report and (6, 11) must not
* ``THRESHOLD`` at 32767, with clamped scores at single pixels and plateaus
  in the reporting edge columns and rows
* ``THRESHOLD`` at -32768, with pixel (0, 0) of lane 0 and its later
  neighbours at -32768
* beside them, scores one below ``THRESHOLD``, which must not report, and
  one above, which must

Each stack of these cases must change at least one checked word against the
late change's build, so that the runs cannot pass on that lane.
