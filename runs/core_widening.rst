==================================================
The wider core: place-9, place-10 and route-4
==================================================

Release 1.0's layouts start at 54.85% of their core, against the specification's 53%. The
queues of 48 and 12 entries that meet the miss-streaming goal added 705 um2 of synthesized
cells after the outline was frozen, and the die-area goal keeps the die at 253.584 x 160.380
um. Until then the core sat 2.16 um inside the die on every side, and that margin holds only
the pins. The floorplan now keeps the die and widens the core into the margin, to 0.432 um
(one step of 8 sites) from the west and east edges and 0.81 um (three rows) from the north and
south ones: 252.720 x 158.760 um, which the same cells and macros fill to 53.18%. The RTL, the
constraints and every later stage of the flow are unchanged, so the whole frozen design is
built and closed again from the floorplan on.

The floorplan check holds the new core. Run on the global placement of clean-1, with the old
core, it fails::

    MISS utilization            54.85% of 38900.1 um2 (cells 18807.5, macros 2528.1) (listed in signoff/pending)
    MISS outline                die 253.584 x 160.380 um, core 249.264 x 156.060 um
    1 of 10 checks failed on .../build/flow/global_place.odb, 1 listed misses

and on place-9's global placement, with the row gone from ``signoff/pending``, all ten pass::

    ok   utilization            53.18% of 40121.8 um2 (cells 18807.5, macros 2528.1)
    ok   outline                die 253.584 x 160.380 um, core 252.720 x 158.760 um
    ok   aspect                 1.592 : 1
    0 of 10 checks failed on build/flow/global_place.odb, 0 listed misses

``make ci-flow`` (six threads, synthesis rebuilt) on the same commit gave the same ten passes.

place-9: the first wider core
=============================

place-9 is ``make global_route`` on commit 7537ed4, from the floorplan on, with synthesis
taken from clean-1 (the same RTL and scripts). The power grid stage warned nine times::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (232.8870 um, 125.0100 um) for VSS

The placement itself was as good as before or better:

==========================================  ====================  ====================
Figure                                      clean-1 (old core)    place-9
==========================================  ====================  ====================
global placement, worst setup and TNS       -12.9 ps, -70.8 ps    -12.5 ps, -17.5 ps
after placement: cells with taps            145,687               145,984
after placement: cell area, utilization     20,079.0 um2, 58.1%   20,090.2 um2, 56.4%
after placement: setup at SS                0 failing             0 failing
clock tree: setup before its repair         -66.9 ps              -24.3 ps
hold buffers at FF, functional mode         6,366                 5,922
hold buffers at FF, shift mode              75                    27
==========================================  ====================  ====================

The change was read by a reviewer who had no part in it (design review, finding 28). The
strap pattern starts at the west edge of the core, and the chroma macros, placed from the east
edge, had moved 3.456 um along its 5.4 um pitch. A VSS strap on M5 then ended 30 nm beyond the
row ends of the chroma channel, where its via stacks were removed (the nine warnings above),
and ``u_chroma_sram_g2`` was crossed by one strap pair instead of two. The top VDD strap on M8
had also moved to 20.2 um below the north edge. An estimate of the static drop with release
1.0's instance powers moved onto the new grid gave 15.82 mV on VDD at
``u_chroma_sram_g2_clock_buffer``, 2.51% against 2.5%, where release 1.0 signed off at 2.28%.
place-9 was stopped during the clock tree's setup stage, and its databases were not kept.

place-10: the macros keep their place in the strap pattern
==========================================================

Commit 25d038d puts the chroma group 14.256 um from the east edge, so that every macro keeps
its distance from the west edge of the core and the M5 straps cross the macros and channels
exactly as in release 1.0. The M8 offset moves from 5.4 to 3.6 um, which puts a VDD strap
(y = 157.61 to 159.21 um) and a VSS strap (154.81 to 156.41 um) along the top of the macro row.
The same estimate then gave 1.43% on VDD and 1.42% on VSS. The power grid stage built with no
warning, and ``check_power_grid`` found every shape of both nets connected.

place-10 is ``make global_route`` on commit 25d038d from the floorplan on, eight threads.

