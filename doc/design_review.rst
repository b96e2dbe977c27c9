=============
Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in it and saw
only the requirements and the plan. Each finding below is a concrete case that broke the
plan. The plan was corrected for every finding marked fixed, and each row names the bench
run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A lone 8x8 uni coded unit, all hits, with no command after it. By cycle 25 the queues,
       the reads and the output buffer are empty while Y1 to Cr are still in the filters, so
       an idle rule based on them closes every gate and ``pred_last`` never comes.
     - high
     - Fixed. Idle requires every accepted command to have delivered its ``pred_last`` beat
       and no read to be outstanding (a command counter in the top level).
     - ``test=lone_cu``; the idle part of ``test=workload``
   * - 2
     - Unit idle with all gates closed, software rewrites picture slot 3. The tag array gets
       no clock, old slot-3 tags stay valid and the next command hits stale samples. A core
       reset while idle is lost the same way.
     - high
     - Fixed. The synchronized core reset and a pending register request open the unit
       gates.
     - ``test=config``; ``test=protocol_cases`` (flush across the end of a unit)
   * - 3
     - ``clk_csr_en`` with the AXI4-Lite budget of 900 ps leaves 29 ps for the buffer, wire
       and early gate clock ahead of the clock gate that makes ``clk_csr``.
     - high
     - Fixed. ``clk_csr_en`` is a core-clock input with the adjacent-stage budget of 350 ps,
       and its gate sits by the west pins.
     - gating check of ``u_csr_clock_gate`` in placed timing, both corners
   * - 4
     - Bi 16x16, all hits. One in-order queue holds L1 chroma behind L0 chroma's 7-cycle read,
       delaying the next group's Y0 to 51 cycles for 8 subblock-directions (6.4 each).
     - high
     - Fixed. Separate in-order luma and chroma queues after lookup.
     - ``test=workload`` (all-hit bi part, ``bench_subblock_cycles`` at most 6.0)
   * - 5
     - The kit's Liberty of the macro carries 1.345 pJ per clock edge and 129 uW of leakage, so
       each SRAM counted 8.5 mW instead of 3 mW and the IR check was judged at 2.9 times the
       stated current.
     - high
     - Fixed. The flow generates a run-time view of the macro with its timing and no power
       figures, and each SRAM counts 3 mW from the limits.
     - sign-off power report (macro power 27 mW) and IR drop run
   * - 6
     - A lookahead of 8 descriptors (48 cycles) hides none of a 100-cycle fabric latency; at
       6.9 M fills per second each fill would stall about 100 cycles.
     - high
     - Fixed. Luma queue of 32 and chroma queue of 8, covering a 48-beat fill behind up to
       128 cycles of fabric latency, which the integration notes require of the fabric.
     - ``test=miss_stream`` with the goal of at most 8 cycles per subblock-direction; see
       findings 11 and 12 for the present figure
   * - 7
     - The last tile column of a 7680-wide picture starts at byte 15,336 of a 15,360-byte row.
       Its second beat lies wholly outside the row, and on the last rows outside the plane.
     - medium
     - Fixed. Reads are clipped to the picture, and a row whose valid bytes lie in one beat
       is read as a single beat.
     - ``test=edges`` (every AR address checked against the planes)
   * - 8
     - Leaf clock gates inferred from enables get their test enable tied low, so in shift a
       register behind such a gate is clocked only when its enable flop shifts a 1.
     - medium
     - Fixed. Every clock gate is the kit's ICG behind ``clock_gate`` with its test enable on
       ``test_mode``; synthesis infers none.
     - scan shift simulation through every chain; the floorplan and scan check counts gates
       whose test enable is not ``test_mode``
   * - 9
     - Lanes working per subblock take ceil(36/lanes) cycles, so seven lanes give the same 6
       cycles as six, and six lanes sit exactly on the goal, so one lost cycle per group fails.
     - medium
     - Fixed. The lanes take the filter outputs as one stream across subblock boundaries.
     - ``test=workload`` at the chosen lane count
   * - 10
     - ``cells = 102000`` lets the synthesized netlist reach 153,000 cells, three times the
       estimate.
     - medium
     - Not changed. The limit is a ceiling at twice the estimate, because synthesis settings
       alone move the count by about half. The planned size is held by the cell count per
       unit, reported against the estimate at every synthesis.
     - cell count per unit in ``runs/`` and the README

Second review
=============

