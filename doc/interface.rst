.. ===========================================================================
.. interface.rst : ports, registers and stream formats
.. ===========================================================================

====================================
Defect detection engine: interface
====================================

1 Top-level ports
=================

The engine (module ``dde_top``) has the ports below. Every input is sampled
and every output is driven by a flip-flop of the named clock, with the
exceptions noted in section 4.

.. table:: Top-level ports

   =================  =====  ======  =====  ==================================================
   Port               Dir    Width   Clock  Function
   =================  =====  ======  =====  ==================================================
   ``clk``            in     1       \-     core clock, 1.25 ns
   ``rst_n``          in     1       \-     core reset, active low, asynchronous assertion
   ``tap_valid``      in     1       clk    a pixel is present on every tap
   ``tap_first``      in     1       clk    first pixel of frame 0 of a stack
   ``tap_data``       in     48      clk    tap *i* pixel in bits [12i+11:12i]
   ``cand_valid``     out    1       clk    candidate stream word valid
   ``cand_data``      out    64      clk    candidate or trailer word (section 3)
   ``cand_ready``     in     1       clk    receiver accepts the word
   ``pclk``           in     1       \-     APB clock, 10 ns, asynchronous to ``clk``
   ``presetn``        in     1       \-     APB reset, active low, asynchronous assertion
   ``apb_psel``       in     1       pclk   APB select
   ``apb_penable``    in     1       pclk   APB enable
   ``apb_pwrite``     in     1       pclk   APB write
   ``apb_paddr``      in     12      pclk   byte address, bits [1:0] ignored
   ``apb_pwdata``     in     32      pclk   write data
   ``apb_prdata``     out    32      pclk   read data
   ``apb_pready``     out    1       pclk   access complete
   ``apb_pslverr``    out    1       pclk   access failed (section 4)
   ``scan_en``        in     1       \-     scan shift enable, 0 in function
   ``test_mode``      in     1       \-     test mode, 0 in function
   ``scan_in``        in     10      \-     chain inputs
   ``scan_out``       out    10      \-     chain outputs
   =================  =====  ======  =====  ==================================================

Scan chains 2i and 2i+1 run through lane *i*. Chain 8 holds the top's ``clk``
registers and chain 9 its ``pclk`` registers.

1.1 Tap stream
--------------

A tile is one 32 x 32 frame of one stripe, sent in raster order (row 0 first,
column 0 first within a row), one pixel per cycle in which ``tap_valid`` is
high. The four taps move in lockstep. ``tap_valid`` may be low in any cycle,
also inside a frame; the engine counts pixels, not cycles. A stack is
``FRAMES`` + 1 frames of the same region. ``tap_first`` is high with the first
pixel of a stack's frame 0 and low otherwise. It is ignored when
``tap_valid`` is low.

The engine starts a stack only at a pixel that carries ``tap_first`` while
``CTRL.ENABLE`` is 1 and no stack is in progress. Pixels that arrive while no
stack is in progress are discarded, and no ``SATURATED`` register counts
them. This is the case after either reset of
the core and after ``ENABLE`` is set, so the engine always resumes at a
stack's frame 0.

Stream errors are counted in ``SYNC_ERRORS`` and never stop a stack:

* ``tap_first`` on a pixel of a stack in progress is ignored. Every such
  pixel counts once.
* When a stack ends and the next pixel lacks ``tap_first``, the engine
  discards pixels until ``tap_first`` arrives. The error is counted once,
  also while ``ENABLE`` is 0.

A ``tap_first`` while no stack is in progress is never an error.

1.2 Candidate stream
--------------------

``cand_data`` and ``cand_valid`` are held while ``cand_valid`` is high and
``cand_ready`` is low. A word is transferred in a cycle in which both are
high. The receiver may hold ``cand_ready`` low for any time; the queue then
fills and new candidates are dropped (section 3.3).

2 Register bank
===============

Every register is 32 bits wide and sits in the core clock domain. Reserved
bits read 0 and ignore writes. An address not in the table completes with
``apb_pslverr`` = 1 and has no effect.

