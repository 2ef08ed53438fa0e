.. ===========================================================================
.. floorplan.rst : outlines, pins, port budgets and power grid
.. ===========================================================================

======================================
Defect detection engine: floorplan
======================================

1 Lane outline
==============

The lane is sized from its synthesized netlist. Its area A is the
standard-cell area after scan replacement plus the five SRAMs, and the core
is 2:1 at 54% of it, so the core width is sqrt(2A / 0.54) and the height
half of that. Scan replacement is counted because every DFFHQNx1
(0.2916 um2) becomes an SDFHx1 (0.3645 um2) right after the floorplan is
made. The SRAMs count by their LEF outline (16.72 x 42.0 um), which is
larger than their Liberty area.

The table below gives the figures of run L4, which set the outline.

.. table:: Lane area at synthesis (run L4)

   ==================================  =============
   Quantity                            Value
   ==================================  =============
   Cells                               43,487
   Flip-flops                          8,154
   Standard-cell area                  5,791.4 um2
   Added by scan replacement           594.4 um2
   SRAMs, 5 x 702.24 um2               3,511.2 um2
   A                                   9,897.0 um2
   sqrt(2A / 0.54) x half              191.46 x 95.73 um
   ==================================  =============

The core is rounded up to 192.24 x 96.12 um, which is 3,560 sites and 356
rows. An even row count keeps the followpin rails the same at the top and
bottom edges. A margin of 1.08 um on every side gives a die of
194.40 x 98.28 um. Buffers, taps and the clock tree will raise the final
utilization above 54%. The floorplan check accepts 51% to 57% at global
placement, where run L4 reached 53.7%.

The correlator's gradient width moves the size most. The table below gives
the lane at each allowed width, synthesized from the same RTL. Every width
lies far above the estimate of 27,000 cells, and 8 bits, which the RTL
uses, comes nearest.

.. table:: Lane size by GRAD_BITS (runs L4, G10 and G12)

   =========  ======  ==========  ===================
   GRAD_BITS  Cells   Flip-flops  Area with SRAMs
   =========  ======  ==========  ===================
   8          43,487  8,154       9,231.2 um2
   10         45,032  8,260       9,422.4 um2
   12         47,175  8,366       9,675.5 um2
   =========  ======  ==========  ===================

Areas in this table are Yosys's, which counts each SRAM at its Liberty area
(688.0 um2).

2 Lane macros and keep-outs
===========================

The five SRAMs stand in one row along the north edge, which faces away from
the spine in lane 0. Their pins are all on the left edge on M4, and M4 runs
horizontally only, so every SRAM is upright: R0 puts the pins on its west
edge and MY on its east edge. Two pairs face each other across logic
channels, and ``u_sum`` faces the channel at the west edge. Origins lie on
the M4 pitch (0.048 um), which puts every SRAM pin on a track. The row
follows the data flow: the flat-field table and the reference sit at the
east end, beside the ports, where the loop's flat-field, correlator and
shift-address logic is placed.

The table below gives the placed row from west to east (run L4).

.. table:: Lane SRAM row

   ==========  ===========  ============  ===========  ==========================
   Instance    Orientation  x (um)        Pins face    Gap to the west (um)
   ==========  ===========  ============  ===========  ==========================
   ``u_sum``   R0           13.122        west         12.0 from the core edge
   ``u_raw0``  MY           34.182        east         4.32, back to back
   ``u_raw1``  R0           70.902        west         20.0, channel
   ``u_ref``   MY           91.962        east         4.32, back to back
   ``u_ff``    R0           128.736       west         20.0, channel
   ==========  ===========  ============  ===========  ==========================

Every SRAM's top edge lies on the core's top edge (y = 97.2 um). East of
``u_ff`` a logic region of 47.9 um spans the whole height, and a logic band
52 um tall runs along the south edge.

Every macro has a keep-out of 2.16 um. Rows are cut back by that distance,
so no cell is placed against an SRAM, and a placement blockage over the
keep-out holds global placement off it too.

3 Lane ports
============

Every lane port lies on the south edge, which faces the spine in lane 0,
in one cluster at the east end, which faces the die centre. Ports sit on
every fourth M5 track (0.192 um) from 2 um inside the east corner
westwards, 0.192 um deep. The groups follow in the order below. Within a
group, buses are in bit order. Run L4 placed 415 ports between x = 112.9
and 192.4 um.

