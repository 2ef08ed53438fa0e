.. ===========================================================================
.. integration.rst : lane placement, budgets and hand-off views
.. ===========================================================================

==========================================
Defect detection engine: integration notes
==========================================

1 Levels
========

The engine is handed off as two hardened levels. The lane (``dde_lane``) is
one block, placed four times in the top (``dde_top``) around an east-west
spine. Both are ASAP7 layouts at 800 MHz with every SRAM, scan chain,
clock tree and spare cell in place. Three builds of the lane are handed
off on one top. The frozen views come from the lane run L11 and the top run
T14, which was built on L11's views. The late change (run L11e) and the
metal-only change on it (run L11m) replace the lane only, and their top is
T14's database with the changed lane's views (sections 8 and 9). The base
that a later metal-only fix starts from is L11m.

All runs were made with the committed flow. Every lane output and chain
end is driven by a ``BUFx12f`` placed beside its pin, and global route at
both levels repairs timing on a full route and then routes every net again.
In the top, each ``pclk`` leaf buffer stands at the centre of its pins.
Both levels carry spare cells in tied clusters (floorplan, section 12),
which the flow keeps through every later stage.

The sign-off command passes both levels. Its run of L11 ended SIGNOFF PASS
with 28 checks passed and none open (setup +28.8 ps, hold +0.1 ps). A run
of T14 on L11's views ended SIGNOFF PASS with 29 checks passed (setup +42.3
ps, hold +1.2 ps). Both were record runs, in which the record check does
not apply. Flat timing across both levels (scripts/flat_timing.sh) passes
on T14 and L11, with setup +42.3 ps and hold +17.0 ps at the slow corner and
setup +325.8 ps and hold +0.1 ps at the fast one, a latest clock arrival of
521.2 ps and a skew of 82.3 ps. The lane's hold figures, in its own run
and flat, are an SRAM address pin's hold check, which rests on the SRAM's
typical view and is an estimate. Every one of the 10 scan chains shifts on
T14 and L11 (scripts/scan_shift). The results of the late change and the
metal-only change are given in sections 8 and 9.

The figures of sections 2 to 7 that name L9 or T11 were measured on
release 1.0 (commit 6b40942). The outlines, pins, port budgets and grids
are the same in L11 and T14, and the clock structure differs only in the
spine's delay chain (section 4). Those figures were not measured again on
L11 and T14 except where a section says so.

2 Lane placement
================

The lane's die is 194.40 x 98.28 um with a core of 192.24 x 96.12 um
(L9). Its ports lie on the south edge and cluster at the east end. Each
instance is turned so that its port edge faces the spine and its port end
faces the die centre.

The table below gives the placement in the top (T11). Coordinates are the
lower-left and upper-right corners of each placed outline, in um from the
top's die origin.

.. table:: Lane instances (T11)

   ===========  ===========  ==================  ===================
   Instance     Orientation  Outline x (um)      Outline y (um)
   ===========  ===========  ==================  ===================
   ``u_lane0``  R0           1.104 to 195.504    147.960 to 246.240
   ``u_lane1``  MY           206.280 to 400.680  147.960 to 246.240
   ``u_lane2``  MX           1.104 to 195.504    1.080 to 99.360
   ``u_lane3``  R180         206.280 to 400.680  1.080 to 99.360
   ===========  ===========  ==================  ===================

The lane's pins lie on its own M5 tracks (0.048 um pitch). An unmirrored
west lane must start on a multiple of the M5 pitch, which is why ``u_lane0``
and ``u_lane2`` start at 1.104 um and not at the core edge (1.080 um).
The mirrored east lanes land on the top's tracks at the core edge. The lane
heights are a whole number of 0.27 um rows, so the spine between them is
48.6 um tall.

The plain channel between the two lanes of a row is 10.776 um against the
specification's 12 um (T11). It holds no rows and no cells. Every lane
carries a hard placement blockage that reaches 2.16 um beyond its outline
on its channel and spine sides, so no top cell is placed against a lane.
Inside the lane the five SRAMs keep 2.16 um of keep-out. The LEF obstructs
M1 to M6 from 1.08 um inside the west and east edges, and from the south
edge to 0.48 um below the north one (L9). The top routes over a lane on
M7 only, and its M8 and M9 mesh passes over it.