A second reading of the plan against the requirements found five more cases. Each row gives
the outcome for the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - A 128x128 bi-predicted unit with zero motion visited in raster order of groups needs
       at least 32 live tiles per group row, so the 16-tile cache refills every tile for every
       group row and the unit runs at about a fifth of the 8K60 pace.
     - high
     - Fixed in part. Groups are visited and output in strips 32 luma samples wide, each top
       to bottom, so a strip needs 12 live tiles. The unit now takes 8.49 cycles per
       subblock-direction on misses against 8; tile columns shared by two strips are still
       fetched twice, which is listed as open.
     - ``test=miss_stream`` (the 128x128 unit and the whole stream, goals of at most 8); every
       run compares the beats in strip order
   * - 12
     - 32 outstanding two-beat reads at 128 cycles of fabric latency carry half a beat per
       cycle, while entering a tile column can need four fills at once.
     - high
     - Fixed. Up to 64 reads are outstanding, about one beat per cycle at 128 cycles, and
       the fill engine tracks four tiles in flight. The integration notes require the fabric
       to accept 64 reads on one ID.
     - the fabric model's check of the outstanding count in every run; ``test=miss_stream``
   * - 13
     - A reset synchronizer's output falls asynchronously, but registers sample it as a
       synchronous reset, so a reset of one domain can tear a register write that the other
       domain is taking.
     - high
     - Fixed. Plain flops follow each synchronizer, two on ``clk_csr`` and three on ``clk``,
       and only they reset registers or reach the other domain. The ports go quiet at once and wake when
       the registers leave reset, and the front end holds a transfer three cycles before the
       register file sees it, so an AXI4-Lite reset drops it.
     - ``test=csr_resets`` (each reset alone at every cycle of a register write); the
       race itself is not visible in simulation and rests on the structure, which sign-off's
       crossings check reads
   * - 14
     - A stalled lookup allocates three of four missing tiles, one fills, and the fourth key
       takes that tile as its victim, so the descriptor is queued with a wrong slot.
     - high
     - Already handled. The lookup compares all its keys with every tag in every cycle, and
       a tile that it allocated carries one of them, so the tile is excluded until the
       descriptor is queued. The rule is now stated in the specification, and both Murphi
       models check it, with a variant of the old wording that fails.
     - ``test=protocol_cases`` (stalled lookup with 13 pinned tiles); ``make model``
   * - 15
     - A core reset alone while an accepted AXI4-Lite transfer waits for the core's answer
       leaves the transfer without a response, or with an OKAY for a lost write.
     - medium
     - Already handled, and now specified: every accepted transfer that a core reset
       interrupts ends with exactly one SLVERR (read data 0), and a later answer from the core
       is ignored.
     - ``test=csr_resets`` (a core reset at every cycle of a write, a read and both)

Review of the queue-depth change
================================

After RTL freeze the luma queue was deepened from 32 to 48 entries and the chroma queue from 8
to 12, to meet the miss-streaming goal. Findings 6 and 11 give the depths and figures from
before. The change was reviewed by a reviewer who had no part in it and who read the RTL that
the depths reach, the Reference cache section of the specification and both Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - The new RTL through synthesis and floorplan with the committed flow. The queue entries
       add 958 flip-flops, and the design has 148,424 cells with 18,808 um2 of cell area,
       against 142,910 cells and 18,102 um2 in place-7. At 53% the floorplan makes a core of
       254.016 x 158.490 um and a die of 42,060 um2, which is 3.4% over the ``die_area_um2``
       goal of 40,670 um2 and leaves the outline fixed at RTL freeze. Kept on the frozen core,
       the cells and macros would fill 54.85% of it, outside the 52.5% to 53.5% that the
       floorplan check allows.
     - high
     - Fixed in the floorplan after release 1.0. The die stays as frozen, as the
       ``die_area_um2`` goal requires, and the core is widened into the die's margin to
       252.720 x 158.760 um, which the cells and macros fill to 53.18% (specification,
       Outline). Queues of 40 and 10 add 321 um2 in ``ref_fetch`` synthesized alone and would
       still fill about 53.9% of the old core, so no depth that meets the goal keeps 53%
       there. Release 1.0's layouts keep the old core at 54.85%, which its floorplan check
       listed in ``signoff/pending`` (``floorplan_utilization``).
     - the floorplan check on place-9 and place-10 (53.18%) and in CI; the ``die_area_um2``
       goal on eco-2 (40,670 um2); sign-off ``slack`` on eco-2 (+27.0 ps of setup at SS)

