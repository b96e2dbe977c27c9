====
Runs
====

Each row is one run of the flow on the whole design at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps of setup uncertainty. Before the clock tree the clocks are ideal, so
hold is not judged, and overflow and DRC come with routing. Area is the placed standard-cell
area with the tap cells, and the utilization of cells and macros over the core is in brackets.
The commit column names the committed state that a run used; "working tree" marks the early
runs made while the RTL was landing, before it was committed. From cts-4 on, the hold column is
the fast corner's and the figures after routing are sign-off's. The records beside this file
explain the runs that changed the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - synth-1
     - working tree
     - synthesis
     -
     -
     -
     -
     -
     - 19,491 (164,665 cells)
     - Synthesis: choice of ABC script
   * - place-1
     - working tree
     - placement
     - -62.2
     - -1749.4
     -
     -
     -
     - 18,975 (55.9%)
     - Placement: first full placement
   * - place-2
     - working tree
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,112 (56.2%)
     - Placement: first full placement
   * - ci-1
     - working tree
     - global placement, wire length only
     -
     -
     -
     -
     -
     - 17,996 synthesized (53.0%)
     - Global placement: runtime for CI
   * - place-3
     - working tree
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,486 (56.2%)
     -
   * - place-4
     - 9ebb7a5
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,174 (56.0%)
     - this table
   * - cts-1
     - working tree
     - clock tree
     - -5.7
     - -17.1
     - -466.0
     -
     -
     - place-3 plus 3,026 hold buffers
     - Clock tree: first try
   * - ci-2
     - 24c6f8d
     - global placement, wire length only
     -
     -
     -
     -
     -
     - 18,021 synthesized (53.0%)
     - Floorplan: outline steps
   * - place-5
     - 24c6f8d
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,182 (56.0%)
     - this table
   * - place-6
     - 58e487a
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,182 (56.0%)
     - this table
   * - cts-2
     - 58e487a
     - clock tree, before repair
     - -517.5
     -
     -
     -
     -
     - place-6
     - Clock tree: gates, clk_csr and SRAMs
   * - cts-3
     - 58e487a
     - clock tree
     - 0.8
     - 0.0
     -
     -
     -
     - place-6
     - Clock tree: gates, clk_csr and SRAMs
   * - place-7
     - 21745ce
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 19,308 (56.1%)
     - this table
   * - cts-4
     - 5f3a7af
     - clock tree with hold repair
     - 10.1
     - 0.0
     - 14.7 (FF)
     -
     -
     - place-7 plus 9,304 hold buffers (+3.0%)
     - Clock tree: gates, clk_csr and SRAMs
   * - route-1
     - d1d8dea
     - routed, filled, GDS; no ECO
     - 1.2
     - 0.0
     - -4.5 (FF); -37.1 in shift
     - 0
     - 0 (router), sign-off drc PASS
     - 149,054 cells, 377 SLVT; 174,234 fill
     - Routing and sign-off: first full pass
   * - eco-1
     - 7e14de3
     - route-1 with a Vt-only ECO; GDS, views, whole sign-off
     - 25.7
     - 0.0
     - +3.1 (FF); -25.0 in shift
     - 0
     - route-1's wires; sign-off drc PASS
     - 149,054 cells, 494 SLVT; 174,234 fill
     - ECO: Vt swaps on the routed database
   * - place-8
     - 0f87251
     - placement of the RTL with queues of 48 and 12, frozen core
     - 10.0
     - 0.0
     -
     -
     -
     - 20,079 (58.1%), 145,687 cells
     - Routing and sign-off: second full pass
   * - route-2
     - 0f87251
     - detailed routing, stopped after 37 min: clock tree unbalanced
     - 5.7 (global route)
     - 0.0
     -
     - 0
     -
     - place-8 plus the tree, 6,566 hold buffers
     - Routing and sign-off: second full pass
   * - route-3
     - fd2a810
     - routed, filled; no ECO
     - 7.4
     - 0.0
     - -35.8 (SS) on scan_in ports
     - 0
     - 0 (router)
     - place-8 plus the tree, 6,441 hold buffers; 172,828 fill
     - Routing and sign-off: second full pass
   * - eco-2
     - 8089a24
     - route-3 with a Vt-only ECO; GDS, views, whole sign-off
     - 27.0
     - 0.0
     - -9.8 (FF), -12.7 (SS) on scan_in ports; -13.6 in shift
     - 0
     - route-3's wires; sign-off drc PASS
     - 152,080 cells, 450 SLVT; 172,828 fill
     - Routing and sign-off: second full pass
   * - eco-3
     - a67227b
     - route-3 with eco-2's Vt swaps and the routed ECO; GDS, views, whole sign-off: SIGNOFF PASS
     - 27.0
     - 0.0
     - +1.25 (FF), +14.7 (SS); +1.18 in shift at FF
     - 0
     - 0 router markers after the ECO's route; sign-off drc PASS
     - 152,137 cells, 450 SLVT
     - Routed ECO: closure of eco-2
   * - kit-1
     - 8e8591b
     - the kit-update ECO on eco-3; GDS, views, sign-off of affine_mc_eco
     - 24.8
     - 0.0
     - +3.1 (FF), +17.6 (SS); +3.1 in shift at FF
     - 0
     - 0 router markers after the ECO's route; sign-off drc PASS
     - 152,263 cells, 545 SLVT
     - eco/README.rst, The ECO
   * - clean-1
     - 993157f
     - make signoff on a clean checkout: every stage of the frozen design rebuilt through the routed ECO; sign-off of affine_mc: SIGNOFF PASS, record within 2% of eco-3; own checks beside it pass
     - +5.3 at global route, as route-3
     -
     -
     - 0
     - 40,326 to 0 in seven iterations, as route-3; routed ECO 240 markers after its sweep, as eco-3
     - 113 nets routed again by the routed ECO, as eco-3
     - clean_rebuild.rst
   * - clean-2
     - 993157f
     - make signoff-eco on clean-1's build folder: the kit-update ECO rebuilt on clean-1's frozen database; sign-off of affine_mc_eco: SIGNOFF PASS, record within 2% of kit-1; own checks pass
     - 24.8
     - 0.0
     - +3.1 (FF), +17.6 (SS); +3.1 in shift at FF
     - 0
     - 904 to 0 in the ECO's route, as kit-1; sign-off drc PASS
     - 152,263 cells, 545 SLVT
     - clean_rebuild.rst
   * - release-1
     - 8b62a78
     - signoff run --release of affine_mc on clean-1's databases: SIGNOFF PASS, 29 checks
     - 27.0
     - 0.0
     - +1.25 (FF), +14.7 (SS); +1.18 in shift at FF
     - 0
     - sign-off drc PASS
     - 152,137 cells, 450 SLVT
     - release_affine_mc.txt
   * - release-2
     - 8b62a78
     - signoff run --release of affine_mc_eco on clean-2's databases: SIGNOFF FAIL, rtl fails (98 luma_interp registers without a partner after an optimised read of the RTL); the other 29 checks pass
     - 24.8
     - 0.0
     - +3.1 (FF), +17.6 (SS); +3.1 in shift at FF
     - 0
     - sign-off drc PASS
     - 152,263 cells, 545 SLVT
     - release_affine_mc_eco_1.txt; README, Release 1.0
   * - release-3
     - 55715e3
     - signoff run --release of affine_mc_eco on clean-2's databases, alone on the machine: SIGNOFF PASS, 30 checks
     - 24.8
     - 0.0
     - +3.1 (FF), +17.6 (SS); +3.1 in shift at FF
     - 0
     - sign-off drc PASS
     - 152,263 cells, 545 SLVT
     - release_affine_mc_eco.txt; README, Release 1.0
   * - place-9
     - 7537ed4
     - floorplan to the clock tree with the core widened into the die's margin (53.18%); stopped in the tree's setup stage after design review finding 28
     - 0.0 after placement
     - 0.0
     -
     -
     -
     - 20,090 (56.4%), 145,984 cells
     - core_widening.rst
   * - place-10
     - 25d038d
     - floorplan to placement with the chroma macros at their old place in the strap pattern and M8 straps over the macro row
     - 0.0
     - 0.0
     -
     -
     -
     - 20,074 (56.3%), 145,940 cells
     - core_widening.rst
   * - route-4
     - 25d038d
     - place-10 with the clock tree, global route and detailed route, filled; no ECO yet
     - +5.3 at global route
     - 0.0
     -
     - 0
     - 40,024 to 0 in seven iterations (router); 0 antenna violations
     - 151,427 cells after the global route; 179,640 fill
     - core_widening.rst
   * - eco-4
     - 51d4d4a
     - route-4 with its Vt swaps and the routed ECO; GDS; sign-off of affine_mc with --record: SIGNOFF FAIL, slack fails (50 input paths short of hold at FF, one at SS, setup +18.3 ps against the 20 ps reserve); own checks pass
     - +18.3
     - 0.0
     - -2.35 (FF), -2.47 (SS); -2.46 in shift at FF
     - 0
     - 197, 34, 1, 1, 0 in the ECO's route; sign-off drc PASS
     - 151,516 cells, 391 SLVT; 179,605 fill
     - core_widening.rst; eco4_signoff.txt
   * - route-5
     - b5b267a; detailed route 0b0e526
     - the flow from synthesis to the filled detailed route on a new machine, from an empty build folder; the detailed route at 14 threads
     - +5.3 at global route
     - 0.0
     -
     - 0
     - 40,024 to 0 in seven iterations (router), as route-4; 0 antenna violations
     - 145,940 cells after placement; 179,640 fill
     - core_widening.rst
   * - eco-5
     - 0b0e526
     - route-5 with its Vt swaps and the routed ECO, every routed session reading the SPEF before the SDC; GDS; sign-off of affine_mc with --record: SIGNOFF PASS (28 checks); own checks pass
     - +25.3
     - 0.0
     - +3.1 (FF), +9.3 (SS); +3.1 in shift at FF
     - 0
     - 479, 177, 0 in the ECO's route; sign-off drc PASS
     - 21,164 (151,679 cells, 393 SLVT); 179,558 fill
     - core_widening.rst; eco5_signoff.txt
   * - kit-2
     - 0b0e526
     - the kit update on eco-5's final database; GDS; make signoff-eco --record: electrical fails (six loads of one net at 320.7 ps against 320 at SS), stopped after 17 checks had passed; no record written
     - +26.0 (flow)
     - 0.0
     - +4.5 at FF (flow)
     - 0
     - 1,117, 319, 0 in the ECO's route
     -
     - core_widening.rst; kit2_signoff.txt
   * - kit-3
     - 8b07fd9
     - kit-2 with the slew guard (one driver to SLVT); GDS; make signoff-eco --record: SIGNOFF PASS (29 checks) for affine_mc_eco; own checks pass
     - +26.0
     - 0.0
     - +4.5 (FF), +10.8 (SS); +4.5 in shift at FF
     - 0
     - kit-2's route; sign-off drc PASS
     - 21,166 (151,805 cells, 451 SLVT)
     - core_widening.rst; kit3_signoff.txt
   * - release-4
     - c0ef9ba
     - signoff run signoff/affine_mc.toml --release -j 7 on eco-5's database: SIGNOFF PASS (29 checks, lock and record among them)
     - +25.3
     - 0.0
     - +3.1 (FF)
     - 0
     - sign-off drc PASS
     -
     - release4_affine_mc.txt
   * - release-5
     - c0ef9ba
     - signoff run signoff/affine_mc_eco.toml --release -j 7 on kit-3's database, beside release-4: SIGNOFF PASS (30 checks, lock, frozen and record among them)
     - +26.0
     - 0.0
     - +4.5 (FF)
     - 0
     - sign-off drc PASS
     -
     - release5_affine_mc_eco.txt
   * - clean-3
     - 02df41f
     - one make signoff on a clean clone with an empty build folder, 4 h 36 min: both levels rebuilt (final.odb equal to eco-5's byte for byte), SIGNOFF PASS for affine_mc (28 checks) and affine_mc_eco (29 checks), every own check of both levels passes
     - +25.3; +26.0 in the ECO
     - 0.0
     - +3.1 (FF), +9.3 (SS); +4.5 (FF) in the ECO
     - 0
     - 40,024 to 0, as route-5; sign-off drc PASS at both levels
     - 151,679 cells, 393 SLVT; 151,805, 451 SLVT in the ECO
     - clean_rebuild.rst; clean3_signoff.txt
   * - views-1
     - 02df41f
     - make views and make eco-views (4 threads) on eco-5's and kit-3's databases: Liberty of each corner, one corner a session, LEF abstract, netlist, SPEF, SDC
     -
     -
     -
     -
     -
     -
     - this file, section Hand-off views
   * - route-6
     - 845af8b (RTL of 33862a2)
     - make signoff on a clone with an empty build folder on a new machine, restarted once after the clock tree's first stage with SIGNOFF_FLAGS=--record: synthesis to detailed route, Vt swaps at SS
     - +25.3 (flow, after the swaps)
     - 0.0
     - 6,053 hold buffers after the tree
     - 0
     - 40,752 to 0 in eight iterations (router), 1 h 22 min at 14 threads, 47.2 GB
     - 148,367 cells synthesized
     - front_end_reset.rst
   * - eco-6
     - 845af8b (RTL of 33862a2)
     - route-6 with the routed ECO (223 hold buffers, one slew split, 446 nets routed again); GDS; signoff run signoff/affine_mc.toml -j 8 --record: SIGNOFF FAIL (27 pass, slack fails), own checks pass beside it
     - +25.3
     - 0.0
     - -4.3 (FF) on one macro input, +12.1 (SS); -4.3 in shift at FF
     - 0
     - 472, 152, 1, 0 in the ECO's route; sign-off drc PASS
     - 21,174 (151,839 cells, 434 SLVT)
     - front_end_reset.rst; eco6_signoff.txt
   * - route-7
     - 0713725, then 2ca0293
     - make route from an empty build folder (20:21 to 21:53), then make signoff SIGNOFF_FLAGS=--record from the saved stages: Vt ECO at SS and FF
     - +25.0 (flow, after the swaps)
     - 0.0
     - 6,831 hold buffers after the tree
     - 0
     - 39,883 to 0 in five iterations (router), 51 min at 14 threads, 47.0 GB
     - 148,477 cells synthesized
     - register_file_reset.rst
   * - eco-7
     - 9e9ba12 (RTL of 0713725)
     - route-7 with the routed ECO (76 hold buffers on inputs, 13 at six macro inputs, two slew splits, 166 nets routed again); GDS; make signoff: SIGNOFF FAIL (27 pass, clocks fails on port skew at SS, 51.8 ps against 50), own checks pass
     - +25.0
     - 0.0
     - +3.3 (FF), +5.8 (SS); +3.3 in shift at FF
     - 0
     - 283, 69, 0 in the ECO's route; sign-off drc PASS
     - 21,237 (152,546 cells, 486 SLVT)
     - register_file_reset.rst; eco7_signoff.txt
   * - kit-4
     - 9e9ba12 (RTL of 0713725)
     - kit-update ECO on eco-7 (168 AOI221x1 replaced, 997 nets routed again, 178 setup swaps, one slew swap); GDS; make signoff, beside eco-7's: SIGNOFF PASS (29 checks) for affine_mc_eco; own checks pass
     - +25.0
     - 0.0
     - +3.8 (FF), +8.9 (SS); +3.8 in shift at FF
     - 0
     - 1,282 to 0 in the ECO's route; sign-off drc PASS
     - 21,240 (152,714 cells, 668 SLVT)
     - register_file_reset.rst; kit4_signoff.txt
   * - eco-8
     - faa122f (RTL of 0713725)
     - route-7's saved stages in a second checkout; Vt ECO with the port-register swaps (seven clock buffers to SLVT), routed ECO (74 hold buffers on inputs, 13 at six macro inputs, 162 nets routed again); GDS; make signoff --record: SIGNOFF PASS (28 checks), own checks pass
     - +25.0
     - 0.0
     - +3.3 (FF), +5.7 (SS); +3.3 in shift at FF
     - 0
     - 274, 68, 0 in the ECO's route; sign-off drc PASS
     - 21,237 (152,544 cells, 493 SLVT)
     - register_file_reset.rst; eco8_signoff.txt
   * - kit-5
     - faa122f (RTL of 0713725)
     - kit-update ECO on eco-8 (168 AOI221x1 replaced, 997 nets routed again, two port-register swaps, 180 setup swaps, one slew swap); GDS; make signoff, beside eco-8's: SIGNOFF PASS (29 checks) for affine_mc_eco; own checks pass
     - +25.0
     - 0.0
     - +3.8 (FF), +9.5 (SS); +3.8 in shift at FF
     - 0
     - 1,283 to 0 in the ECO's route; sign-off drc PASS
     - 21,239 (152,712 cells, 679 SLVT)
     - register_file_reset.rst; kit5_signoff.txt

The picture ``route.png`` is the GDS of eco-8 (M3 to M7 of the top cell) and ``eco_kit.png``
that of kit-5, both drawn by ``scripts/gds_image.py`` (``make pictures``); earlier pictures
are in the history of those files. eco-2 swapped Vt only and had route-3's wires.
``signoff.csv`` is generated: ``signoff run --record`` wrote its rows in the sign-off of eco-8
(``affine_mc``) and of kit-5 (``affine_mc_eco``), and later runs' ``record`` check holds their
main figures to it within 2%.
The picture ``place.png`` is the placement of place-4, drawn by ``scripts/layout_image.py``
from the object list that the placement stage writes. Each unit has its own colour, the macros
are dark grey and the soft blockages over the pin channels are hatched red.

In place-3, 144,133 cells were synthesized (19,549 flops after flattening) and the core was
251.9 x 155.5 um. Global placement ended at -57.4 ps and -1853.4 ps over 73 endpoints, the
worst in vector derivation (``row_sum``), and the placement stage's timing repair closed it
by resizing 44 cells, 33 of them to a faster Vt (29 SLVT cells in all). ``make ci-flow`` took
17 minutes from an empty build folder and ``make place`` 33 minutes, both with six threads.

place-4 is ``make place`` on commit 9ebb7a5, the first with the luma rows streaming into
PROF. Synthesis gave 142,171 cells and the core was 249.3 x 155.5 um at 53.0%. After the
placement stage's repair there were 138,954 cells, 11 of them SLVT, and no failing endpoint
at the slow corner with ideal clocks. The least slack per unit was +5.7 ps in vector
derivation (``column`` to ``group_sum``) and +20.5 ps from ``mem_arready`` into the fill
engine; every other unit had at least 45 ps. cts-1 ran on place-3, before that commit.

ci-2 is ``make ci-flow`` on commit 24c6f8d with the new outline steps. Its synthesis was already
built, so the run took 7.2 minutes, and all nine floorplan and scan checks passed.

place-5 is ``make place`` on commit 24c6f8d with the new outline steps: 142,171 cells
synthesized, 19,094 scan flops and a core of 248.8 x 155.8 um at 53.0%. Global placement ended
at -28.2 ps and -403.7 ps over 68 endpoints, the worst in vector derivation (``group_sum``).
The placement stage's repair resized 56 cells, 54 of them to a faster Vt (53 SLVT cells in
all), and left no failing endpoint. The least slack per unit was then +9.2 ps in vector
derivation and +21.5 ps in reference fetch (``probe`` into the luma queue); every other unit
had at least 32 ps. The run took 30 minutes.

