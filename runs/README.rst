.. ===========================================================================
.. README.rst : runs table and run records
.. ===========================================================================

=============================
Defect detection engine: runs
=============================

1 Runs table
============

Every run that decided something is listed below. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derate on cells and nets,
10% on the SRAMs, 40 ps setup uncertainty, scan flip-flops and clock gates
in. "Flow" timing leaves ``scan_en`` and ``test_mode`` free, so shift paths
are repaired too, and "func" holds them at 0 as the ``func`` mode does.
Hold and DRC figures of the routed runs stand in their records in section
2.

.. table:: Runs

   =====  ============================  =========  ======  ===========  =========  ==========  =====================================
   Run    Level and change              Stage      Cells   Area (um2)   Func WNS   Flow WNS    Result
                                                                        (ps)       / TNS (ps)
   =====  ============================  =========  ======  ===========  =========  ==========  =====================================
   L0     lane, first RTL, GRAD_BITS    place      47,248  10,188.7     +156.0     +19.9 / 0   floorplan check found macros off the
          10, trial core                                                                       core grid, ports centred, supplies
                                                                                               unconnected
   L1     lane, fixes of L0             gpl        46,821  10,149.9     +148.4     -19.4 /     keep-out check failed (57 cells)
                                                                                   -752
   L2     lane, hard keep-outs          place      46,708  10,129.9     +131.6     +47.8 / 0   shift-mode setup check failed on
                                                                                               paths behind clock gates
   G10    lane synthesis, GRAD_BITS 10  synth      45,032  9,422.4      \-         \-          runs/grad_bits.rst
   G12    lane synthesis, GRAD_BITS 12  synth      47,175  9,675.5      \-         \-          runs/grad_bits.rst
   L3     lane, GRAD_BITS 8, old core   place      45,179  9,931.2      +69.6      +35.4 / 0   utilization 52.6%
   L4     lane, core from L3's          place      45,141  9,930.6      +108.1     +52.1 / 0   floorplan check and early sign-off
          synthesis                                                                            pass
   L5     lane, tree, route, ECO        final      50,220  10,456.6     +52.4      +34.5 /     sign-off OPEN: 25 pass, slew at
          (Vt swaps)                                                               0           FF and clock slew at TT open
   T2     top, first floorplan          floorplan  27,277  82,914.0     -2,741     \-          reset input delay counted inside its
                                                                                               bound; unbuffered lane clock in the
                                                                                               abstract
   T3     top, routability-driven gpl   gpl        \-      \-           \-         \-          37% of tiles overflowed, constant:
                                                                                               stopped
   T4     top, timing-driven gpl        gpl        26,527  82,869.2     +118.7     -96.6 /     shift-mode check failed (presetn)
                                                                                   -12,840
   T5     top on L4's abstract          place      \-      \-           \-         \-          DPL-0033, rows under the channel
                                                                                               blockage
   T6     top, rows only in the spine   place      24,998  81,129.2     +18.9      +12.3 / 0   floorplan check and early sign-off
                                                                                               pass
   T7a    top, trunk and spine tree     final      26,658  81,313.7     +88.5      -22.5 /     trunk nets and buffers shared names,
          on L5's views                                                            -859        so their parasitics were lost: rerun
   T7     T7a with distinct clock       final      26,658  81,313.7     +88.5      -58.8 /     sign-off: IR drop 4.7%, slew open;
          net names                                                                -3,772      flat hold -7.4 ps
   T7i1   T7's DEF, lane supply straps  ir trial   \-      \-           \-         \-          drop 1.87% VDD, 1.30% VSS: adopted
          as 5.4 um pin shapes
   T7i2   T7i1, M8 at 12.5 um, bump     ir trial   \-      \-           \-         \-          drop 1.17% VDD, 0.92% VSS: adopted
          grid centred
   L6     lane, SRAM clock buffers,     final      54,543  10,772.9     +51.0      +16.1 / 0   sign-off OPEN: 25 pass, scan-enable
          scan-input pads, slew margin                                                         slew open
   T8a    top on L6, incremental        grt        \-      \-           \-         \-          GRT-0228 in repair_timing: stopped
          repair at global route
   T8     top on L6, repair on a full   final      26,465  81,300.6     +97.1      -15.3 /     see section 2.7
          route, new mesh                                                          -828
   L7     lane, scan-enable tree, root  final      48,581  10,312.6     +56.5      +27.9 / 0   sign-off OPEN: 27 pass, output
          clock buffer, chains by leaf                                                         slew over 150 ps open
          40 fF outputs
   T9     top on L7, a buffer at each   final      26,560  81,309.3     +84.8      -25.1 /     sign-off, section 2.4; flat timing
          lane clock pin                                                           -534        passes
   L8p    L7 with BUFx12f outputs       place      45,456  10,001.1     +113.2     +0.8 / 0    no output over 150 ps
   L8g    L8p to global route           grt        \-      \-           \-         \-          GRT-0229 in repair_timing: stopped
   L8     L8p, global route repairs on  grt        48,379  10,330.6     +16.0      +1.0 / 0    no overflow; taken on to routing
          a full route
   L9     L8 with output buffers        final      48,352  10,328.5     +41.0      +41.0 / 0   sign-off PASS (--record), section
          beside their pins                                                                    2.1
   T10    top on L9, wide pclk leaves   final      26,305  81,290.2     +99.5      -19.2 /     clock slew at TT failed (62.2 ps):
          split                                                                    -445        stopped
   T11    T10 with pclk leaf buffers    final      26,305  81,290.3     +91.8      -22.0 /     section 2.1
          at the centre of their pins                                              -574
   L9e    late change on L9 (ECO        final      48,390  10,331.6     +39.9      +39.9 / 0   lane_eco PASS, top_eco FAIL on
          stage)                                                                               mutants, section 2.2
   L9f    late change on L9, clock      final      48,390  10,331.6     +41.0      +41.0 / 0   lane_eco and top_eco PASS
          nets with a non-default                                                              (release), section 2.2
          rule routed again
   L10    L9 with spare cells, the      final      49,549  10,466.4     +34.4      +34.4 / 0   lane PASS (release), section 2.13
          scan-enable nets held, no
          rule on the tree
   T12    top on L10 with spare cells   final      27,044  81,371.2     +37.4      -37.7 /     top PASS (release), section 2.13
                                                                                   -2,437
   L10e   late change on L10, second    final      49,586  10,469.4     +34.4      +34.4 / 0   section 2.13
          route session
   L10m   metal-only change on L10e     final      49,586  10,469.4     +34.4      +34.4 / 0   section 2.13
   =====  ============================  =========  ======  ===========  =========  ==========  =====================================