3 Lane ports and budgets
========================

Every one of the 415 lane ports lies on the south edge on M5, 0.192 um
deep, on every fourth M5 track from 2 um inside the east corner westwards
(x from 112.956 to 192.444 um in the lane's own frame, L9). The group order
is given in the floorplan notes, section 3. Every port is registered inside
the lane, ``clk`` aside.

The lane keeps 40% of the period for its side of every port path, so its
constraints give 60% of the period to the outside: 750 ps in ``func`` and
6,000 ps in ``shift``, with every minimum at 0. The delays count from the
mean clock arrival at the lane's registers, not from the clock edge at the
``clk`` pin, so that the lane's insertion delay is charged to neither side.
Every input is driven by a ``BUFx4_ASAP7_75t_L``. Every output carries
40 fF and must switch within 150 ps. The load is the worst extracted load
on a lane output in top run T8, 36.5 fF, with 10% added (floorplan notes,
section 4).

The port table (``dde_lane_ports.csv``) is generated by ``make handoff``
from the constraints and the database. It has one row a port with the
columns below.

.. table:: Port table columns

   =========================  ===================================================
   Column                     Contents
   =========================  ===================================================
   ``port``, ``direction``    port name and direction
   ``clock``                  clock of the port's budget, or the clock it sources
   ``func_max_ps`` ...        input or output delay, maximum and minimum, in each
                              mode, from the mean register arrival
   ``bound_ps``               a ``set_max_delay`` on the port, where one is set
   ``load_ff``, ``driver``    ``set_load`` and ``set_driving_cell`` of the port
   ``max_transition_ps``      a ``set_max_transition`` of the port, where set
   ``side``, ``layer``        edge and layer of the pin shape
   ``x_um``, ``y_um``         pin centre in the level's own frame
   =========================  ===================================================

The mean arrival that the budgets count from is given for each mode and
corner in ``dde_lane_clock.csv``, with the register that stands for it and
that register's early and late arrival. In L9 at the slow corner the mean
was 247.6 ps in ``func``, and the reference register's arrival 226.8 ps
early and 268.4 ps late. A ``func`` input of L9 at the slow corner
therefore has a maximum delay of 750 + 268.4 = 1,018.4 ps from the clock
edge, and an output a maximum of 750 - 268.4 = 481.6 ps, which are the
numbers that the written constraints carry (section 7).

4 Clock
=======

The lane has one clock, ``clk``, with no generated clock inside. Its pin
drives one root buffer (``clkbuf_root``, ``BUFx16f_ASAP7_75t_L``) placed
in the bottom row at the pin, and that buffer drives both branches of the
tree. One branch reaches the six clock gates, which carry the gated
registers. The other reaches, behind delay buffers, the 4,347 ungated
flip-flops and the five SRAM clock pins (L9). With one buffer at the pin,
the top's wire to the pin lies ahead of the last point that the lane's
launch and capture paths share, so that in flat timing its derates cancel
between them. When the branches split at
the pin, they cost 9 ps of hold (runs L6 and T8).

The top's trunk runs from the southwest corner to the die centre, where its
last buffer (``clk_trunk_4``) drives four buffers of its own, ``clk_lane_0``
to ``clk_lane_3`` (``BUFx16f_ASAP7_75t_SL``, flow/top/clock.tcl), and the
head of the spine's delay chain. Each lane buffer is placed beside one
lane's ``clk`` pin and drives that pin alone. The spine's registers hang
below the delay chain, two ``BUFx4_ASAP7_75t_L`` in T11 and three in T14,
which makes up for the lanes' insertion, so that their mean arrival lies
with the lane registers' (within 3 ps at the slow corner in T14's flat
timing).

The lane was closed with ``clk`` driven by the constraints' driving cell
(``BUFx4_ASAP7_75t_L``) from an ideal edge at 0 ps. The table below gives
the edge at the pin in that setting and the lane's insertion delay, from
sign-off parasitics of L9 in a plain sta session with the written
``func`` constraints of each corner. So driven, L9 met setup by 40.0 ps at
the slow corner and hold by 1.6 ps at the fast one in sign-off.