The deeper luma queue also lengthens the lookup's write into its entries, since the hit
decision now drives a larger write decode. In ``ref_fetch`` synthesized alone with the flow's
mapping and timed at SS without wires, that path grew by 25 ps to 758 ps, and the read of the
queue into its head register by 8 ps to 413 ps. Reference fetch had 40.6 ps of slack in
place-7, so the placed timing of the rerun decides whether the 20 ps reserve for the kit
update still holds there.

The rest of the change holds at the new depths. ``ref_queue`` derives its pointer and count
widths from its depth (6 bits for the 47 stored luma entries, 4 bits for the 11 chroma ones),
its pointers wrap without assuming a power of two, and ``full`` rises at exactly 48 and 12
entries. Lookup pushes a descriptor only while its queue has room, and each read stage holds
one descriptor from its pop to its unpin, so at most 48 + 12 + 2 = 62 descriptors name one
tile and the 6-bit pin counts cannot wrap. Victim choice, the lookup stall and reset contain no
depth, and the order of descriptors, on which freedom from deadlock rests, is unchanged. The
Murphi models hold queues of two entries and one. The message model counts pins only up to
its three descriptors, and the pipeline model takes pins from the queue contents, so neither
depends on the depths or checks the pin width. They were not rerun.

The whole bench passed its twelve runs at the new depths, with 7.375 and 7.156 cycles per
subblock-direction in ``test=miss_stream``. With the testbench from before the change,
``test=lone_cu`` failed. Its bi-predicted 8x8 unit made 48 reads where all hits were expected,
and the stall-recovery unit after it made 120. The 8x8 unit had been checked against the filled
regions for the list it was drawn with, while it was sent with both lists, L1 from slot 1.
The corrected draw checks the direction and L1 picture that are sent, and the checks and their
limits are unchanged. The two lines dropped there set a size of 8x8, which the draw already
gives, because both of its size bounds are 8.

The bench does not read the pin counts. A copy of the bench with a monitor that compares each
tile's pin count with the queued and reading descriptors that name it found them equal in every
cycle of all twelve runs. Both queues were full in eleven of the runs, and the highest count was
61, in ``test=edges``. With the count cut to 5 bits, ``test=edges`` still passed while the
monitor saw 947 mismatches, so the bench would not notice a count that wraps after a later
depth change. The width is fixed in ``ref_tags`` and is not derived from the depths.

Findings from the records of the first layout
=============================================