.. table:: Registers

   =======  ================  ====  ============  ===============================================
   Offset   Name              Type  Reset         Fields
   =======  ================  ====  ============  ===============================================
   0x000    ``CTRL``          RW    0x0000_0000   [0] ``ENABLE``
   0x004    ``FRAMES``        RW    0x0000_000F   [3:0] frames per stack minus 1
   0x008    ``THRESHOLD``     RW    0x0000_7FFF   [15:0] score threshold, signed
   0x00C    ``COEF0``         RW    0x0000_0000   [7:0] c0, [15:8] c1, [23:16] c2, [31:24] c3
   0x010    ``COEF1``         RW    0x0000_0000   [7:0] c4, [15:8] c5, [23:16] c6, [31:24] c7
   0x014    ``COEF2``         RW    0x0000_0000   [7:0] c8
   0x018    ``FF_ADDR``       RW    0x0000_0000   [7:0] word, [11:8] lane mask
   0x01C    ``FF_DATA_LO``    RW    0x0000_0000   [31:0] bits 31:0 of the table word
   0x020    ``FF_DATA_HI``    WO    \-            [31:0] bits 63:32; the write starts the table write
   0x024    ``STATUS``        RO    0x0000_0002   [0] stack in progress, [1] no word in the queue,
                                                  its output register or on its way into them,
                                                  [2] a trailer waits in the holding register
   0x028    ``QUEUE_LEVEL``   RO    0x0000_0000   [9:0] words admitted and not yet sent
   0x02C    ``STACKS``        RC    0x0000_0000   [15:0] trailers written
   0x030    ``SINGULAR``      RC    0x0000_0000   [15:0] singular registrations
   0x034    ``DROPPED``       RC    0x0000_0000   [15:0] candidates dropped, lanes and queue
   0x038    ``SYNC_ERRORS``   RC    0x0000_0000   [15:0] tap stream errors
   0x03C    ``SATURATED0``    RC    0x0000_0000   [15:0] saturated pixels in lane 0
   0x040    ``SATURATED1``    RC    0x0000_0000   [15:0] lane 1
   0x044    ``SATURATED2``    RC    0x0000_0000   [15:0] lane 2
   0x048    ``SATURATED3``    RC    0x0000_0000   [15:0] lane 3
   =======  ================  ====  ============  ===============================================

An access that completes with ``apb_pslverr`` = 1 returns ``apb_prdata`` =
0. RC registers are counters that stop at 0xFFFF. A write of any value clears
them. A read does not clear them. A write to an RO register, or a read of ``FF_DATA_HI``, completes
without error and has no effect (the read returns 0).

2.1 Flat-field table
--------------------

A write to ``FF_DATA_HI`` writes the 64-bit word {``FF_DATA_HI``,
``FF_DATA_LO``} to word ``FF_ADDR.word`` of the ``u_ff`` table of every lane
whose bit is set in ``FF_ADDR.lane_mask``, and then increments
``FF_ADDR.word`` (wrapping from 255 to 0). A full table load of all four
lanes with one content therefore takes 512 APB writes after one write of
``FF_ADDR``. The table word is written into ``u_ff`` before the APB access
completes. The table is not readable.

Word *w* holds pixels 4(w mod 8) to 4(w mod 8) + 3 of row w / 8 (integer
division), pixel *j* of the word in bits [16j+15:16j]. Each 16-bit entry is
{gain[9:0], offset[5:0]}, with the gain in units of 1/512 (0x200 is unity).

2.2 Configuration and stacks
----------------------------

``ENABLE``, ``FRAMES``, ``THRESHOLD`` and ``COEF0`` to ``COEF2`` are taken as
one snapshot when a stack starts (the pixel with ``tap_first``). The snapshot
serves that stack to its end: its frame count, and the threshold and
coefficients of its filter pass, which runs while the next stack's frame 0
arrives. A write during a stack applies from the next stack. Clearing
``ENABLE`` lets the stack in progress finish, with its trailer.

3 Candidate and trailer words
=============================

Every word on ``cand_data`` is a candidate or a trailer, told apart by bits
[63:62].