.. table:: Clock at the lane's clk pin, lane alone (L9)

   ==========================================  ========  ========  ========
   Figure                                      Slow      Typical   Fast
   ==========================================  ========  ========  ========
   Transition at ``clk`` (ps)                  15.8      11.1      8.8
   Arrival at ``clkbuf_root/A``, late (ps)     4.3       3.2       2.6
   Insertion, mean over the registers (ps)     247.6     192.2     160.9
   Clock tree path in the Liberty view,        218.1 to  170.9 to  144.2 to
   early to late (ps)                          269.2     209.9     176.1
   ==========================================  ========  ========  ========

The top delivers the edge at each lane pin as given below. The figures come
from a plain sta session on T11's netlist with T11's sign-off parasitics,
L9's Liberty views and the written ``func`` constraints of each corner. Each
cell gives the early and the late arrival, with the 5% derates, and the
late transition, in ps from the edge at the top's ``clk`` port. The flow's
own extraction gives the same parasitics, and ``dde_top_clock.csv`` holds
the same figures for both modes.

.. table:: Clock at the lane pins in the top (T11 on L9)

   ===========  ==============  ====================  ====================  ====================
   Instance     Driver          Slow                  Typical               Fast
   ===========  ==============  ====================  ====================  ====================
   ``u_lane0``  ``clk_lane_3``  195.4, 222.9, 10.1    159.5, 181.9, 7.6     141.2, 161.1, 7.1
   ``u_lane1``  ``clk_lane_2``  195.5, 223.0, 10.1    159.6, 182.0, 7.6     141.3, 161.2, 7.1
   ``u_lane2``  ``clk_lane_1``  195.8, 223.3, 10.1    159.8, 182.3, 7.7     141.5, 161.5, 7.1
   ``u_lane3``  ``clk_lane_0``  196.1, 223.7, 10.2    160.1, 182.6, 7.7     141.8, 161.8, 7.1
   ===========  ==============  ====================  ====================  ====================

The edge at the lane pins is faster than the one that the lane was closed
with, at every corner, and the four pins lie within 0.8 ps of each other.
In T11 the mean arrival at the top's own registers was 429.2 ps at the slow
corner, 335.5 ps at the typical and 284.2 ps at the fast one
(``dde_top_clock.csv``).

5 Power
=======

The lane's supply pins ``VDD`` and ``VSS`` are its M6 straps, 0.288 um
wide on a 5.4 um pitch. Its LEF writes each strap as abutting 5.4 um
shapes over the same metal, 648 shapes a rail (L9), because the top's drop
analysis draws a block's current from one point of each pin shape. The
top's M7 straps (0.544 um wide, 10.8 um pitch) cross every lane and land on
its M6 pins with via cuts 0.34 um apart across and 0.08 um along the
straps (T11). The top's M8 and M9 mesh and its bump sites are described in
the floorplan notes, section 9.

The specification's static drop of 3% per rail is shared as 1.0% in the
lane and 2.0% at the top, with 2.0 mW assumed per SRAM. The table below
gives what sign-off measured.

.. table:: Static IR drop (sign-off ir)

   =====  ==========  =====================  ====
   Level  Share       Measured               Run
   =====  ==========  =====================  ====
   lane   1.0%        0.33% VDD, 0.35% VSS   L9
   top    2.0%        1.19% VDD, 0.96% VSS   T11
   =====  ==========  =====================  ====

6 Test and reset
================

The lane has two scan chains on ``clk``, ``scan_in[1:0]`` to
``scan_out[1:0]``, 4,077 flip-flops each (L9). The scan flip-flop's
inverting output inverts each chain. Lane *i*'s chains reach the top's
``scan_in[2i+1:2i]`` and ``scan_out[2i+1:2i]``, and the top's own chains are
8 (``clk``, 3,064 flip-flops) and 9 (``pclk``, 85), in T11. Shift runs both
clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1. ``test_mode``
reaches the lane for a uniform test interface and is read nowhere inside
it, since the lane's clock gates take their test enable from ``scan_en``.