The records of eco-1, the first layout with a whole sign-off, showed these classes of miss
and weakness. Each was taken at its cause in the flow or the bench for the second full pass
(``runs/route_second.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - In scan shift, 35 to 53 AXI4-Lite input paths miss hold by up to 25.0 ps at FF. The
       inputs count from the mean arrival of ``clk`` and the csr registers sit behind the
       forced-open csr gate, about 60 ps later, while the flow repaired hold in the
       functional mode only.
     - high
     - Fixed in the flow. A shift-mode hold stage follows the functional one after the clock
       tree, with test mode and scan enable left free, since OpenSTA passes no edge through
       a clock gate held open by its test enable. After routing, the ECO stage times the
       AXI4-Lite inputs from ``clk`` as in shift.
     - sign-off ``slack`` on eco-2: every AXI4-Lite input meets hold in both modes at SS,
       TT and FF; four to six ``scan_in`` ports still miss (listed in ``signoff/pending``)
   * - 18
     - One tie-low cell drives the ``mem_arburst[1]`` port and thirteen gate inputs, with a
       2.5 ns edge, because synthesis gave one tie cell per module and repair leaves
       constant nets alone.
     - medium
     - Fixed in the flow. Synthesis gives every constant pin its own tie cell, and
       ``repair_tie_fanout`` places them beside their loads before legalization.
     - sign-off ``electrical`` on eco-2: no tie net over its limit (the check fails on one
       buffered net, listed in ``signoff/pending``)
   * - 19
     - Two registers hang 67 um from a level-6 clock buffer, with a 66.3 ps edge at TT
       against 60.
     - medium
     - Fixed in the flow. A register more than 40 um from its clock buffer gets a leaf buffer
       beside it. Capping every clock wire at 50 um was tried first and unbalanced the tree
       (route-2).
     - the clock report of the tree; sign-off ``clocks`` on eco-2 (30.1 ps at TT)
   * - 20
     - Hold repair after the tree inserts 9,304 buffers, mostly on scan inputs, because the
       chains are stitched by location across the unit gates' trees.
     - low
     - Fixed in part. Chains are stitched within each clock net's group, which took the
       hold buffers to 6,441 (route-3). Inside one tree the leaves still differ by up to
       115 ps, and the chain order is fixed before the tree, so 4,554 buffers still serve
       scan inputs.
     - the floorplan check's chains and the scan shift check; ``runs/route_second.rst``
   * - 21
     - The ``rtl`` check rests on five retimed register groups and 1,334 compare points on
       random runs, because memory inference widened two shift queues and a table lookup
       took a register.
     - medium
     - Fixed in the flow. Arrays become word registers before any memory pass, and no
       register joins a read port, so no ``[[retimed]]`` entry is left.
     - sign-off ``rtl`` on place-8 (101 of 62,570 points on random cycles) and on eco-2 (78 of
       20,355 registers on random runs)
   * - 22
     - Nearly all wiring lies on M2 to M4, and detailed routing takes 1 h 43 min.
     - low
     - Fixed in part. Global routing adjusts M2 to M4 by 0.5, 0.45 and 0.35 and M5 to M7 by
       0.15, which moved demand onto M4 to M6, but detailed routing took as long as before.
     - ``runs/route_second.rst`` (layer use and routing time of route-1 and route-3: 1 h 43
       min and 1 h 40 min)
   * - 23
     - The routed ECO stops in the resizer (RSZ-0074, EST-0104), and done by hand it
       re-routes the whole design and crashes.
     - high
     - Fixed in the flow. The routed ECO stage (``flow/eco_place.tcl``,
       ``flow/eco_route.tcl``) removes the fillers, routes globally in incremental mode, makes
       its edits with odb in one session a corner, locks unchanged cells around detailed
       placement, takes the wires off only nets whose pins changed or moved, and routes them
       in a session of its own: one sweep for the nets without wires, then the router's repair
       iterations.
     - eco-3 (``runs/eco_routed.rst``): 113 nets routed again to 0 markers in 31 minutes
   * - 24
     - The bench almost never sets base-address bits 18 to 26, and the stall-recovery check
       has 3 cycles of margin.
     - medium
     - Fixed in the bench. ``test=edges`` sets each of those bits and every pitch bit in both
       planes and checks every read address and the error address. ``test=lone_cu`` holds
       the pace after a stall to the read bound of 5n - 3 cycles for n subblocks.
     - ``test=edges``; ``test=lone_cu``

Findings from the records of the second layout
==============================================

eco-2's sign-off showed two more misses, and the first try of its routed ECO showed a third
weakness. Each was fixed on the routed database by the ECO stage; the causes in the earlier
stages are written down for the next full pass.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - Four to six ``scan_in`` ports miss hold at their chain's first flop by up to 13.6 ps
       at SS, because those flops sit on late leaves and hold was repaired at FF alone after
       the tree.
     - high
     - Fixed by the routed ECO, which adds hold buffers on inputs under 5 ps at FF and then
       at SS. The flow's hold repair after the tree still runs at FF alone.
     - eco-3 (``runs/eco_routed.rst``) and sign-off ``slack``
   * - 26
     - One BUFx10 drives 97 loads in ``u_prof`` with up to 372 ps of slew against 320, and a
       flop's QN drives a scan connection with 331 ps at SS, because the flow's last
       design-rule repair comes before the global route's setup repair and the routed slew
       was not checked.
     - medium
     - Fixed by the routed ECO: a twin of a buffer takes half of the loads, and a BUFx4
       beside any other driver takes the farther half. The flow's order of repairs is
       unchanged.
     - eco-3 and sign-off ``electrical``
   * - 27
     - New cells named like their nets: OpenSTA read the SPEF's internal nodes of such a net
       (``NAME:N``) as pins of the instance and dropped them, so the timing of those nets
       lost wire capacitance.
     - medium
     - Fixed in the ECO scripts: every new net is named apart from its cell, in the closure
       edits and in the kit update's edits.
     - eco-3's SPEF read without STA-1652 on the new nets


Review of the wider core
========================

After release 1.0 the core was widened into the frozen die's margin, so that the cells of the
deeper queues start at 53% (finding 16). The change was read by a reviewer who had no part in
it, with the requirements, the plan, the floorplan, grid and routing scripts and the floorplan
and grid that the first version of the change built. The reviewer found the grids, the pin
clearances, the macro row, the keep-outs and the arithmetic in order: every pin shape
(0.084 x 0.024 um) stays at least 0.348 um clear of the core, and nothing else in the flow
assumed the old margin.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - With the core 3.456 um wider, the chroma macros stand that much farther along the
       5.4 um M5 strap pattern, which starts at the west edge of the core. A VSS strap then
       overhangs the ends of the chroma channel's rows by 30 nm and gets no via to them (nine
       PDN-0195 warnings), ``u_chroma_sram_g2`` is crossed by one strap pair instead of two,
       and the channel's rows reach VDD 4.6 um from their east end. The top VDD strap on M8 also
       lies 20.2 um below the core's north edge. An estimate of the static drop, with the
       instance powers of release 1.0's placement moved onto the new grid, gave 15.82 mV on
       VDD at ``u_chroma_sram_g2_clock_buffer``, 2.51% against 2.5%.
     - high (estimate)
     - Fixed. The chroma group keeps its distance from the west edge of the old core (14.256 um
       from the east edge), so the M5 straps cross it as before, and the warnings are gone. The
       M8 offset of 3.6 um puts a VDD and a VSS strap along the top of the macro row. With
       both, the same estimate gave 1.43% on VDD and 1.42% on VSS.
     - the power grid stage of place-10 (no PDN-0195); sign-off ``ir`` of eco-5, 1.43% on VDD
       (``runs/eco5_signoff.txt``)
   * - 29
     - ``runs/signoff.csv`` holds the core area of the old layout (38,900.1 um2), 3.1% below
       the new one, so sign-off's ``record`` check cannot pass on the new layout against it.
     - low
     - A whole ``signoff run --record`` of the closed layout writes the new figures.
     - eco-5's ``signoff run --record`` wrote the wider core's figures into ``runs/signoff.csv``
       (core 40,121.8 um2); a later run's ``record`` check compares with them