.. table:: Lane port order from the east corner

   =====  ===============================================  ==========================
   Order  Ports                                            Logic behind them
   =====  ===============================================  ==========================
   1      ``clk``, ``rst_n``                               clock, reset register
   2      ``pix_*``, ``seq_*``                             flat-field input stage
   3      ``ff_*``                                         ``u_ff`` write port
   4      ``reg_shift_*``, ``reg_valid``, ``reg_g*``       control, correlator sums
   5      ``stat_*``                                       saturation counter
   6      ``cand_*``                                       candidate FIFO
   7      ``cfg_*``                                        filter configuration
   8      ``scan_en``, ``test_mode``, ``scan_in``,         scan chains
          ``scan_out``
   =====  ===============================================  ==========================

Lanes 1 to 3 are mirrored copies, so in each the cluster lies at the end
nearest the die centre and on the edge that faces the spine.

4 Lane port budgets
===================

Every lane port is registered inside the lane. A path across a lane port
runs from a register in the spine or the lane, through the top's wiring, to
a register on the other side. The lane keeps 40% of the period for its own
side, which is the input buffer, the wire to or from the port register and
its setup or clock-to-output. The top holds the other 60%, which covers the
spine register, up to about 150 um of top-level wire and the top's repair
buffers. The budgets count from the mean clock arrival at the lane's
registers, so the lane's insertion delay is not charged to them.

.. table:: Lane port delays

   ====================================  =============  ==========  ===========
   Ports                                 Direction      func (ps)   shift (ps)
   ====================================  =============  ==========  ===========
   ``rst_n``, ``pix_*``, ``seq_*``       input          750         6,000
   ``reg_shift_*``                       input          750         6,000
   ``reg_valid``, ``reg_g*``             output         750         6,000
   ``cand_ready``                        input          750         6,000
   ``cand_valid``, ``cand_data``         output         750         6,000
   ``cfg_*``, ``ff_*``, ``stat_clear``   input          750         6,000
   ``stat_saturated``                    output         750         6,000
   ``scan_en``, ``test_mode``,           input          750         6,000
   ``scan_in``
   ``scan_out``                          output         750         6,000
   ====================================  =============  ==========  ===========

Every minimum delay is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_L``.
Each output carries 40 fF and must switch within 150 ps. The load is the
top's worst extracted load on a lane output, 36.4 fF at the slow corner and
36.5 fF at the fast one (``cand_data``, top run T8 on lane run L6; the mean
was 9.5 fF), with 10% added. With the top's 5 fF output budget in its place,
one top input behind a lane output saw 326 ps against the 320 ps limit.

5 Lane power grid
=================

The lane's grid uses M1, M2, M5 and M6, and its supply pins are its M6
straps, where the top lands its vias from M7. Signals route on M2 to M6 and
the clock on M4 to M6. M1 carries the followpin rails and cell pins only.

.. table:: Lane grid

   =====  =============  =============  ==========  ===========
   Layer  Use            Width (um)     Pitch (um)  Offset (um)
   =====  =============  =============  ==========  ===========
   M1     followpins     0.018          0.54        0
   M2     followpins     0.018          0.54        0
   M5     straps         0.12           5.4         0.300
   M6     straps, pins   0.288          5.4         0.513
   =====  =============  =============  ==========  ===========

Each SRAM's supply pins are M4 bars across its width. The M5 straps that
cross the SRAM reach them by M4 to M5 vias. The grid's connectivity is
checked at the floorplan by ``check_power_grid`` on VDD and VSS.

The lane's LEF writes each M6 strap as abutting shapes of 5.4 um, which
together cover the same metal. The top's drop analysis draws a block's
current from one point of each pin shape, at the block's centre line, so
with a strap a shape the whole lane current left its straps at their middle
(doc/design_review.rst W11).

6 Top outline
=============

The top is sized from the lane's outline. Its core is two lanes and a plain
channel wide and two lanes and the spine tall:

* width 2 x 194.40 + 10.8 = 399.60 um
* height 2 x 98.28 + 48.6 = 245.16 um

The ratio is 1.63. The channel of 10.8 um stays under the 12 um limit. The
west lanes are then moved 24 nm east (section 7), which leaves the channel
at 10.776 um. Rows
are kept in the spine only, so the channel holds no cells. The spine of
48.6 um holds the upright queue SRAMs (42.0 um) with their 2.16 um
keep-outs and one row to spare above and below. With a margin of 1.08 um
the die is 401.76 x 247.32 um.

7 Top placement
===============