Inside the lane, ``scan_en`` reaches every scan flip-flop and clock gate
through a tree that the flow plans after global placement
(flow/lib/scan.tcl), in place of the buffers that timing-driven placement
put on it. A leaf buffer (``BUFx4_ASAP7_75t_R``) drives at most 16 pins of
one neighbourhood, and each buffer above (``BUFx8_ASAP7_75t_R``) at most 8
buffers, each placed at the centre of its loads. The flow builds 584
buffers in three levels (512, 64 and 8). In L9 the tree stage's repair took
four of them out and left two buffers at 23 and 30 loads. From L10 the
tree's nets are held by dont_touch, and the tree stage and the floorplan
check hold every buffer to the plan's fanout (L10: 584 buffers, none over).
Once the clock tree is built, the
chains are stitched again leaf by leaf (flow/lib/cts.tcl), so that a chain
passes from one clock leaf to another only at the end of a leaf and its
shift paths seldom see the skew between leaves.

The lane's ``rst_n`` is a synchronous input with the same budget as the
pixel stream. The lane registers it once, and that register resets every
unit and opens every clock gate while it is low. At the top, ``rst_n`` is
asserted asynchronously, released through a two-stage synchronizer and
sent to the lanes through one more register, so a lane sees its reset
longer than the top's port does. The minimum reset lengths are the
interface specification's (section 4): 8 ``clk`` cycles for ``rst_n`` and
2 ``pclk`` cycles for ``presetn``.

7 Views
=======

``make handoff`` writes the frozen views of both levels into
build/handoff/frozen/lane and build/handoff/frozen/top (flow/handoff.mk).
It takes the flow's final database and views from ``FLOW`` (build/flow)
and the constraints from ``CONSTRAINTS`` (constraints/), and writes to
``HANDOFF`` (build/handoff). Views that the flow already writes are copied,
with a first comment line that names their source. Each folder holds a
``manifest.csv`` with the size and SHA-256 of every view.

The table below says what each view of the lane is made from and what
checks it.

.. table:: Lane views

   ============================  ===============================  ===========================================
   File                          Made from                        Checked by
   ============================  ===============================  ===========================================
   ``dde_lane.gds``              final DEF streamed by KLayout    sign-off DRC and LVS on the same layout
                                 with the kit's cell layouts;     (L9)
                                 the SRAM cells are empty, as
                                 the kit has no SRAM layout
   ``dde_lane.lef``              ``write_abstract_lef`` on the    read back against the database: die size
                                 final database, supply pins in   and the 415 signal pins (L9); the top's
                                 5.4 um shapes                    build (T11)
   ``dde_lane_CORNER.lib``       ``write_timing_model``, one      the top's build and sign-off, which time
                                 session per corner, functional   the lanes with it (T11)
                                 constraints without driving
                                 cells
   ``dde_lane.v``,               ``write_verilog`` in the final   read and linked by sta in the constraints
   ``dde_lane_pg.v``             stage, without and with supply   check
                                 pins
   ``dde_lane_CORNER.spef``      one OpenRCX extraction in the    read by sta in the constraints check
                                 final stage with the kit's
                                 rules, which hold one model,
                                 so every corner carries the
                                 same file
   ``dde_lane_MODE_CORNER.sdc``  the committed constraints read   plain sta without the sign-off install:
                                 on the final database at that    every port's setup and hold slack within
                                 corner, written by               0.01 ps of the committed constraints'
                                 ``write_sdc``, the mean-arrival
                                 offsets added as numbers
   ``dde_lane_ports.csv``,       the written constraints at the   generated from the same session that
   ``dde_lane_clock.csv``        slow corner, the port shapes,    checks the LEF
                                 and the clock figures of every
                                 mode and corner
   ============================  ===============================  ===========================================

The top's views are made the same way, with two differences. The top's
flow writes no abstract, so its LEF and one Liberty view per corner are
written by ``make handoff`` from T11's database on the lane's views
(flow/lib/handoff_views.tcl). Its LEF is read back like the lane's, and
no check of this flow reads its Liberty views. Its constraints keep the
``clk`` and ``pclk`` crossings and the reset bounds as committed.

SPEF carries the flow's own extraction. Sign-off extracts its own
parasitics from the same database with the same rules. For L9 and for T11
the two files differ only in the date line of their header, so the figures
of section 4 hold for either.