Areas of the lane runs are standard-cell area; the top's include the lanes'
and SRAMs' outlines. From L5 on, the figures are on extracted wires, with
the slow and fast corners in one session, and cells exclude fillers. Run folders are under build/flow (L0 and the gradient
trials under build/flow/trial), and the flow's own trial log is
build/flow/trials.txt, and the late change's runs are under build/eco. L4 and T6 were made with the flow and RTL of
commit 1c3c569, L5 and T7 with the RTL of that commit and the flow of
commit fd98708 (the lane routed with the global-route stage of 398daf9).
L6 and T8 were made by ``make signoff`` in a clean clone (THREADS=6): the
lane and the top's stages to the tree with the flow of commit e4d026e, and
the top from global route on with the flow of 1cf5058, which changed no
input of the lane's stages (section 2.7). The same stages on 8 threads in
the working build wrote byte-identical final DEFs at both levels.

2 Run records
=============

2.1 Fourth pass: lane (L9) and top (T10, T11)
---------------------------------------------

L9 changes the lane's flow in one place against trial L8, whose output
``reg_gxx[8]`` switched in 152.6 ps against 150 after routing. The BUFx12f
output buffers stayed where timing-driven placement put them, beside their
drivers, so the top's 40 fF hung on a long wire. Global placement now puts
each output buffer beside its pin ("Output buffers placed beside their
pins: 201"), and detailed placement legalises them: on L9's placement the
farthest stands 12.7 um from its pin, and ``reg_gxx[8]`` switches in 59.6
ps at the slow corner on placement parasitics.

L9 was built in a clean clone on 8 threads (``make lane-final
lane-abstract``): synthesis and floorplan with the flow of commit b237319,
the stages from global placement on with that of b7de07f, and no later
commit changes an input of the lane's stages. Hold repair after the tree
inserted 1,868 buffers and global route 6 (L7: 2,047 and 6), and the
routed ECO moved one cell to RVT for hold. The layout figures
(scripts/layout_figures.sh) give 54.12% placed and 55.90% final, the
growth being 1,017 clock buffers (+1.03 points) and 1,874 hold buffers
(+0.74 points).

.. table:: Lane L7 against L9 (sign-off figures, extracted wires)

   ============================  ================  ================
   Figure                        L7                L9
   ============================  ================  ================
   Setup WNS (ps, SS)            +51.0             +40.0
   Hold WNS (ps, FF)             +0.75             +1.6
   Cells (flow, no fill)         48,581            48,352
   Cell area (um2)               6,729.8           6,745.7
   Utilization placed, final     53.93%, 55.81%    54.12%, 55.90%
   Hold buffers, pads            2,053, 0          1,874, 0
   Power (mW)                    31.60             31.45
   Clock latency, skew (ps)      270.6, 57.3       247.6, 35.0
   Static drop                   0.35%             0.35%
   Worst slew, outputs           311 ps            under 150 ps
   ============================  ================  ================

Sign-off of L9 with ``--record`` passed (SIGNOFF PASS, 28 checks passed,
none open): no pin over a slew limit at any corner, the worst being an
internal pin at 262.4 ps against Liberty's 320.

T10 built the top on L9's views with the pclk leaves split where their
pins spanned more than 30 um (7 leaves split). Its sign-off run, started
with ``--record``, was stopped after the checks below had run, since it
had failed clock slew at the typical corner again: "fail slew/func/TT:
62.153 ps (at most 60), u_apb_regs.u_apb_port.u_core_reset_sync.stage1/CLK;
8 of 3153 pins over". Electrical passed, the 4 pins behind lane outputs
included, as did slack, equivalence, crossings, gate-level runs, mutants,
LVS and drop; DRC had not run. The 8 pins lie within 4 x 4 um, so the split
did not touch them: their leaf buffer stood 38 um east and 17 um north of
them, where the tree builder had put it at a branch point of the sparse
pclk tree. T11 moves every pclk leaf buffer to the centre of its pins after
the split (14 moved): on T10's placement the farthest pclk pin is then 14
um from its buffer, against 55.9 um.

T11 was built in the same clone on 8 threads from the tree on, with the
flow of commit b3cfb53, on L9's views. Its worst clock pin at the typical
corner now sees 29.3 ps (``u_tap_pipe.data_stage1[34]``, a clk pin), against
62.2 ps on a pclk pin in T10, with no pin over 60 ps. Flow figures: func
WNS +91.8 ps and hold +1.1 ps at the final stage, 26,305 cells before fill.
A sign-off run limited to the recorded checks and to clocks and electrical
(``--record --only``) passed all 11: setup +91.8 ps, hold +1.1 ps, power
140.57 mW, clock latency 429.2 ps and skew 34.9 ps at the slow corner, no
pin over a slew limit (worst ``place1654/Y`` at 319.5 ps against Liberty's
320, a net inside the top). The full verdicts of L9 and T11 are those of the
release runs (section 2.2).

2.2 Late change (L9e, L9f) and the release runs
------------------------------------------------

L9e is the late change built on L9's routed database by the ECO stage
(flow/lane/eco.tcl, ``make eco-lane``, 8 threads, flow of commit 5d72b04).
The patched synthesis changes the data of 48 registers (the 12 ``u_raw0``
write-data bits of the pixel and 36 bits of ``write_collect``) and adds no
register. The stage added 106 cells for the new logic and swept 72 cells of
the old fan-in. Every frozen cell stayed locked in place, and the
threshold-swap stage that follows found no cell to swap. Against L9 the
share check (scripts/eco_share.tcl) counts 110 cells added, 72 removed and
none resized or moved, 0.40% of 45,894 frozen cells against 3%.

The route did not go as planned. The first round routed the touched nets
with every other wire standing and stopped at 65 router violations on 38
nets, which search and repair held from its fourth to its sixty-fourth
iteration. The stage then removed every signal wire and routed the whole
lane again from the guides, and that round stopped at the same 65: 33
metal spacing, 13 cut spacing on V5, 12 end-of-line keep-out, 3
end-of-line spacing and 4 shorts. Most lie between clock-tree nets and the
supply rails on M2 or between new nets and their neighbours in the
correlator. Since the whole-lane round gained nothing, the cause lies in
the database the stage starts from, not in how much is routed again (found
later, see below). The layout is therefore routed again throughout,
against the specification's wish that only touched nets change. Neither
the sign-off command's routing check nor the kit's DRC deck reports any of
the 65 (run below).

.. table:: Frozen lane L9 against its late change L9e (sign-off figures)

   ============================  ================  ================
   Figure                        L9                L9e
   ============================  ================  ================
   Setup WNS (ps, SS)            +40.0             +40.2
   Hold WNS (ps, FF)             +1.6              +1.3
   Cell area (um2)               6,745.7           6,748.7
   Synthesized cells             43,482            43,351
   Power (mW)                    31.45             31.49
   Wire length (um)              190,671           192,790
   ============================  ================  ================

The release bars were first applied in the clean clone of section 2.1,
each run on its own, after a run with ``--record`` (limited to the recorded
checks) had written the build's figures into the clone's runs/signoff.csv.
L9, T11 and L9e passed. A first release run of L9e failed only on the
record, since ``eco_share_pct`` had not been recorded, and a first record
of T11e's power read 14.7 mW because L9e had no whole run yet, so the top
took none of its lanes' power. Both were recorded again, and the record was
committed (c4914a5).

``RELEASE=1 make signoff`` then ran in a clean clone of c4914a5 with the
build folder of section 2.1 linked in (THREADS=8, SIDE_THREADS=6,
TOP_THREADS=7). No stage ran again, but both levels' GDS and the ECO
lane's were streamed again from unchanged databases, since those targets
follow file dates (doc/design_review.rst, W15). Its results:

.. table:: Release runs of make signoff at commit c4914a5

   ==========  ====================  =========  ========  ========================================
   Level       Layout                Setup      Hold      Verdict
                                     (ps, SS)   (ps, FF)
   ==========  ====================  =========  ========  ========================================
   lane        L9                    +40.0      +1.6      PASS, 29 checks (runs/signoff_lane.txt)
   top         T11 on L9             +91.8      +1.1      PASS, 30 checks (runs/signoff_top.txt)
   lane_eco    L9e                   +40.2      +1.3      PASS, 30 checks
                                                          (runs/signoff_lane_eco.txt)
   top_eco     T11 on L9e's views    +91.8      +1.1      FAIL on mutants, 30 checks pass
                                                          (runs/signoff_top_eco.txt)
   ==========  ====================  =========  ========  ========================================

The top with the ECO lane passed DRC on the top streamed with L9e's layout,
LVS, the frozen check of its netlist and logic against T11, and drop and
power as T11 (140.7 mW). It failed one check: "fail all: 66.667 % (at
least 85), 20 of 30 caught". The late change's testbench has the bench's
maximum of twelve runs, and gives up seven of the frozen bench's runs
(workload, stack1, clamp_singular, ff_load, rst_core, rst_apb, boundaries)
for the replacement cases. The new survivors lie in logic that those runs
reach, among them the solver's multiplier and divider, the APB port's
refusal path and the core reset synchronizer. The miss stands in
signoff/pending. The fix is replacement runs that also carry those runs'
stimulus, which needs new cases from the patched model.