place-6 is ``make place`` on commit 58e487a with eight threads, the same RTL as place-5: 139,102
cells with taps and no failing endpoint at the slow corner. place-7 is the first placement of
the RTL of commit 21745ce (strip order, 64 outstanding reads, synchronized reset assertion):
142,910 cells synthesized (19,550 flops), a core of 249.3 x 156.1 um at 53.0%, 140,025 cells
after placement, 2 of them SLVT, and no failing endpoint at the slow corner. The least slack
per unit was +9.4 ps in the chroma interpolator and +14.9 ps from the core reset's last flop
to ``mem_rready``; vector derivation, with its new sum stage, had +21.1 ps.

Hand-off views
==============

views-1 ran ``make views THREADS=4`` and then ``make eco-views THREADS=4`` on commit 02df41f,
on the databases of eco-5 (``build/flow``) and kit-3 (``build/flow_eco``), about 5 minutes
each. Each Liberty view comes from its own OpenROAD session with one corner loaded
(``flow/views.tcl``), from the functional constraints without their driving cells. A short
count of the six views (pins, arcs and their extreme values, read from the files):

.. list-table::
   :header-rows: 1

   * - View
     - Pins
     - Clock-to-output arcs, least value ps
     - Setup arcs, largest ps
     - Hold arcs, largest ps
   * - eco-5 slow
     - 893
     - 219, 414.5
     - 444, 163.2
     - 444, 262.1
   * - eco-5 typical
     - 893
     - 219, 306.3
     - 444, 115.3
     - 444, 190.9
   * - eco-5 fast
     - 893
     - 219, 245.9
     - 444, 93.9
     - 444, 152.2
   * - kit-3 slow
     - 893
     - 219, 419.5
     - 444, 170.8
     - 444, 265.8
   * - kit-3 typical
     - 893
     - 219, 310.0
     - 444, 121.2
     - 444, 193.4
   * - kit-3 fast
     - 893
     - 219, 248.8
     - 444, 98.5
     - 444, 153.8

The fast views carry the fast corner's delays (a least clock-to-output of 245.9 ps against
414.5 ps in the slow view), so they do not hide hold misses at a top level. The views were not
read by a top level or compared with flat timing here; the design is one level.

RTL freeze
==========

The RTL is frozen at commit 21745ce, the RTL of place-7 and route-1. The outline that it fixes
is a die of 253.584 x 160.380 um around a core of 249.264 x 156.060 um (1.597:1, 53.03% at the
floorplan). A later RTL change needs a reason from a report, a review finding or a failing
test.