.. table:: Candidate word

   ========  ==========  ==================================================
   Bits      Field       Meaning
   ========  ==========  ==================================================
   [63:62]   kind        2'b01
   [61:54]   stack       stack identifier, modulo 256
   [53:52]   lane        lane that reported the peak
   [51:45]   column      global column, 28 x lane + local column (0 to 115)
   [44:40]   row         row in the tile (0 to 31)
   [39:32]   \-          0
   [31:16]   score       signed score (specification, section 3.6)
   [15:0]    sum         accumulated pixel value at the peak
   ========  ==========  ==================================================

.. table:: Trailer word

   ========  ==========  ==================================================
   Bits      Field       Meaning
   ========  ==========  ==================================================
   [63:62]   kind        2'b10
   [61:54]   last        identifier of the last stack that this trailer closes
   [53:46]   first       identifier of the first stack that it closes
   [45:36]   written     candidates queued for these stacks, stopping at 1023
   [35:26]   dropped     candidates dropped for these stacks, stopping at 1023
   [25:21]   frames      frames in the last stack (1 to 16)
   [20:0]    \-          0
   ========  ==========  ==================================================

3.1 Order
---------

Each lane's candidates of a stack leave in raster order of their peaks. The
interleaving of the four lanes' candidates is free. A stack's trailer follows
every candidate of that stack and precedes every candidate of the next.
Stack identifiers count from 0 after a core reset.

3.2 Reporting columns
---------------------

Neighbouring stripes share four columns. So that every global column has
exactly one reporting lane, a lane reports peaks in local columns 2 to 29
only. Lane 0 also reports columns 0 and 1, and lane 3 columns 30 and 31.

3.3 Full queue
--------------

The queue holds 512 words, the output register included. A candidate is written while fewer than 511
entries are used; otherwise it is dropped and counted in the trailer and in
``DROPPED``. The last entry is reserved for trailers. A trailer that finds
the queue full waits in a holding register. While it waits, every candidate
is dropped, and a further trailer is merged into the waiting one: its
``first`` field keeps the oldest stack, ``last`` and ``frames`` take the
newest, and the counts add. A receiver can so always find every stack
boundary, and while a merged trailer closes at most 256 stacks, its
identifier range tells which.

4 Resets
========

.. table:: Effect of each reset

   =============  =====================================================  ===========
   Reset          Effect                                                 Min. length
   =============  =====================================================  ===========
   ``rst_n``      Every core register, every lane and the core half of   8 clk
                  the APB crossing return to reset. The queue empties,
                  ``cand_valid`` falls by the second clk edge after the
                  assertion, and the stack in progress is lost. A word
                  taken before then is valid. Registers in section 2
                  take their reset values. SRAM contents, the
                  flat-field table included, are kept.
   ``presetn``    The APB half of the crossing returns to reset.         2 pclk
                  ``apb_pready`` and ``apb_pslverr`` are 0 from the
                  first pclk edge after the assertion until the
                  release. An access that completes at that edge
                  completes as it would without the reset. Core
                  registers and traffic are unaffected.
   both           Both of the above.                                     both
   =============  =====================================================  ===========

Both resets are asserted asynchronously and released synchronously to their
own clock, and their minimum length covers the synchronizer, the lanes'
reset register, the clock gates (open in reset) and one further edge.

4.1 Resets and the APB crossing
-------------------------------

An APB access is carried to the core by a four-phase handshake. The request
level rises only after the address and data are held, and these have no
reset, so they are stable for as long as the core can sample them.

* ``presetn`` alone during an access: the request falls. A write whose
  request the core has already seen completes in full, otherwise none of it
  happens. The core never sees a request that was not made.
* ``rst_n`` alone during an access: after its reset the core half answers a
  request that it did not see start with an error, and performs nothing. The
  APB half also completes with ``apb_pslverr`` = 1 the accesses that meet a
  core reset, as timed below. An access that ends with ``apb_pslverr`` = 1
  performs nothing, except a write that the core had finished before the
  reset, which may stand.
* An access in the first cycle after either reset ends is carried out
  normally.

The APB half sees a core reset three pclk cycles and one clk cycle after
``rst_n`` is asserted. An access that completes after that and whose setup
phase comes before the reset's last two pclk cycles ends with
``apb_pslverr`` = 1. One whose setup phase lies in those two cycles may end
either way.