==========================================  ====================
Figure                                      place-10
==========================================  ====================
global placement, worst setup and TNS       -31.1 ps, -155.6 ps
after placement: cells with taps            145,940
after placement: cell area, utilization     20,073.5 um2, 56.3%
after placement: setup at SS                0 failing
==========================================  ====================

The least slack per unit after placement was +8.0 ps in vector derivation (``round_sum`` to
``chroma_sum``), +10.4 ps into reference fetch (``descriptor`` to ``probe``) and +14.0 ps in the
chroma interpolator, as in place-8.

route-4: clock tree and global route
====================================

route-4 continues place-10 on the same commit and build folder: the clock tree with its hold
stages (``make global_route``), then ``make route``, both with eight threads.

==========================================  ====================  ====================
Figure                                      clean-1 (old core)    route-4
==========================================  ====================  ====================
hold buffers at FF, functional mode         6,366                 5,767
hold buffers at FF, shift mode              75                    35
setup at SS after the tree's setup stage    +10.0 ps              +7.2 ps
global route: setup before its repair       -33.3 ps, 672         -34.4 ps, 138
                                            endpoints             endpoints
global route: cells resized by the repair   174                   86
global route: setup after its repair        +5.3 ps               +5.3 ps
global route: overflow                      0                     0
global route: wire length                   1,066,882 um          1,070,462 um
==========================================  ====================  ====================

Global routing uses M2 to 63.7%, M3 to 45.7%, M4 to 40.3%, M5 and M6 to 12.7% and 13.8%, and
M7 to 0.6%, with no overflow on any layer.

route-4: detailed route
=======================

``make route`` started at 02:01 and wrote the routed, filled database at 05:17, eight threads:

==========================================  ====================  ====================
Figure                                      clean-1 (old core)    route-4
==========================================  ====================  ====================
router violations after each iteration      40,326, 4,508,        40,024, 4,289,
                                            3,009, 59, 7, 7, 0    2,626, 82, 11, 11, 0
detailed route, elapsed                     2 h 58 min            2 h 59 min
detailed route, peak memory                 45.6 GB               44.7 GB
antenna check                               0 violations          0 violations
filler and decap cells                      172,828 (route-3)     179,640
==========================================  ====================  ====================

Not yet run on route-4 when it was routed: the Vt ECO (below), the routed ECO, the final database and GDS, sign-off of
``affine_mc`` and its own checks, and the kit-update ECO with its sign-off. Until they pass,
release 1.0 stays the signed-off design.

route-4: Vt ECO
===============

``make eco`` (05:19 to 05:27, eight threads) wrote both lists of Vt swaps on route-4's routed
database. The routed ECO that applies them, and that adds hold buffers where no swap is left,
has not run.

==========================================  ====================  ====================
Figure                                      clean-1 (old core)    route-4
==========================================  ====================  ====================
routed, at SS: setup, hold                  +7.4 ps, -35.8 ps     +5.6 ps, -8.6 ps
setup swaps to SLVT; setup at SS after      91; +27.0 ps          66; +26.9 ps
routed, at FF: hold                         -9.9 ps               -9.0 ps
hold swaps to a slower Vt; hold at FF       81; -6.2 ps           108; -3.0 ps
after
paths below 3 ps of hold with no cell left  9                     38
to slow
==========================================  ====================  ====================

eco-4: routed ECO and final database
====================================

eco-4 is ``make final`` and ``make gds`` on route-4's build folder, commit 51d4d4a (the flow
files as 25d038d): the routed ECO applies both Vt lists, makes the closure edits at FF and
then at SS, one corner a session, routes the changed nets at 14 threads, and writes the final
database, netlist, SPEF and GDS. It ran alone on the machine from 05:51 to 07:18. The clean-1
column is from ``clean_rebuild.rst``; a blank cell is a figure that clean-1's record does not
give.

==========================================  ====================  ====================
Figure                                      clean-1 (old core)    eco-4
==========================================  ====================  ====================
FF, both Vt lists applied: hold                                   -1.3 ps
hold buffers added at FF                    51 on 50 inputs       76 on 76 inputs (two
                                                                  rounds: 66 and 10)