Each lane sits in its corner of the core. Its orientation turns its
port edge to the spine and its port end to the die centre, so the four port
clusters meet around the centre, where the stack sequencer and the
registration solver are placed.

.. table:: Lane and queue placement

   ============  ======================  ===========
   Instance      Place                   Orientation
   ============  ======================  ===========
   ``u_lane0``   northwest, above spine  R0
   ``u_lane1``   northeast, above spine  MY
   ``u_lane2``   southwest, below spine  MX
   ``u_lane3``   southeast, below spine  R180
   ``u_queue1``  spine, west of pair     MY
   ``u_queue0``  spine, east of pair     R0
   ============  ======================  ===========

The lane's pins lie on its own M5 tracks (pitch 0.048 um). A mirrored east
lane lands on the top's tracks as it is, but an unmirrored west lane at the
core edge (1.08 um) sat half a pitch off them, and the router found no
access to two of its pins. The west lanes therefore start at 1.104 um, the
next multiple of the M5 pitch.

The queue pair stands upright in the middle of the spine's height, with
their pin edges facing across a 20 um channel in which the merger's queue
logic is placed. The pair ends 48 um from the east core edge, which leaves
the east end of the spine to the APB bank.

8 Top ports
===========

Tap, scan and test ports lie on the west edge and the candidate stream and
APB ports on the east edge. Both groups are centred on the spine on every
fourth M4 track (0.192 um). ``clk`` and ``rst_n`` leave the southwest
corner on M7, 3 um from the west edge. M7 passes over the lanes, whose
abstract blocks M1 to M6, so the clock trunk can rise to the spine over
lane 2.

The top's port budgets are the specification's. The table below gives them
as written in the SDC.

.. table:: Top port delays

   ========================================  ==========  ===========  ===========
   Ports                                     Clock       func (ps)    shift (ps)
   ========================================  ==========  ===========  ===========
   ``tap_*``                                 clk         500          4,000
   ``cand_ready``, ``cand_valid``,           clk         560          4,000
   ``cand_data``
   ``apb_*``                                 pclk        4,500        4,000
   ``scan_en``, ``test_mode``,               clk         500          4,000
   ``scan_in[8:0]``, ``scan_out[8:0]``
   ``scan_in[9]``, ``scan_out[9]``           pclk        4,000        4,000
   ``rst_n``, ``presetn``                    clk, pclk   0, bounded   0, bounded
   ========================================  ==========  ===========  ===========

``rst_n`` and ``presetn`` are asserted asynchronously and reach only the
clear pins of their synchronizers. Each path is bounded by
``set_max_delay -ignore_clock_latency`` to 1,250 ps with no hold check, as
are the crossings between ``pclk`` and ``clk``.

9 Top power grid
================

The top adds M7 straps and an M8 and M9 mesh to the spine's grid. The mesh
is fed from bump sites on a 50 um grid for each rail, and the supply pins
are on M9. M7 straps cross the lanes and land on their M6 pins.

.. table:: Top grid

   =====  ===========  ==========  ==========  ===========  ===============
   Layer  Use          Width (um)  Pitch (um)  Offset (um)  Via cut pitch
   =====  ===========  ==========  ==========  ===========  ===============
   M1     followpins   0.018       0.54        0
   M2     followpins   0.018       0.54        0
   M5     straps       0.12        5.4         0.300
   M6     straps       0.288       5.4         0.513
   M7     straps       0.544       10.8        2.0          0.34 x 0.08 to M6
   M8     mesh         1.6         12.5        5.0
   M9     mesh, pins   1.6         25.0        23.16        0.114 to M8
   =====  ===========  ==========  ==========  ===========  ===============

The kit gives M8 and M9 no resistance, so the flow sets 8.4e-3 and
8.9e-3 from the extraction rules, which drop analysis needs. pdngen's
default via arrays between M6 and M7 stand closer than the deck's via
spacing, so those connections (lane grids included) use a cut pitch of
0.34 um across and 0.08 um along the straps.

Sign-off feeds the mesh at bump sites, one every 50 um in both directions
for each rail, VDD and VSS staggered by 25 um. The bump grid's eight
columns are centred on the die (25.84 um from each side), and the M9 offset
puts a VSS and VDD strap pair on each column. Each bump is taken as a 16 um
pad over the M9 strap of its rail beneath it, which it feeds at three
points 6 um apart. The sites are generated from the grid by ``make bumps``
(signoff/top_bumps.toml), and ``make signoff`` fails where the committed
sites differ from the grid's.