5 Lane ports
============

The lane (module ``dde_lane``) is placed four times. All its inputs and
outputs are registered inside it. Widths follow ``GRAD_BITS`` = G, with
sums of 2G + 10 bits.

.. table:: Lane ports

   ======================  =====  ========  ===============================================
   Port                    Dir    Width     Function
   ======================  =====  ========  ===============================================
   ``clk``                 in     1         core clock
   ``rst_n``               in     1         synchronous reset, active low
   ``pix_valid``           in     1         pixel present
   ``pix_data``            in     12        pixel
   ``seq_frame``           in     1         first pixel of a frame
   ``seq_first``           in     1         the frame is its stack's first
   ``seq_last``            in     1         the frame is its stack's last
   ``seq_index``           in     4         frame index in the stack
   ``seq_stack``           in     8         stack identifier
   ``reg_valid``           out    1         one-cycle pulse, sums of the frame just ended
   ``reg_gxx`` ...         out    2G+10     five sums: gxx, gyy (unsigned), gxy, gxd, gyd (signed)
   ``reg_shift_valid``     in     1         one-cycle pulse, shift for that frame
   ``reg_shift_x``, ``y``  in     7         read offsets in 1/16 pixel, signed, -32 to 32
   ``cand_valid``          out    1         candidate FIFO head valid
   ``cand_data``           out    51        candidate or end-of-stack mark
   ``cand_ready``          in     1         top takes the head
   ``cfg_threshold``       in     16        threshold of the frame whose shift arrives
   ``cfg_coef``            in     72        c0 to c8, c\ *k* in bits [8k+7:8k]
   ``cfg_edge``            in     2         [0] reports columns 0, 1; [1] columns 30, 31
   ``ff_valid``            in     1         table write request
   ``ff_addr``             in     8         table word
   ``ff_data``             in     64        table data
   ``stat_clear``          in     1         clears ``stat_saturated``
   ``stat_saturated``      out    16        saturated pixels seen, stopping at 0xFFFF
   ``scan_en``             in     1         scan shift enable
   ``test_mode``           in     1         test mode
   ``scan_in``             in     2         chain inputs
   ``scan_out``            out    2         chain outputs
   ======================  =====  ========  ===============================================

``seq_*`` are valid with ``pix_valid`` and ``seq_frame``. ``cfg_threshold``
and ``cfg_coef`` are sampled with ``reg_shift_valid``.

.. table:: Lane candidate word

   ========  ==========  ==================================================
   Bits      Field       Meaning
   ========  ==========  ==================================================
   [50]      mark        1 for the end-of-stack mark
   [49:42]   stack       stack identifier
   [41:37]   row         (candidate) peak row
   [36:32]   column      (candidate) peak column in the lane
   [31:16]   score       (candidate) score; (mark) [25:21] frames, [9:0] drops
   [15:0]    sum         (candidate) accumulated value
   ========  ==========  ==================================================

A mark word carries the stack's frame count in bits [25:21] and the lane's
dropped candidates of that stack in bits [9:0]; its other bits are 0.

6 Shared resources
==================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Requests on one resource

   ====================================  ==================================================
   Requests                              Outcome
   ====================================  ==================================================
   table write and frame read of         The write uses ``u_ff``'s slot B and never delays
   ``u_ff`` word                         the read. A frame read before the write sees the
                                         old word, after it the new. Which pixels of a frame
                                         in flight see the new entries is free; a frame that
                                         starts after the APB access completes sees only
                                         the new table.
   a frame's writes and the shift pass   The frame writes one raw buffer in slot A while
                                         the previous frame is read from the other in slot B.
                                         In the last cycles of a pass the buffer that the
                                         next-but-one frame is writing is read only in rows
                                         that the writes have not reached.
   APB access and core traffic           Register writes take effect between two core
                                         cycles, before the access completes. A stack in
                                         progress keeps its snapshot.
   configuration written in mid-stack    Applies from the next stack (section 2.2).
   ``stat_clear`` and a count            The clear wins; the count of that cycle is lost.
   counter clear and increment           The clear wins.
   ====================================  ==================================================
