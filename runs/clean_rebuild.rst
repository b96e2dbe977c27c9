=====================================================================
clean-1, clean-2 and clean-3: make signoff from a clean checkout
=====================================================================

clean-1 is ``make signoff SIGNOFF_JOBS=14`` on a fresh clone of commit 993157f with an empty
build folder, on a machine of the same kind (15 cores, 48 GB) that held no earlier build. It
is the first rebuild of every stage from committed files alone. ``make signoff`` builds the
frozen design and signs it off (``make signoff-frozen``), then builds the kit-update ECO on it
and signs that off (``make signoff-eco``). The run started at 08:38.

What the rebuild reproduced
===========================

Each figure below was read from the rebuild's logs and compared with the record of the run
that made the committed results (route-3 and eco-3, ``route_second.rst`` and
``eco_routed.rst``):

=============================================  ============================  =================
Figure                                         clean-1                       route-3 / eco-3
=============================================  ============================  =================
global route overflow                          0                             0
setup after the global route's repair, SS      +5.3 ps                       +5.3 ps
router violations after each iteration         40,326, 4,508, 3,009, 59,     the same
                                               7, 7, 0
routed ECO at FF: hold buffers, split nets     51 on 50 inputs; 1            the same
routed ECO at SS: hold buffers, slew splits    4 on 4 inputs; 1              the same
nets routed again by the routed ECO            113                           113
routed ECO: markers after its sweep and        240, 46, 0                    240, 46, 0
each repair step
=============================================  ============================  =================

The stages repeat exactly at their pinned thread counts (8, and 14 for the routed ECO's
detailed route).

Time per stage
==============

The times are those of the rebuild's files (each stage's database or list), with OpenROAD at
eight threads. For the first 17 minutes a CI run (``.ci/run``, eight sign-off jobs) ran beside
it.

=============================================  ========
Stage                                          Minutes
=============================================  ========
run-time SRAM view and synthesis               6
floorplan and power grid                       3
global placement                               10
placement                                      5
clock tree, hold at FF in both modes, setup    20
global route                                   17
detailed route                                 194
Vt ECO, setup at SS and hold at FF             10
routed ECO: extraction, edits at FF and SS     13
routed ECO: detailed route, 14 threads         75
=============================================  ========

Detailed routing took 3 h 14 min here, against 1 h 40 min for route-3 on the earlier
machine, with the same iterations and the same violations after each: the first iteration took
52 minutes at 7.6 cores busy (route-3: two thirds of its time in the first two). The first two
iterations took 117 minutes against about 67 in route-3, so the router ran about 1.7 times
slower on this machine's cores. The routed ECO's detailed route took 75 minutes (eco-3: 31) with
the same markers after each step and a peak of 46.8 GB. At that pace a whole ``make signoff`` of
both levels takes about ten hours, longer than one working session on this machine.

Sign-off of the frozen design
=============================

The rebuild's final database, netlist and GDS were ready at 14:37, and ``make signoff`` then
ran ``signoff run signoff/affine_mc.toml -j 14``. It gave SIGNOFF PASS at 15:55 after 70
minutes (28 checks pass; ``clean1_signoff.txt``), and its ``record`` check found all 22 main
figures within 2% of ``signoff.csv``, which eco-3 wrote. The ``lock`` check had nothing to compare, since the clone has no locked copy beside it; in the
project's own checkout it passes (``signoff lock``). 

The project's own checks ran beside the sign-off on the same database (``make -k own-checks
OWN_DIR=build/signoff/own-beside SIGNOFF_JOBS=4``, started once the GDS was written), and all
passed with eco-3's figures: floorplan (the starting utilization 54.85% listed as a miss),
SLVT 0.30% (450 of 152,137 cells), all 16 chains shift, 10 of 10 control outputs known after
reset, idle power 4.8% (2.885 mW over 60.479 mW at SS). The own checks that ``make signoff``
runs after the sign-off had not ended when this record was committed.

The ECO level (``make signoff-eco``) comes after that in the same run, and had not started
when the run was stopped with the machine's session, during the own checks.

clean-2: the ECO level from the same clean build
================================================