10 Scan chains
==============

Every flip-flop except the two reset synchronizers is replaced by the
``SDFH`` of the same size after the floorplan, with SE on ``scan_en``.
Chains are stitched after global placement, one clock per chain. The flops
of a clock are split into bands along y, one band per chain, and each band
is stitched as a loop that leaves the end nearest its ports in the lower
half and returns in the upper half, in 3 um columns of alternating
direction. A chain never ends on the first stage of a ``dde_sync``.

.. table:: Chains (runs L4 and T3)

   =====  =====  ==========  ================  =================
   Chain  Level  Clock       Ports             Flops
   =====  =====  ==========  ================  =================
   0, 1   lane   ``clk``     ``scan_in[1:0]``  4,077 each
   8      top    ``clk``     ``scan_in[8]``    3,064
   9      top    ``pclk``    ``scan_in[9]``    85
   =====  =====  ==========  ================  =================

Lane i's chains reach the top's ports ``scan_in[2i+1:2i]`` and
``scan_out[2i+1:2i]``.

11 Clock trees
==============

The lane's tree is built by the tree builder from the ``clk`` port, with
BUFx4, BUFx8 and BUFx12f (LVT) and a BUFx12f root, and its wires estimated
on M5. The six clock gates are sinks of the root tree, each with a tree of
its own below. The five SRAMs are taken off the clock net before the tree
is built and each is then connected to the ungated leaf net whose buffer
lies nearest its clock pin, so the SRAMs are clocked with the registers
around them and not on a separate macro tree. From run L10 the tree's upper
nets carry no non-default rule. A new router session on the routed lane
held the tapered pin segments of such nets to the rule's double spacing
(29 violations on L9 with no change made), so every ECO had to route those
clock nets again.

The top's clock enters at the southwest corner. Its trunk is built by the
flow, not by the tree builder: a BUFx16f at the spine's west end, reached
over lane 2 on M7, then three more every 50 um along the spine's middle and
a BUFx24 at the centre (all SLVT). The centre net drives the four lanes'
clock pins directly. The spine's registers hang below a chain of BUFx4
delay buffers from the same net, and the tree builder builds the spine tree
below that chain only. The flow adds one delay buffer at a time until the
spine registers' mean arrival lies within 8 ps of the lane pins' arrival
plus the lane's insertion, which it reads from the lane's slow view (its
late clock tree path, since the estimate at that stage puts the spine's
registers about 27 ps early, run T13). The queue SRAMs are hung on
the spine tree as in the lane. The trunk's wires are routed on M4 to M7
as the router chooses, since the router takes layer ranges only for all
clock nets together.

The ``pclk`` tree is a plain tree from its port on the east edge.

12 Spare cells
==============

Both levels carry spare cells, so that a later logic fix can be made by
changing wires alone. The place stage adds them after global placement and
before the clock tree (flow/lib/spares.tcl). They lie in clusters on a
regular grid over the rows, and each cluster holds a tie cell and the kit of
cells that a small logic fix needs. The table below gives one cluster.

.. table:: Spare cluster

   ===========================  =====  ================================
   Cell                         Count  Use
   ===========================  =====  ================================
   ``NAND2x1``                  3      gates, inversions
   ``NOR2x1``                   3      gates, inversions
   ``INVx1``                    4      polarity
   ``AOI21x1``, ``OAI21x1``     2, 2   AND-OR and OR-AND terms
   ``XOR2x2``, ``XNOR2x2``      1, 1   compares, parity
   ``BUFx2``, ``BUFx4``         1, 1   repeaters
   ``SDFHx1`` (LVT)             2      state
   ``TIELOx1`` (LVT)            1      ties every input of the cluster
   ===========================  =====  ================================

Logic cells are RVT. Every input of a cluster is tied to its ``TIELOx1``
and every output is left open. A cluster spans about 4.5 um in two rows
around its grid point. A point whose cluster would fall inside a macro's
2.16 um keep-out moves by up to a quarter of the pitch to the nearest
clear spot, or is left out.

The spare flip-flops hang on the clock tree: their clock pins are on the
``clk`` net when the tree is built, so the tree builder balances them as
leaves, and a fix can use one without a change to the tree. Their SE, SI
and D are tied low. They stay off the scan chains and out of the chain
checks, so a fix that adds state loses scan on that flip-flop unless it
also stitches it into a chain. Clocking them costs about 1.3% more sinks on
the lane's tree and their clock-pin power, against tying their clocks off,
which would leave each fix to run a clock wire from the nearest leaf and
change that leaf's load.