Findings from the sign-offs of eco-4 and kit-2
==============================================

Finding 30 comes from comparing the flow's own timing of eco-4's final database with
sign-off's reports of the same database, path by path, and finding 31 from the sign-off of the
kit update on eco-5 (``runs/core_widening.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 30
     - The port budgets count from the register whose clock arrives nearest the mean, which the
       SDC picks when it is read. The flow's routed sessions (Vt ECO, routed ECO, final report,
       ECO timing) read the SDC before the SPEF, so the pick followed the tree without its
       wires: at FF it took a register whose routed arrival lay 7.2 ps after the mean (187.3
       against 180.1 ps), and at SS one that gave outputs 9.9 ps more setup slack than
       sign-off's pick (+28.2 against +18.3 ps on ``mem_arvalid``). The flow read +5.5 ps of removal on ``rst_n`` and +4.8 ps of hold on
       ``cmd_cpmv_l0[103]`` where sign-off read -1.7 and -2.4 ps; sign-off's slack check failed
       on 50 input paths at FF and one at SS, and setup at SS was +18.3 ps (``mem_arvalid``)
       against the 20 ps reserve, where the flow had read +26.2 ps.
     - high
     - Fixed in the flow: every session on a routed database opens it without constraints,
       reads the SPEF, and only then the SDC (``flow/routed.tcl``), and it stops if the SDC
       would come first. Read that way, the flow's timing of eco-4 gave sign-off's figures
       (-1.66 ps on ``rst_n``, -2.35 ps on ``cmd_cpmv_l0[103]`` at FF, +18.31 ps at SS). The stages before routing
       still read the SDC before any parasitics; their pick is undone by the routed ones.
     - eco-5: its sign-off ``slack`` passes (+25.3 ps setup at SS, +3.1 ps hold at FF, +13.5 ps
       removal on ``rst_n``), and its flow read +25.3 ps and +9.3 ps at SS as sign-off did
       (``runs/core_widening.rst``); the guard was seen to stop a session that reads the SDC
       first
   * - 31
     - The kit update repaired setup and hold under the new wire capacitance but never looked
       at slew. On eco-5 one BUFx5 repair buffer in ``u_bipred_avg`` drives 70 loads at 309 ps
       at SS; under the update's capacitance six of them reached 320.7 ps against the limit of
       320 ps, and sign-off's ``electrical`` check failed on kit-2.
     - medium
     - Fixed in the kit update: a slew guard at SS under the new RC (``eco/kit_slew.tcl``)
       gives the driver of every input pin above 304 ps SLVT, and stops if a pin stays above
       320 ps.
     - kit-3: sign-off ``electrical`` passes, worst slew 309.8 ps at SS
       (``runs/kit3_signoff.txt``); the guard stopped on the same database with its limit
       lowered to 300 ps