clean-2 is ``make signoff-eco SIGNOFF_JOBS=7`` in the same clone of commit 993157f, on the build
folder that clean-1 filled, in the next working session. It starts from clean-1's frozen
``final.odb`` and builds and signs off the kit-update ECO: the kit files derived from the
installed platform, the edits and their placement, the ECO's detailed route, the Vt swaps, the
final database and GDS, ``signoff run signoff/affine_mc_eco.toml -j 7``, and the own checks of
the ECO level. clean-1 and clean-2 together are the whole ``make signoff`` of both levels from
a clean checkout, in two parts: no single session on this machine is long enough for both (see
above). A first start at 14 sign-off jobs was stopped after two minutes, in the edits, to leave
cores for the release run beside it; the stage was then run again from its start.

Each figure below was read from clean-2's logs and compared with kit-1, the run that made the
committed ECO results (``eco/README.rst``):

=============================================  ============================  =================
Figure                                         clean-2                       kit-1
=============================================  ============================  =================
banned cells derived from the Liberty files    105 of 606 (90 of 0.33        the same
                                               drive, 66 AOI/OAI of five or
                                               more inputs, 51 both)
banned instances replaced                      125 AOI221x1 (LVT), 1         the same
                                               AOI221x1 (SLVT)
cells added and resized by the edits; nets     126; 126; 784                 the same
to route again
ECO route: markers after the sweep and each    904, 251, 3, 0                904, 251, 3, 0
repair step
setup at SS under the kit RC, before and       +7.0 ps; 94 swaps to SLVT;    the same
after the swaps                                +25.1 ps
hold at FF under the kit RC                    +4.1 ps, no swap              the same
final at SS: setup, hold                       +25.1 ps, +8.3 ps             the same
=============================================  ============================  =================

Time per stage, from the files' times: kit files and edits 2 minutes (16:24 to 16:26); the
ECO's detailed route 76 minutes at 14 threads (pin access 10 minutes, sweep 31, repair steps
30, 2 and 0; 47.0 GB peak; kit-1: about 30 minutes in all); Vt swaps at SS and FF 12 minutes; final
database, SPEF and GDS 8 minutes. The ECO's files were ready at 18:02.

``signoff run signoff/affine_mc_eco.toml -j 7`` ran from 18:02 to 20:00, beside the release run
of ``affine_mc`` (six jobs), and gave SIGNOFF PASS: 29 checks pass, with lock, antenna,
rebuilt, levels and faults not applicable (``clean2_signoff.txt``). Its ``record`` check found
all 22 main figures within 2% of ``signoff.csv``, whose ``affine_mc_eco`` rows kit-1's sign-off
wrote. ``lock`` had nothing to compare in the clone; in the project's checkout it passes, as in
the release runs.

The own checks of the ECO level then ran inside ``make signoff-eco`` (20:00 to 20:53) on the
ECO's database and all passed (``clean2_signoff.txt``): floorplan (the starting utilization
54.85% listed as a miss, every other item met), SLVT 0.36% (545 of 152,263 cells), all 16
chains shift, 10 of 10 control outputs known after reset, idle power 4.7% (2.895 mW over
60.957 mW at SS), no banned cell among 152,272 instances, and the changed instances from
sign-off's frozen check: 126 cells added, 0 removed, 217 resized, 126 moved and 1,462 nets
routed again. Each equals kit-1's figure. ``make signoff-eco`` ended without a failure.

clean-3: one make signoff of both levels on the wider core
==========================================================

clean-3 is one ``make signoff`` (default settings: eight OpenROAD threads, 14 for both detailed
routes, eight sign-off jobs) on a fresh clone of commit 02df41f with an empty build folder, run
from 19:18 to 23:55. It builds the frozen design from the RTL, signs it off and runs its own
checks (``make signoff-frozen``), then derives the kit update from the installed platform,
builds the ECO on the frozen database, signs it off and runs its own checks (``make
signoff-eco``), all in one command. The only other work on the machine was ``make views`` and
``make eco-views`` at four threads in the main checkout's build folder (views-1), from 19:24 to
19:41, during synthesis to the clock tree.