The own checks in the same run passed on L9 and T11 and on the late
change: flat timing at both corners (hold +1.1 ps at the fast corner,
latest arrival 509.3 ps and spread 63.0 ps, and 509.5 ps and 63.2 ps with
L9e, runs/flat_timing.txt), scan shift on all 10 chains of each, layout
figures, loop latency and the four-state reset, and the self-tests of flat
timing, scan shift, layout figures and the ECO share check each failed
their bad input. The run's summary ends in failure because of ``top_eco``.
The run then wrote the hand-off views of both levels again, since their
GDS had been streamed again, and those of the late change, and the
hand-off self-test failed each of its bad inputs. Its summary: "signoff: 23
passed, 1 failed", the failure being ``signoff_top_eco``.

Two fixes followed, one for each open point. Four of the replacement cases
now also carry the stimulus of frozen cases (eco/README.rst).
``replace_overlap`` begins with the seven stacks of ``clamp_singular``,
drawn from that case's seed. ``replace_reset`` makes the resets, the write
in flight and the reads of ``rst_core``. ``replace_reference`` adds the lane
tables and the reload of lane 2 from ``ff_load`` and the ``presetn`` pulses
of ``rst_apb``, and runs at ``rst_apb``'s pclk phase.
``replace_stack_lengths`` runs 136 one-frame stacks of ``stack1``'s kind
among 15-frame stacks with gaps and 16-frame stacks. ``boundaries`` is the
twelfth run, and both levels run the same twelve, in 11 s at the top.