nets split for slew at FF                   1                     1 (a BUFx10 in
                                                                  ``u_luma_interp`` with
                                                                  68 loads)
FF after its edits: hold                                          +3.0 ps
SS before its edits: setup, hold                                  +26.9 ps, +0.4 ps
hold buffers added at SS; slew splits       4; 1                  1; 0
nets routed again                           113                   157, none for pin access
router markers after the sweep and each     240, 46, 0            197, 34, 1, 1, 0
repair step
ECO route at 14 threads: elapsed, peak      75 min, 46.8 GB       72 min (06:00 to 07:12),
memory                                                            47.1 GB
antenna check after the ECO route                                 0 violations
final database at SS (flow's extraction):                         +26.2 ps, +5.1 ps
setup, hold
filler and decap cells                                            179,605
==========================================  ====================  ====================

The floorplan check and the SLVT share, run on eco-4's final database beside its sign-off,
pass: 53.18% starting utilization, the new outline, 16 chains of 1,264 to 1,265 flops, and
391 SLVT cells of 151,516 standard cells (0.26%).

eco-4: sign-off and the port budgets' reference
===============================================

``signoff run signoff/affine_mc.toml --record -j 11`` on eco-4's final database, netlist and
GDS (07:19 to 08:44), with the own checks beside it (``make -k own-checks SIGNOFF_JOBS=4``),
gave SIGNOFF FAIL: 27 checks pass, ``slack`` fails (``eco4_signoff.txt``). The record that it
wrote into ``signoff.csv`` was not kept. Every own check passed.

==========================================  ==========================================
Figure (sign-off of eco-4)                  Value
==========================================  ==========================================
setup at SS, func                           +18.3 ps (``mem_arvalid``), below the 20 ps
                                            reserve
hold at FF, func / shift                    -2.35 ps / -2.46 ps (``cmd_cpmv_l0[103]`` to
                                            ``u_cmd_if.skid_command[216]``), 50 / 56
                                            endpoints
hold at SS, func / shift                    -2.47 ps / -2.21 ps (``scan_in[3]``), 1
                                            endpoint
removal at FF                               -1.66 ps (``rst_n`` to the core reset
                                            synchronizer), 2 endpoints
static IR drop                              1.43% (VDD), 1.42% (VSS), at most 2.5%
power at SS under the workload              71.93 mW
clock pin slew at TT                        29.1 ps
registers on port paths, SS                 37.6 ps from the mean
electrical                                  0 pins over; worst slew 309 ps against 320
routing, drc, lvs, rtl, gatesim             pass (rtl: 20,272 of 20,355 registers
                                            proved)
own checks                                  floorplan 10 of 10, SLVT 0.26%, 16 chains
                                            shift, 10 of 10 outputs known after reset,
                                            idle power 4.7%
==========================================  ==========================================

The IR drop equals the estimate of design review finding 28 (1.43% and 1.42%).

The flow's own timing of the same database read +26.2 ps of setup at SS and +3.1 ps of hold at
FF, with none of these misses. The failing paths all start or end at ports, and the difference
lies in the launch and capture of the ports: the SDC gives each port budget the clock arrival of
the register nearest the mean (``at_mean_arrival``), chosen when the SDC is read. The flow's
routed sessions opened the database with ``open_stage``, which reads the SDC before any
parasitics, so the choice followed the tree without its wires. Sign-off reads its parasitics
first. Probes on eco-4's final database and SPEF, one corner a session:

==========================================  ====================  ====================
Path                                        SDC before SPEF       SPEF before SDC
==========================================  ====================  ====================
FF: reference arrival of the port budgets   187.3 ps              180.1 ps
FF: removal, ``rst_n``                      +5.50 ps              -1.66 ps
FF: hold, ``cmd_cpmv_l0[103]``              +4.81 ps              -2.35 ps
SS: worst setup; ``mem_arvalid``            +26.22 ps; +28.19 ps  +18.31 ps; +18.31 ps
==========================================  ====================  ====================

Read SPEF first, the flow's figures are sign-off's to the hundredth of a picosecond. The fix
(design review, finding 30): every session on a routed database (Vt ECO, routed ECO, final
report, ECO timing) opens it with ``open_routed``, reads the SPEF, and then the constraints
(``flow/routed.tcl``), which stop the session if they would come first. The stages before
routing keep their order; the routed sessions choose again. eco-5 is the rerun from the Vt ECO
on the routed database.

route-5: the same build on a new machine
========================================

eco-4's build folder did not survive the machine, so route-5 is ``make route`` on commit
b5b267a (the stages up to the detailed route as in 25d038d) from an empty build folder,
started at 13:12; the detailed route ran with the Makefile of commit 0b0e526, written before
the route started and committed after it. Synthesis, placement, the clock tree with its hold stages and the global
route ran with eight threads and repeated route-4 exactly: 145,940 cells after placement,
5,767 and 35 hold buffers after the tree, +7.2 ps at SS after the tree's setup stage, -34.4 ps
over 138 endpoints before the global route's repair, 86 cells resized, +5.3 ps after it, and
1,070,462 um of global wiring. The global route was written at 13:41, 29 minutes after the
start.

The detailed route first ran at eight threads and was stopped after 14 minutes, 40% into its
first iteration (6 min 3 s in, with 6,894 violations), to be started again with 14 threads
alone on the machine, which reached the same point with the same count in 3 min 22 s. The
Makefile now pins that count (``ROUTE_THREADS``) and stamps it into the stage's inputs:

==========================================  ====================  ====================
Figure                                      route-4 (8 threads)   route-5 (14 threads)
==========================================  ====================  ====================
router violations after each iteration      40,024, 4,289,        40,024, 4,289,
                                            2,626, 82, 11, 11, 0  2,626, 82, 11, 11, 0
detailed route, elapsed                     2 h 59 min            38 min (14:01 to 14:39)
detailed route, peak memory                 44.7 GB               47.0 GB
antenna check                               0 violations          0 violations
filler and decap cells                      179,640               179,640
==========================================  ====================  ====================

The router gave the same violations at every iteration with 14 threads as with eight. At its
peak the machine had 1.2 GB of memory free and the swap was not touched. route-4's 2 h 59 min
was not measured alone on the machine, and its log is lost with the folder, so the cause of
the difference in time is not known.

eco-5: the routed ECO with the routed order
===========================================

eco-5 is ``make final`` and ``make gds`` on route-5's build folder, commit 0b0e526, with every
routed session opening its database by ``flow/routed.tcl`` (SPEF before SDC). It ran from
14:50 to 15:32; the ECO's detailed route ran alone at 14 threads from 14:59 to 15:23. The eco-4
column is route-4's Vt ECO and eco-4's routed ECO, both with the SDC read before the SPEF.

==========================================  ====================  ====================
Figure                                      eco-4                 eco-5
==========================================  ====================  ====================
routed, at SS: setup, hold                  +5.6 ps, -8.6 ps      +5.6 ps, -14.4 ps
setup swaps to SLVT; setup at SS after      66; +26.9 ps          68; +26.9 ps
routed, at FF, setup swaps applied: hold    -9.0 ps               -12.0 ps
hold swaps to a slower Vt; hold at FF       108; -3.0 ps          324; -8.5 ps
after
paths below 3 ps of hold with no cell left  38                    60
to slow
FF, both Vt lists applied: hold             -1.3 ps               -8.5 ps
hold buffers added at FF                    76 on 76 inputs (66   240 on 238 inputs (228
                                            and 10)               and 12)
nets split for slew at FF                   1                     1 (the same BUFx10 in
                                                                  ``u_luma_interp``, 68
                                                                  loads)
FF after its edits: hold                    +3.0 ps               +3.0 ps
SS before its edits: setup, hold            +26.9 ps, +0.4 ps     +26.9 ps, +11.6 ps
hold buffers added at SS; slew splits       1; 0                  0; 0
nets routed again                           157                   481, none for pin access
router markers after the sweep and each     197, 34, 1, 1, 0      479, 177, 0
repair step
ECO route at 14 threads: elapsed, peak      72 min, 47.1 GB       24 min, 47.1 GB
memory
antenna check after the ECO route           0 violations          0 violations
final database at SS (flow's extraction):   +26.2 ps, +5.1 ps     +25.3 ps, +9.3 ps
setup, hold
filler and decap cells                      179,605               179,558
==========================================  ====================  ====================

Read with sign-off's reference register, the routed design lacks more hold at FF than eco-4's
flow saw (-12.0 against -9.0 ps), and the Vt ECO and the closure edits repair it with three
times the hold swaps and buffers of eco-4. All 238 inputs that the edits buffered are ports:
167 command inputs, 61 inputs of the AXI4-Lite port, one bit of ``mem_rdata``, the two resets
and seven scan inputs (``eco_place_fast.log``).
After the edits the worst hold at FF is +3.0 ps, and at SS +11.6 ps.

eco-5: sign-off
===============

``signoff run signoff/affine_mc.toml --record -j 11`` on eco-5's final database, netlist and
GDS (15:33 to 16:02), with the own checks beside it (``make -k own-checks SIGNOFF_JOBS=4``),
gave SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt, levels, faults and record do
not apply (``eco5_signoff.txt``). Every own check passed. The run wrote its figures into
``signoff.csv``, which this commit keeps, so the ``record`` check of later runs compares with
the wider core (design review, finding 29).

==========================================  ====================  ====================
Figure (sign-off)                           eco-4                 eco-5
==========================================  ====================  ====================
setup at SS, func                           +18.3 ps              +25.3 ps
                                            (``mem_arvalid``)     (``u_cmd_if`` to
                                                                  ``u_affine_mv``); the
                                                                  worst output +39.2 ps
                                                                  (``mem_arvalid``)
hold at SS / TT / FF, func, ps              -2.47 / pass / -2.35  +9.3 / +10.2 / +3.1
hold at SS / TT / FF, shift, ps             -2.21 / pass / -2.46  +11.6 / +9.5 / +3.1
removal at FF                               -1.66 ps (``rst_n``)  +13.5 ps (``rst_n``)
static IR drop, VDD                         1.43%                 1.43% (9.0 mV)
power at SS under the workload              71.93 mW              71.95 mW
clock pin slew at TT                        29.1 ps               29.1 ps
registers on port paths, SS                 37.6 ps from the      37.0 ps from the mean
                                            mean
electrical: worst slew                      309 ps against 320    309 ps against 320
rtl: registers proved                       20,272 of 20,355      20,272 of 20,355
placed cells; SLVT (own check)              151,516; 391          151,679; 393 (0.26%)
wire length; vias                                                 801,919 um; 1,589,150
sign-off elapsed                            85 min                29 min
==========================================  ====================  ====================

The 20 ps setup reserve for the kit update holds with 5.3 ps to spare. The worst hold is +3.1
ps at FF in both modes, on a read address of a chroma macro; the flow's edits aim at 5 ps on
inputs only and leave paths between registers and macros as the Vt ECO left them. Both
sign-offs ran with the own checks and the kit update's placement beside them; eco-4's took
almost three times as long on the old machine, for a reason not known.

kit-2: the kit update on eco-5
==============================

kit-2 is ``make eco-kit-gds`` on eco-5's final database (flow files of commit 0b0e526): the
edits and their placement ran beside eco-5's sign-off (15:34 to 15:38), the ECO's detailed
route alone at 14 threads from 16:15 to 16:41, and the Vt swaps, final database and GDS until
16:48.

==========================================  ====================  ====================
Figure                                      kit-1 (on eco-3)      kit-2 (on eco-5)
==========================================  ====================  ====================
banned cells replaced                       126 AOI221x1          126 AOI221x1 (125 LVT,
                                                                  one SLVT)
nets routed again                           784                   779
router markers after the sweep and each     904, 251, 3, 0        1,117, 319, 0
repair step
ECO route: elapsed, peak memory             about 30 min, 46.8    26 min, 47.4 GB
                                            GB
setup at SS under the kit RC, before and    +7.0 ps; 94; +25.1    +4.2 ps; 56; +26.0 ps
after the swaps to SLVT                     ps
hold at FF under the kit RC; hold swaps     +4.1 ps; 0            +4.5 ps; 0
final database at SS: setup, hold           +25.1 ps, +8.3 ps     +26.0 ps, +10.8 ps
==========================================  ====================  ====================

``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` on kit-2 (started 16:49) failed
``electrical`` at SS in both modes (``kit2_signoff.txt``)::

    fail slew/func/SS: 6 pins over; worst u_bipred_avg.cell_7323/B 0.3207 ns (at most 0.32), ...

The six pins are loads of one net, driven by a BUFx5 (LVT) repair buffer with 70 loads in
``u_bipred_avg``. In eco-5's sign-off the same pin had 309.4 ps; the update's capacitance
raised it by 3.8%. The ECO had no step that looked at slew under the new RC. The run was stopped
at 17:06 with 17 checks passed (slack, frozen, lvs and mutants among them) and the rest not
run; no record was written.

Fix: a slew guard in the kit update (``eco/kit_slew.tcl``, ``eco/README.rst``), after the setup
swaps and before the hold swaps, at SS under the kit RC. The driver of every input pin above
304 ps (5% under the limit) takes SLVT; the stage stops if a pin stays above 320 ps. With the
limit lowered to 300 ps in a copy of the script, the stage stopped on
``u_bipred_avg.cell_7323/B`` and wrote no list, exit status 1. On kit-2's routed database it
found 28 pins above 304 ps, all on that net, swapped its driver ``place18784`` to
``BUFx5_ASAP7_75t_SL``, and left the worst pin at 309.8 ps; 20 pins of the net stay between
the guard and the limit, since their driver has no faster Vt.

kit-3: the kit update with the slew guard, and its sign-off
===========================================================

kit-3 continues kit-2's build folder with the slew guard (commit 8b07fd9): the guard, the hold
swaps, the final database and the GDS (17:07 to 17:14), then ``make signoff-eco
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` (17:16 to 18:08). The edits and the ECO's route are
kit-2's, since their inputs did not change. Sign-off gave SIGNOFF PASS: 29 checks pass, and
antenna, rebuilt, levels, faults and record do not apply; all seven own checks pass
(``kit3_signoff.txt``). The run wrote the ECO's figures into ``signoff.csv``.

==========================================  ====================  ====================
Figure (sign-off)                           kit-1 (on eco-3)      kit-3 (on eco-5)
==========================================  ====================  ====================
setup at SS, func                           +24.8 ps              +26.0 ps
hold at SS / TT / FF, func, ps              +17.6 / +8.9 / +3.1   +10.8 / +11.2 / +4.5
hold at SS / TT / FF, shift, ps             +19.3 / +9.0 / +3.1   +14.1 / +11.6 / +4.5
electrical: worst slew at SS                294 ps                310 ps (``u_bipred_avg
                                                                  .cell_7323/B``)
clock pin slew at TT; port skew at SS       31.5 ps; 41.8 ps      30.2 ps; 38.9 ps
static IR drop, VDD / VSS                   2.28% / 2.22%         1.43% / 1.42%
power at SS under the workload              72.1 mW               72.30 mW
wire capacitance at SS                                            142.4 pF (eco-5: 131.5)
rtl: registers proved                       20,275 of 20,355      20,270 of 20,355
frozen: ports, pins, pin order, outline     0 changes             0 changes
cells added / resized / moved               126 / 217 / 126       126 / 182 / 126
nets routed again (frozen check)            1,462                 1,509
SLVT share (own check)                      545 of 152,263        451 of 151,805 (0.30%)
banned cells (own check)                    0 of 152,272          0 of 151,814 instances
idle power ratio (own check)                4.7%                  4.7% (2.877 over 61.197
                                                                  mW)
==========================================  ====================  ====================

The 182 resized cells are the 126 AOI221 that became NOR2, 55 of kit-2's 56 setup swaps and
the slew guard's buffer; the other setup swap went to a new AO22 cell, which counts as added. The slew guard left the worst edge at 309.8 ps in the flow's extraction, and
sign-off read 309.8 ps too.