What the rebuild reproduced
---------------------------

The clone's logs of every OpenROAD stage, from the floorplan to the routed ECO and from the kit
update's edits to its final database, equal those of route-5, eco-5 and kit-3 line for line
once times and memory are left out; synthesis differs only in its folder paths. The frozen
design's ``final.odb`` is the same file byte for byte as eco-5's, and its ``final.def`` and
``final.v`` too; the kit update's ``kit_route.def``, ``final.def``, ``final.v`` and swap lists
equal kit-3's. The GDS and SPEF files differ from the earlier ones only in what they stamp in
their headers; their sign-off figures are the same.

Time per stage
--------------

From the files' times, at eight threads (14 for the detailed routes):

=============================================  ========
Stage                                          Minutes
=============================================  ========
run-time SRAM view and synthesis               3.5
floorplan and power grid                       2
global placement                               7
placement                                      3
clock tree, hold in both modes, setup          9.5
global route                                   4
detailed route (41 min 43 s, 46.6 GB peak)     46
Vt ECO, setup at SS and hold at FF             5
routed ECO: extraction, edits at FF and SS     6
routed ECO: detailed route (47.2 GB peak)      28
final database, netlist, SPEF and GDS          2.5
sign-off of affine_mc, eight jobs              33
own checks of affine_mc                        23
kit update: kit files, edits and placement     2
kit update: detailed route of 779 nets         26
kit update: Vt swaps, final database, GDS      9
sign-off of affine_mc_eco, eight jobs          41
own checks of affine_mc_eco                    26
=============================================  ========

The detailed route took 46 minutes by the files (41 min 43 s by the router), against 38 minutes
in route-5; the routed ECO's took 28 against 24 in eco-5. The whole command took 4 h 36 min 20
s by ``/usr/bin/time -v``, which also gave the largest resident size of any process as
48,287,132 kB (the routed ECO's detailed route); the swap was not touched.

Sign-off of both levels
-----------------------

``signoff run signoff/affine_mc.toml -j 8`` gave SIGNOFF PASS (28 checks pass, lock, frozen,
antenna, rebuilt, levels and faults not applicable) with eco-5's figures: setup +25.3 ps at SS,
hold +9.3 / +10.2 / +3.1 ps at SS / TT / FF in ``func`` and +11.6 / +9.5 / +3.1 ps in
``shift``, IR drop 1.43%, power 71.95 mW, clock pin slew 29.1 ps, port skew 37.0 ps. Its
``record`` check found all 22 main figures within 2% of ``signoff.csv``. The own checks then
passed: floorplan (53.18% starting utilization, every item met), SLVT 0.26% (393 of 151,679
cells), all 16 chains shift, 10 of 10 control outputs known after reset, idle power 4.7% (2.870
mW over 60.715 mW at SS).

``signoff run signoff/affine_mc_eco.toml -j 8`` gave SIGNOFF PASS (29 checks pass, lock,
antenna, rebuilt, levels and faults not applicable) with kit-3's figures: setup +26.0 ps at SS,
hold +10.8 / +11.2 / +4.5 ps in ``func`` and +14.1 / +11.6 / +4.5 ps in ``shift``, IR drop
1.43%, power 72.30 mW, clock pin slew 30.2 ps, port skew 38.9 ps; ``record`` within 2% and
``frozen`` with 4 of 4 items. The ECO level's own checks then passed: floorplan (53.18%
starting utilization, every item met), SLVT 0.30% (451 of 151,805 cells), all 16 chains shift,
10 of 10 control outputs known after reset, idle power 4.7% (2.877 mW over 61.197 mW at SS), no
banned cell among 151,814 instances, and sign-off's frozen check counts 126 cells added, 0
removed, 182 resized, 126 moved and 1,509 nets routed again, as in kit-3.

In both sign-offs the ``lock`` check had nothing to compare, since the clone has no locked copy
beside it; release-4 and release-5 ran it in the project's checkout and it passed. ``make
signoff`` ended with "make signoff: affine_mc passed, affine_mc_eco passed" and exit status 0.
The check lines, verdicts and own-check summaries are in ``clean3_signoff.txt``.