The sign-off command's function checks (``--only
lock,design,bench,mutants``, 8 threads) ran twice on the patched sources in
a scratch clone. In the first trial the clamp stacks followed the overlap
stacks and were drawn from the case's own random sequence, and the top
caught 25 of 30. Mutant 16, the divider's saturation flag loaded outside
its valid stage, survived, though ``clamp_singular`` catches it in the
frozen testbench. With the clamp stacks first and from that case's seed,
the top caught 26 of 30, and the four survivors are those that the frozen
testbench leaves at T11. The lane caught 28 of 30 and 18 of 20 control
mutants, as before. With the RTL patch left out, the patched testbench
fails ``saturated`` and all seven replacement runs and passes the other
four (runs/eco_bench_frozen.txt). ``RELEASE=1 make signoff`` at commit
ec55af9, on the build above with L9e, then passed all four levels with the
release bars, ``top_eco`` with 31 checks ("all: 86.667 % (at least 85), 26
of 30 caught"; control 20 of 20). That run was stopped in the own checks,
since the route fix below replaced L9e.

The route's cause lies in the frozen database. Read from L9's final
database with the fillers taken out and no wire removed, the router
reported 29 violations (metal spacing, 4 on M1 and 25 on M2), the same
nets and boxes as 29 of L9e's 65. The frozen route's own output, before
fillers and threshold swaps, gave the same count. All 29 lie on the 18
clock nets that the tree builder gave a non-default rule. The frozen route
writes the pin segments of those nets as TAPER, at the default width and
spacing, and a later router session that reads them back holds them to
the rule's double spacing, which it cannot clear. The whole-lane round
gained nothing because a second ``detailed_route`` in one session does not
read the design again and starts from the first round's markers. The stage
now removes the wires of the non-default-rule nets with those of the
touched nets, and the whole-lane fallback is gone. The other 36 of L9e's
65 lay on new nets in the patch area. No separate cause was found for
them, and they did not come back.

L9f is the late change built with that stage (commit 2271de3, ``make
eco-lane``, 8 threads, 34 minutes). Its patch is L9e's, 110 cells added and
72 removed, none resized or moved (0.40%). The touched-net round went from
630 violations to 38, 35 and 0 ("Route round 1: 0 violations on 0 signal
nets"). scripts/eco_wires.py, which compares the final DEFs net by net,
finds 121 frozen nets whose routing changed. Among them are 16 of the 18
clock nets, and the other two were routed again exactly as before.

.. table:: Late change L9e against L9f

   ================================  ================  ================
   Figure                            L9e               L9f
   ================================  ================  ================
   Route violations, touched round   65                0
   Frozen nets routed again          18,702            121
   Setup WNS (ps, SS, sign-off)      +40.2             +38.6
   Hold WNS (ps, FF, sign-off)       +1.3              +1.5
   Wire length (um)                  192,791           192,785
   Power (mW)                        31.49             31.49
   ================================  ================  ================

The sign-off figures of L9f come from a whole run of ``lane_eco`` with
``--record``, and the top's from a ``top_eco`` run with ``--record`` limited
to the recorded checks (power 140.69 mW). Both were committed as the record
(6b40942).

``RELEASE=1 make signoff`` then ran in a clean clone of 6b40942 with this
build linked in (THREADS=8, SIDE_THREADS=6, TOP_THREADS=7). No stage ran
again, and the GDS of both levels and of L9f were streamed again, since
those targets follow file dates. All four levels passed with the release
bars and no item open.

.. table:: Release runs of make signoff at commit 6b40942

   ==========  ====================  =========  ========  ========================================
   Level       Layout                Setup      Hold      Verdict
                                     (ps, SS)   (ps, FF)
   ==========  ====================  =========  ========  ========================================
   lane        L9                    +40.0      +1.6      PASS, 29 checks (runs/signoff_lane.txt)
   top         T11 on L9             +91.8      +1.1      PASS, 30 checks (runs/signoff_top.txt)
   lane_eco    L9f                   +38.6      +1.5      PASS, 30 checks
                                                          (runs/signoff_lane_eco.txt)
   top_eco     T11 on L9f's views    +91.8      +1.1      PASS, 31 checks
                                                          (runs/signoff_top_eco.txt)
   ==========  ====================  =========  ========  ========================================

The top with L9f caught 26 of 30 drawn mutants and 20 of 20 control
mutants, and passed DRC on the top streamed with L9f's layout, LVS and the
frozen check against T11. The own checks passed on L9, T11 and L9f: flat
timing at both corners (hold +1.1 ps at the fast corner, latest arrival
509.3 ps and spread 63.0 ps, and 510.2 ps and 63.9 ps with L9f,
runs/flat_timing.txt), scan shift on all 10 chains of each, layout
figures, loop latency, the four-state reset, and the self-tests of flat
timing, scan shift, layout figures and the ECO share check. It then wrote the hand-off views of both
levels and of the late change, with all 12 constraint checks of each
passing, and the hand-off self-test failed each of its three bad inputs.
The run took 110 minutes and ended "signoff: 24 passed, 0 failed".

The worst setup and hold path of each mode in these four runs, at the
corner where each is worst, are copied from their timing reports into
runs/lane_paths.txt (L9), runs/top_paths.txt (T11), runs/lane_eco_paths.txt
(L9f) and runs/top_eco_paths.txt (T11 on L9f's views) by ``make
paths-excerpts`` (scripts/paths_excerpt.py). The top's worst setup path in
shift mode is the ``rst_n`` input to the core reset synchronizer, timed
against its maximum delay with 725.2 ps to spare, and the clock paths of
that mode have more.

2.3 Third pass: lane (L7) and trials L8p and L8g
------------------------------------------------

L7 changes the lane's flow at four causes that runs L6 and T8 showed. The
scan enable becomes a planned tree (global placement, flow/lib/scan.tcl):
the buffers that timing-driven placement had put on it are taken out and
8,160 pins are split by location into 512 leaves of at most 16, under 64
and then 8 branch buffers ("Scan enable: 283 buffers taken out, 8160
pins"). One BUFx16f at the clock port drives both branches of the tree,
because flat timing of T8 put the top's 81 to 93 ps wire to the lane pin
past the last common point of launch and capture (CRPR 16.75 ps against
about 26 ps of derated wire), which cost about 9 ps of hold that the lane
alone did not see. The chains are stitched again on the built tree, leaf by
leaf: 912 of 8,154 hops change leaf in L7, against 1,480 of the first 3,117
hops that a walk along L6's chains followed. The scan-input pads are gone,
and the outputs carry the top's worst extracted load, 36.4 fF, as 40 fF with
a 150 ps transition limit (doc/floorplan.rst, section 4).

L7 was built in the working build on 8 threads with the flow of commit
07caa98. Hold repair after the tree inserted 2,047 buffers and global
route 6, against L6's 3,301 and 4,381 pads, and the lane ends with 48,581
cells against 54,543. Of the hold buffers, 413 end at scan inputs (L6:
1,877 and every pad). Detailed routing converged to no violation in 35
minutes. The routed ECO moved 8 cells to RVT for hold.

.. table:: Lane L6 against L7 (sign-off figures, extracted wires)

   ============================  ================  ================
   Figure                        L6                L7
   ============================  ================  ================
   Setup WNS (ps, SS)            +50.3             +51.0
   Hold WNS (ps, FF)             +1.3              +0.75
   Cells (flow, no fill)         54,543            48,581
   Cell area (um2)               7,190             6,729.8
   Utilization placed, final     53.74%, 58.30%    53.93%, 55.81%
   Hold buffers, pads            3,260, 4,381      2,053, 0
   Power (mW)                    32.53             31.60
   Clock latency, skew (ps)      259.3, 38.0       270.6, 57.3
   Static drop                   0.35%             0.35%
   ============================  ================  ================

Sign-off of L7 (runs/signoff_lane.txt) ends OPEN with 27 checks passed.
The scan-enable pins now meet Liberty's limit. What fails is the outputs'
new 150 ps limit: "fail slew/func/SS: 201 pins over; worst scan_out[0]
0.311 ns (at most 0.15), reg_gyd[6] 0.2889 ns". The port buffers are the
BUFx2 and BUFx3 cells of buffer_ports, which repair never resized. The flow
now buffers every output and chain end with BUFx12f (commit 28c123b). Trial
L8p took the lane through placement with it: no output over 150 ps on
placement parasitics at the slow corner, worst 116.8 ps. Trial L8g then
stopped in global route, in repair_timing in the router's incremental mode,
"[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (191, 8)
usage=65535 limit=2600", at the same place in two runs (4 and 5 threads).
The lane now uses the top's global-route stage, which repairs on a full
route and routes every net again. With it trial L8 passed global route
(func WNS +16.0 ps, hold +6.5 ps, 48,379 cells, no overflow).

L7's placed database was overwritten in the working build by that trial.
It was made again from L7's floorplan with the flow of commit a81b050 on 8
threads, and its figure lines equal L7's (place: 45,485 cells, 9,966.1
um2, func WNS +66.6 ps), so the utilization above is judged on it. L7's
chain listing of the tree stage was overwritten too. It was read back from
L7's final database for the scan shift run, and it names the same first
and last flops that L7's tree stage printed.

2.4 Third pass: top (T9) and flat timing
----------------------------------------

T9 builds the top on L7's views, with a BUFx16f beside each lane's clock
pin in place of one net from the trunk to all four. The four pins see a
25.6 ps edge at the slow corner on placement parasitics, against 124 to
142 ps in T8. Hold repair after the tree inserted 853 buffers and global
route 29. The routed ECO moved one cell for hold and four drivers for slew.

Sign-off of T9 (runs/signoff_top.txt) ended FAIL with 26 checks passed:
setup +84.8 ps and hold +1.0 ps, DRC with no violation (76 minutes of the
run), LVS, routing, crossings, equivalence, gate-level runs, mutants (26 of
30 and 20 of 20), static drop 1.20% against 2%, power 141.2 mW. It failed
on a check that no row listed: "fail slew/func/TT: 62.011 ps (at most 60),
u_apb_regs.u_apb_port.u_refusal_sync.stage1$_DFF_P_/CLK; 8 of 3153 pins
over". These 8 pins hang on one pclk leaf whose BUFx12f drives 8
synchronizer flops spread over 42 x 20 um of the spine; the routed ECO had
taken its drivers to SLVT and could go no further. A trial of the tree with
every leaf held to 30 um (-sink_clustering_max_diameter 30, on T9's
placement) made the clk tree's worst pin 103 ps at the slow corner on
placement parasitics, against 72, and was dropped. The miss is now a
pending row. Open are slew at 4 top input pins behind lane outputs
(place1881/A 342.7 ps against 320, on lane_cand_data[127]), which L7's
BUFx2 port buffers cause, and levels.

Flat timing on L7 and T9 passes at both corners
(runs/flat_timing.txt). Its worst hold endpoints are now SRAM write data
in each lane and in the top, at +0.8 ps, where the lane alone reads +0.75
ps: the difference between the lane alone and the flat run, 2.7 ps in T8
on L6, is gone. No shift path is among the worst.

.. table:: Flat timing and clock arrival over both levels (T9 on L7)

   ======  =========  ===========  ========  ==============  ===========
   Corner  Setup WNS  Hold WNS     Failing   Latest arrival  Spread
           (ps)       (ps)         hold      (ps)            (ps)
   ======  =========  ===========  ========  ==============  ===========
   slow    +67.4      +23.0        0         542.7           93.5
   fast    +313.8     +0.8         0         370.8           75.7
   ======  =========  ===========  ========  ==============  ===========

The latest arrival is now judged on the late, derated arrival (T8 read
506.0 ps midway and 541.8 ps late). Scan shift passed on every one of the
10 chains, and the layout figures, the loop latency and the four-state
reset run passed. These runs were made one by one in the working build,
not by ``make signoff``, whose run from a clean checkout with the lock
compared is still to be made on the committed flow (L8 and T10).

2.5 Drop trials on T7's database (T7i1, T7i2)
---------------------------------------------

Run T7's sign-off read 4.71% of static drop on VDD and 3.98% on VSS, worst
at the lane instances. Its ir/VDD.current.csv showed why: for each lane,
the current left all 18 M6 VDD straps at one point each, at x = 98.304 um,
the lane's centre line, 2.3 mA a strap, and ran along the 0.288 um straps
from the M7 straps 3.1 and 7.7 um away. The drop analysis takes a hard
block's current from one point of each of its supply pin shapes, and the
lane's LEF gave each strap as one shape. The top's own cells read 10 to
15 mV beside the lanes' centre lines, pulled down by the same load.

T7i1 rebuilt T7's database from its final DEF with a lane LEF whose M6
supply straps are written as 5.4 um shapes over the same metal, and ran
``signoff run --only ir`` on it. The worst drop fell to 1.87% (VDD) and
1.30% (VSS), with the lanes at 7 to 10 mV and the worst in the spine's east
half (13 mV), where the bump grid ended 42 um from the die's east edge but
9 um from its west edge.

T7i2 took T7's final database, replaced the top's grid by pdngen with M8
every 12.5 um and the M9 strap pairs on a bump grid centred on the die,
added the same segments to the lane master's pins, and wrote the bump
sites again with scripts/bump_sources.tcl. ``signoff run --only ir`` read
1.17% (VDD, 8.2 mV) and 0.92% (VSS, 6.4 mV). M9 at 12.5 um was tried first:
pdngen left out every other strap of one rail at each offset tried, so M9
stays at 25 um. Both changes went into the flow (commit e4d026e). The
trials' databases are scratch ones: signal wires and the new straps were
not checked against each other, so the figures are estimates of the drop
only.

.. table:: Drop trials (signoff run --only ir)

   ======  ===========================================  ==========  ==========
   Run     Database                                     VDD         VSS
   ======  ===========================================  ==========  ==========
   T7      final, straps as one pin shape each          4.71%       3.98%
   T7i1    T7's DEF, lane straps as 5.4 um shapes       1.87%       1.30%
   T7i2    T7i1 with M8 at 12.5 um, bumps centred       1.17%       0.92%
   ======  ===========================================  ==========  ==========

2.6 Second pass: lane (L6)
--------------------------

L6 takes L4's placement again through the tree, global and detailed routing
and the routed ECO, with four changes from L5: each SRAM clock pin gets a
buffer of its own beside it, fed from the net above the nearest ungated
leaf (in L5 two SRAMs 30 um away hung on one leaf and slowed its registers'
clock edges to 73.8 ps at the typical corner); repair keeps a 20% slew
margin; global route pads each scan input under 16 ps of hold slack with an
RVT buffer (4,381 pads in one round, none left after it); and the lane LEF
writes each M6 supply strap as 5.4 um shapes (648 a rail). Detailed
routing converged to no violation (41.5 minutes on 8 threads, 55.3 on 6,
189,161 um of wire). On extracted wires the routed lane missed hold by
0.1 ps; the ECO moved a write-address flop and a clock-tree delay buffer
(``delaybuf_2_clk``) to RVT, since its hold loop takes every cell on the
path, and the scan-enable driver ``place2682`` to SLVT.

.. table:: Lane after each stage (L6, flow figures, slow and fast corners in one session)

   ==========  ======  ===========  ==============  ===============
   Stage       Cells   Area (um2)   Func WNS (ps)   Hold WNS (ps)
   ==========  ======  ===========  ==============  ===============
   tree        50,132  10,450.0     +17.9           +2.9
   global      54,543  10,772.9     +32.0           +9.0
   routed      54,543  10,772.9     +51.8           -0.1
   ECO         54,543  10,772.9     +51.0           +1.3
   ==========  ======  ===========  ==============  ===============

Sign-off (build/signoff_steps/signoff_lane.txt of the clean clone, excerpt
in runs/signoff_lane.txt) ends OPEN with 25 checks passed: setup +50.3 ps
and hold +1.3 ps in both modes, routing clean, DRC with no violation, LVS,
equivalence, gate-level runs, mutants, IR drop 0.35% (2.4 mV), power
32.53 mW, clock latency 259.3 ps and skew 38.0 ps, utilization 58.3%. The
clock slew item of L5 is met. Slew is open: 40 scan-enable pins of the
matched filter (41 at the fast corner) see 401 to 426 ps against 320. They
hang on one 85-pin net from a BUFx12f_SL that runs 30 um on M2 to M4 only
(53 M2, 101 M3 and 15 M4 segments in the DEF), and the static path report
shows 39 ps at the driver and 131 ps of wire delay to the pins. Repair at
global route did not buffer it. The working build's first sign-off of the
same layout ended FAIL on two pending rows under which nothing failed any
more (clock slew, and the old fast-corner slew row) and on the record check
(cell area 7,190 against the recorded 6,873.7 um2); the rows were mended
before the clean clone's run, which renewed the record.

2.7 Second pass: top (T8a, T8) and flat timing
----------------------------------------------

T8a built the top on L6's views with the new mesh and the SRAM clock
buffers. Its global-route stage stopped inside repair_timing, in the
router's incremental mode: "[ERROR GRT-0228] Horizontal edge usage exceeds
the maximum allowed. (69, 213) usage=65535 limit=3300", an edge count run
below zero, after the same mode had overflowed in T7 (GRT-0116). The top's
stage now repairs on the parasitics of a full route and routes every net
again (flow/lib/global_route_full.tcl, commit 1cf5058); the lane keeps its
incremental stage. T8 is that build: repair inserted 25 buffers for slew
and 4 for hold, the second full route ended with no overflow (11.2% used,
262,157 um), and detailed routing converged to no violation (47.4 minutes
on 6 threads). The ECO moved two inverters and one buffer one Vt faster for
slew and found no hold miss (func +97.1 ps, hold +1.4 ps, flow figures).

Sign-off of T8 (build/signoff_steps/signoff_top.txt, excerpt in
runs/signoff_top.txt) ends OPEN with 26 checks passed: setup +97.1 ps and
hold +1.8 ps, DRC with no violation, LVS, routing, crossings, equivalence,
gate-level runs, mutants (26 of 30 and 20 of 20), static drop 1.20% (VDD)
and 0.96% (VSS) against 2%, power 144.9 mW. Open are slew, one pin
(``place1880/A``, 326.3 ps at the slow corner against 320) on a net driven
by a lane's output ``cand_data[129]``, which the routed ECO cannot swap, and
levels, since the lane's own verdict is OPEN. DRC took 60 minutes of the
run's 80.

The pending rows that the clean clone's sign-off runs read named the
working build's copies of these runs L6a and T8b; the working build's
stages on 8 threads wrote the same final DEFs, byte for byte.

Flat timing reads both levels' final netlists and sign-off's extracted
SPEFs (scripts/flat_timing.sh; runs/flat_timing.txt holds an excerpt).

.. table:: Flat timing and clock arrival over both levels (T8 on L6)

   ======  =========  ===========  ========  ==============  ===========
   Corner  Setup WNS  Hold WNS     Failing   Latest arrival  Spread
           (ps)       (ps)         hold      (ps)            (ps)
   ======  =========  ===========  ========  ==============  ===========
   slow    +97.1      +18.5        0         506.0           87.0
   fast    +326.4     -1.4         7         349.9           75.9
   ======  =========  ===========  ========  ==============  ===========

The scan-input pads took the flat hold miss from 7.4 ps at 111 endpoints
(T7 on L5) to 1.4 ps at 7. The worst five that the report lists lie inside
the lanes: the scan input of ``u_shifter.stage1_fraction_x[1]`` in each
lane, fed from ``u_filter.g_line[1].stages[52]`` (-1.4 to -0.6 ps), and
``u_filter.mid_score[8]``/D in lane 3 (-0.7 ps), a functional input that
the pads do not cover. The check stands failed.

2.8 Routed lane (L5)
--------------------

L5 takes L4's placement through the clock tree, routing and the routed ECO
with the flow of this file's commit. The tree has 6 levels under a
BUFx12f root and 1,028 buffers. Hold repair after the tree inserted 3,301 buffers at 1,822 endpoints with a
6 ps margin. A trial at 15 ps had inserted 8,528, nearly all on the matched
filter's shift registers, and was dropped. Global routing ended with no
overflow (15.5% of M2 to M6 used), and detailed routing converged to no
violation in four iterations (40 minutes on 8 threads, 186,299 um of wire).

On extracted wires the routed lane missed hold by 6.8 ps at 11 endpoints,
all writes into the SRAMs from flops clocked 43 ps before the SRAM's pin
(the SRAM needs 50 ps of hold). The ECO moved those paths' cells, their
launching flops included, from LVT to RVT (11 swaps, hold +0.3 ps) and two
drivers of slew violations one flavour faster.

.. table:: Lane after each stage (L5, flow figures, slow and fast corners in one session)

   ==========  ======  ===========  ==============  ===============
   Stage       Cells   Area (um2)   Func WNS (ps)   Hold WNS (ps)
   ==========  ======  ===========  ==============  ===============
   placed      45,141  9,930.6      +108.1          \-
   tree        50,187  10,453.5     +17.8           +2.9
   global      50,220  10,456.6     +31.9           +6.3
   routed      50,220  10,456.6     +52.4           -6.8
   ECO         50,220  10,456.6     +50.3           +0.3
   ==========  ======  ===========  ==============  ===============

Cells exclude the 243,413 fillers. Two earlier attempts at the ECO are part
of the record. Buffer insertion with incremental routing crashed the
detailed router (checkConnectivity on ``cfg_coef[10]``, then a
segmentation fault). The first swap-only ECO saved its database after
extraction, which drops the router's patches, and sign-off's routing check
then found 16,925 M2 min-area markers and 3,900 others, with 11,734 V1
enclosure errors in the deck's DRC. Choosing the swaps in one session and
applying them to the routed database in another removed all of them.

.. image:: lane_final.png
   :width: 600

The picture (runs/lane_final.png, redrawn from run L6, whose layout differs from L5 by the changes of section 2.6) shows the final lane by unit, fillers left out.

2.9 Routed top (T7) and flat timing
-----------------------------------

T7 places the top from its floorplan on L5's final views. The flow builds
the clock trunk (five SLVT repeaters from the southwest corner to the
centre), clocks the four lane pins from the centre net and hangs the spine
tree, 342 buffers, below a delay chain that the flow grew to two BUFx4
until the spine registers' mean arrival (504.7 ps, flow estimate) passed
the lanes' (496.3 ps). Hold repair after the tree inserted 1,006 buffers.
Global routing ended with no overflow (11.4% used), after its incremental
route of the repaired nets had overflowed and the stage routed every net
again. Detailed routing converged to no violation (36 minutes on 8
threads, 222,669 um of wire). The ECO moved 9 drivers of slew violations
one Vt faster and found no hold miss (+1.8 ps).

Two attempts came first. In T6's placement the west lanes sat half an M5
pitch off the top's tracks, and detailed routing stopped with no access to
``cand_data[0]`` of lanes 0 and 2 (DRT-0073); the west lanes now start on
the pitch. T7a named each trunk buffer and its output net alike, which cost
the trunk its parasitics in sign-off's extraction and stopped Yosys and
Verilator on the netlist, so the trunk's nets were renamed and T7 built
again from the tree.

Flat timing reads both levels' final netlists and sign-off's extracted
SPEFs (scripts/flat_timing.sh on build/signoff/lane and build/signoff/top,
from the top's final sign-off run). runs/flat_timing.txt holds an excerpt.

.. table:: Flat timing and clock arrival over both levels (T7 on L5)

   ======  =========  ===========  ========  ==============  ===========
   Corner  Setup WNS  Hold WNS     Failing   Latest arrival  Spread
           (ps)       (ps)         hold      (ps)            (ps)
   ======  =========  ===========  ========  ==============  ===========
   slow    +71.0      +16.4        0         519.9           89.4
   fast    +304.1     -7.4         111       355.1           73.5
   ======  =========  ===========  ========  ==============  ===========

The clock limits hold: the latest pin is a lane SRAM at 519.9 ps against
600 (the plan was 450), and the spread over 35,704 flop and SRAM pins is
89.4 ps against 100. Flat hold misses by 7.4 ps at the fast corner, at 111
endpoints inside the lanes, all scan inputs fed from a neighbouring flop
(``u_correlator.line[1][12]`` to ``u_raw0.wdata[48]``/SI is the worst). The
lane alone meets hold there by 0.3 ps, so the flat run reads these paths
about 7.7 ps worse than the lane's own run, more than the 6 ps margin the
lane kept. The check stands failed. Mending it needs a larger hold margin
in the lane or a hold ECO from flat timing, then new lane views and a new
top, which this pass did not make.

.. image:: top_final.png
   :width: 600

The picture (runs/top_final.png, redrawn from run T8) shows the final top by unit, fillers left out.

2.10 Placement at both levels (L4, T6)
--------------------------------------

Both levels are placed at 1.25 ns with every unit and macro at full size.
The lane (L4) has 45,141 cells and a 192.24 x 96.12 um core at 53.7%
utilization after global placement, with its func WNS at +108.1 ps. Its
worst paths are the port register to the pass configuration (108 ps),
inside the matched filter (123 ps), and from the flat-field to the
correlator (159 ps). The top (T6) places on L4's placed abstract with
24,998 cells of its own and a func WNS of +18.9 ps. Its worst func path runs
from a lane's clock pin through the lane model to ``scan_out[3]``, and the
worst path of its own logic is inside the solver's multiplier (125.5 ps).

.. image:: lane_place.png
   :width: 600

.. image:: top_place.png
   :width: 600

The lane picture shows the five SRAMs upright along the north edge, paired
with their pin edges facing across channels, and the ports clustered at the
east end of the south edge. The top picture shows the four lanes around the
spine, with the queue SRAMs facing each other near the east end.

Not yet run: clock tree, routing, extraction and every sign-off check after
placement. Timing at placement uses ideal clocks and no extracted wires, so
these figures are estimates.

2.11 Gradient width (G10, G12, L3)
----------------------------------

See runs/grad_bits.rst.

2.12 Mutants read back by Yosys
-------------------------------

The first mutant run failed before any mutant was drawn: every testbench run
failed on the RTL as Yosys reads it back. The lane's pixel collector was
written with an indexed part-select (``write_collect[16*column +: 16]``),
which Yosys writes back as a shift by a negative signed index. Verilator
then extracts 48 bits from a 16-bit value and returns it unshifted, so
pixels 1 and 2 of every word landed in the wrong place. The write is now a
case on the column, with the same function. After that fix the draw caught
23 of 30 (bar 26) and 18 of 20 in control logic (bar 14).

The survivors were answered with tests: zero read data on every error
response, a read refused inside a long core reset, peaks on a dark
background and at the lane-3 corner, and stack identifiers past 127. The
draw then caught 26 of 30 and 20 of 20. The four survivors left are listed
in the sign-off report with a reading of each; none was found reachable at
the ports.

.. table:: Mutant draw (signoff --only mutants, top)

   =========================  ===========  ===========
   Draw                       Before       After
   =========================  ===========  ===========
   all (bar 26 of 30)         23           26
   control (bar 14 of 20)     18           20
   =========================  ===========  ===========