Every spare instance and net is named ``spare_*``. The logic cells and tie
nets are held by dont_touch once ``global_connect`` has given them their
supplies, and the flip-flops once the tree is built, so repair, hold
fixing, the late change's ECO and filler insertion leave them where they
are. The late change's dead-logic sweep skips them by name.

.. table:: Spare grids

   =====  =============  ========  ========  ===========  ==========  =====
   Level  Pitch (um)     Band      Clusters  Cells        Area (um2)  Reach
   =====  =============  ========  ========  ===========  ==========  =====
   lane   16.0 x 16.0    core      54        1,134        131.5       15.1
   top    28.0 x 24.3    spine     28        588          68.2        24.8
   =====  =============  ========  ========  ===========  ==========  =====

Area counts the tie cells. It is 2.03% of the other standard cells in the
lane and 2.07% at the top, and adds 0.71 points of the lane's utilization
at placement (54.84% against 54.12% without them). Reach is the largest
distance in um from a logic cell to the nearest cluster's tie cell. At the
top it is set by the few cells west of the spine's first column and in the
channel between the lanes, since the clusters keep to the spine. The
figures come from the place stage of runs L10 and T12
(build/flow/LEVEL/spares.txt) and from scripts/layout_figures.sh on L10.

13 Routing and ECO
==================

The lane routes on M2 to M6 and the top on M2 to M7, with pins on M1 and
global-route adjustments of 0.25 on every layer. After the tree, setup and
hold are repaired on placement parasitics (setup margin 10 ps, hold margin
6 ps in the lane and 3 ps at the top), then again after global routing.
Filler cells of all three Vt go in after detailed routing. Decap cells are
left out, because their M1 shapes could break spacing to routed wires.

The routed database is closed by an ECO stage that only swaps cells
between Vt flavours, which share footprints and pin shapes, so no wire
changes. One session extracts parasitics and chooses the swaps, and a
second applies them to the routed database, because extraction drops the
router's min-area patches from the database it works on. A cell on a
failing hold path goes from LVT to RVT, and the driver of a net with a
slew violation goes one flavour faster. Buffer insertion with incremental
routing was tried first and crashed the detailed router.

14 Runs
=======

The routed runs, L5 for the lane and T7 for the top, are recorded with
their sign-off results in runs/README.rst. This section keeps the
placement figures of L4 and T6, from which the floorplans were judged.

Figures come from the runs below, at the slow corner with ideal clocks,
5% derates and the specification's uncertainty. The flow times the
functional constraints with ``scan_en`` and ``test_mode`` left free, so that
shift paths are repaired too. The functional figure holds them at 0, as
sign-off does. The top's figures rest on the lane's placed abstract with a
trial clock tree, and the SRAM has a typical view only, so every figure
here is an estimate.

The table below gives the final runs of both levels. Cells include taps,
ties and port buffers, and area includes the SRAMs and, at the top, the
lanes. WNS and TNS are in ps.

.. table:: Placement runs (L4 and T6)

   =====  ==========  ======  ==========  ========  ========  ========
   Run    Stage       Cells   Area (um2)  Flow WNS  Flow TNS  Func WNS
   =====  ==========  ======  ==========  ========  ========  ========
   L4     floorplan   45,984  9,970.4     \-        \-        +252.9
   L4     global      45,136  9,929.7     +45.3     0         +122.9
   L4     placed      45,141  9,930.6     +52.1     0         +108.1
   T6     floorplan   25,722  81,170.4    \-        \-        +369.8
   T6     global      24,991  81,127.3    -18.4     -35.8     +128.1
   T6     placed      24,998  81,129.2    +12.3     0         +18.9
   =====  ==========  ======  ==========  ========  ========  ========

At the floorplan ``scan_en`` is still one unbuffered net to every flop, so
the flow's own figure there has no meaning. Functional TNS is 0 in every
row. The lane's global placement ended at 0.72% of routing tiles over
capacity. The top places for timing only, so it reports no such figure.

The worst functional paths at placement are listed by unit. In the lane
they start at the ``reg_shift_valid`` port and load ``u_ctrl``'s
configuration snapshot (+108 ps), then lie inside ``u_filter`` (+123 ps)
and from ``u_flatfield`` into ``u_correlator`` (+159 ps). At the top the
worst are lane scan outputs towards the west edge (+19 ps), then paths
inside ``u_reg_solver`` (+126 ps).