The written constraints count every port delay from the clock edge. The
number added is the arrival, early for a minimum and late for a maximum, at
the register that ``at_mean_arrival`` chose in that session, and it holds
for that corner only. Timed with the netlist and the SPEF of the same
build, they give every port the slack of the committed constraints, which
the check compares port by port in all six sessions of each level. The
check must fail on the committed constraints, which source the sign-off
install, and on written constraints with one delay moved by 50 ps. The LEF
check must fail on a LEF one site wider than the die. ``make
handoff-check-selftest`` runs all three cases.

The frozen views were built once from L9 and T11 with the committed
constraints, which are the ones that both runs were built with. All 12
constraint checks passed (415 lane ports and 223 top ports each), and both
LEFs read back with the die size and every signal pin of their database.
``make handoff-check-selftest`` was run on these views, and each of its
three cases failed as it must. The committed constraints were refused
because they source the sign-off install, the shifted ones because 1 of 415
ports differed, and the wider LEF because of its size.

8 Views after the late change
=============================

``make handoff-eco`` writes build/handoff/eco/lane and build/handoff/eco/top.
The lane's views come from the ECO build (``HANDOFF_ECO_LANE``,
build/eco/flow/lane) exactly as the frozen lane's come from build/flow.
The top is the frozen top's database as it stands. Its netlist and SPEF are
the frozen top's, its Liberty views and constraints are written again on
the ECO lane's Liberty views, and its GDS is streamed again from the frozen
top's DEF with the ECO lane's LEF and layout, by the flow's own stream
script. The outline, pins and supply pins of the lane do not change, so the
top's routing and grid stand.

KLayout streams a macro that it cannot find in the LEFs as an empty box at
the wrong origin and still ends without an error. The rule reads the
stream log for that message and fails on it.

The rules were run once on the earlier pair of runs, T8 with L6's own views
standing in for the ECO lane. The streamed top then matched T8's GDS under
``strmcmp``, its Liberty views, LEF and constraints matched the frozen
top's line for line, and all 12 constraint checks passed. The ECO views of
L9f and T11 were made by ``RELEASE=1 make signoff`` at commit 6b40942,
in which both levels of the late change passed sign-off. All 12 constraint checks
passed on them in that run.

The late change's views now come from L11e and T14. The late change's lane
L11e passed sign-off (29 checks in a record run, setup +28.5 ps, hold +0.2
ps (est.)), and ``make handoff-eco`` wrote its views with all 12
constraint checks of each level passing. Flat timing passes on T14 with L11e (setup +42.3
ps, hold +0.2 ps (est.) at the fast corner, latest arrival 523.1 ps, skew
84.2 ps), and every scan chain shifts.

9 Views after the metal-only change
===================================

``make handoff-meco`` writes build/handoff/meco/lane and
build/handoff/meco/top in the same way from the metal-only build
(``HANDOFF_MECO_LANE``, build/meco/flow/lane, run L11m). This is the
release's lane for a design that takes the inclusive threshold
(specification, section 12). Against the late change's views, an
integrator receives the following.

.. table:: What the metal-only change alters in the hand-off

   ===========================  ================================================
   View                         Change against the late change's (L11e)
   ===========================  ================================================
   GDS                          wires and vias of 76 nets on M1 to M5 and V1 to
                                V4. Cells, fill, V5 and M6 are unchanged
   Netlists                     17 spare cells connected (14 inverters, 3
                                NOR2), one pin of an AO21 tied to a spare tie
                                cell, 74 pins of the peak test moved between
                                the score and threshold registers
   LEF                          unchanged: outline, pins, obstructions and
                                supply pins are those of L11e
   Liberty, SPEF                written again, since the touched nets' loads and
                                wires changed
   Constraints, port budgets    unchanged
   Top                          T14's database, timed on L11m's views and
                                streamed with L11m's layout
   ===========================  ================================================

Because the outline, pins and supply pins stand, the top's routing and
grid stand too, and only the lane's own layout inside the top's GDS
changes. L11m passed sign-off (30 checks in a record run, the four
faults among them, setup +27.2 ps, hold +0.2 ps (est.)) against L11e's
routed database as its frozen start, with placement and every base layer unchanged and V5 and M6 held,
so that a fab remakes the masks of M1 to M5 and V1 to V4 only.
Flat timing and scan shift pass on T14 with L11m as well (runs/README.rst,
section 2.15).
