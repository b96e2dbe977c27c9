==========
Kit update
==========

After first sign-off the foundry updates the kit from its yield learning, and we take the
update by ECO on the frozen routed database of ``affine_mc``. The update bans two groups of
cells in all three Vt flavours:

- every cell of the weakest drive, 0.33 (``xp33`` in the cell name);
- every AOI or OAI gate with five or more inputs.

It also raises the unit wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7, both in
the layer RC that the flow reads and in the extraction rules. The ECO keeps the outline, the
macros and the pins.

Derived files
=============

``make kit-update`` runs ``eco/kit_update.py`` on the installed platform and writes four files
into ``build/kit_update``. No kit file is copied into the repository, and a file is written only
when every input has been read without an error.

======================  ============================================================
File                    Contents
======================  ============================================================
``banned_cells.txt``    one banned cell a line, with its input count and rules
``setRC.tcl``           the platform's ``setRC.tcl`` with scaled capacitance
``rcx_patterns.rules``  the platform's OpenRCX rules with scaled capacitance
``summary.txt``         counts for each rule and layer
======================  ============================================================

The banned cells come from the 45 Liberty files that the flow reads (the AO, INVBUF, OA,
SIMPLE and SEQ groups of LVT, RVT and SLVT, each at SS, TT and FF). A cell has the banned drive
when the part of its name after the last ``x`` is ``p33``, so ``NAND2xp33`` is banned and
``CKINVDCx5p33`` (drive 5.33) is not. For the AOI and OAI family the script counts each
cell's input pins in Liberty. The family includes the compound forms such as ``A2O1A1O1Ixp25``,
and the script stops if the count differs from the digits of the name or between corners.

====================================  ====  ====  ====  =====
Rule (kit of the ECO, 606 cells)       L     R     SL   total
====================================  ====  ====  ====  =====
drive 0.33                             30    30    30     90
AOI/OAI with five or more inputs       22    22    22     66
both                                                      51
banned                                                   105
====================================  ====  ====  ====  =====

Only five AOI/OAI cells with five or more inputs have another drive than 0.33:
``AOI221x1``, ``AOI221xp5``, ``OAI221xp5``, ``AOI322xp5`` and ``A2O1A1O1Ixp25``.

In ``setRC.tcl`` each ``set_layer_rc`` of M1 to M7 gets its capacitance scaled, and vias and
resistance stay as they are. The ``set_wire_rc`` figures for signal and clock wires stand for a
mix of layers, and we scale them by 1.10 so that estimates before routing stay pessimistic.

The OpenRCX rules hold, for each metal, tables of the neighbour cases OVER, UNDER, OVERUNDER and
DIAGUNDER, one row for each spacing: spacing, coupling capacitance, fringe capacitance and
resistance. RESOVER tables hold resistance alone. The script scales the coupling and fringe
columns of every capacitance table of metals 1 to 7 (metal *n* is M\ *n*) and copies the rest.
A table belongs to the wire that is being extracted, so the coupling of an M3 wire to an M4
neighbour takes the 10% of M3. Of the 2,938 table rows, 2,005 were scaled (M1 to M7: 160,
244, 304, 340, 352, 327 and 278) and 933 were copied.

Both parsers fail on any line that they cannot classify, and the rules parser also checks
the row count of every table, its width and the layer count. This was seen on copies of the
platform's files made in a scratch folder:

==============================================  =======================================================
Bad input                                       Message
==============================================  =======================================================
``-capacitanse`` in the M3 line of setRC.tcl    ``setRC.tcl:5: unparsed line``
M5 line removed from setRC.tcl                  ``setRC.tcl: no capacitance for M5``
resistance cut from one row of the rules        ``rcx_patterns.rules:2000: a table row needs four fields``
one row removed from a table of the rules       ``rcx_patterns.rules:2008: a table row needs four fields``
==============================================  =======================================================

Each run exits with status 1 and writes nothing.

Checks of the ECO
=================

``signoff/affine_mc_eco.toml`` signs off the ECO database ``build/flow_eco/final.odb`` with the
same limits as the frozen design. Its ``[frozen]`` start is the frozen database, and the
netlist that stands for synthesis is the frozen layout netlist, so ``equiv`` compares the ECO
with the layout it started from, scan chains included. Every corner extracts with the kit
update's rules. Placement is not frozen, because the ECO removes every banned gate. The macros
are therefore held by ``scripts/check_floorplan.tcl`` run on the ECO database, which checks the
macro row, the orientations and the channels but not that each macro stayed exactly in place.

``scripts/check_banned.py`` reads a netlist or a DEF and fails with the list of instances whose
cell is in ``banned_cells.txt`` (``make check-banned BANNED_NETLIST=...``). It also fails if the
list is missing or empty or if the design cannot be read. On
``tests/cases/kit_update_banned.v`` it reports three banned instances and exits with 1. On
``tests/cases/kit_update_clean.v``, the same function without banned cells, it passes.

``scripts/eco_changes.py`` prints the changed instances and nets from the frozen check of a
sign-off report and fails if a figure is missing. It failed as it should on the report of
eco-1's own sign-off, whose configuration freezes nothing. Run on the frozen check of eco-1's
final database against route-1's routed database (run "eco-1 frozen", sign-off with ``--only
frozen``), it gave these figures:

===============  ============
Figure           eco-1 frozen
===============  ============
cells_added      0
cells_removed    0
cells_resized    260
cells_moved      0
nets_rerouted    0
===============  ============

The 260 resized cells are the 117 setup and 143 hold swaps of the Vt-only ECO.

Banned cells in the frozen design
=================================

The eco-1 netlist holds 149,063 instances (149,054 standard cells and nine macros). None has the
0.33 drive, because synthesis and every repair step leave fractional drives out
(``*xp*_ASAP7*`` is a dont-use pattern in both). The five-input ``AOI221x1`` is allowed there,
and 162 instances use it:

==========================  =============
Cell                        eco-1 netlist
==========================  =============
``AOI221x1_ASAP7_75t_L``    160
``AOI221x1_ASAP7_75t_SL``   2
total                       162
==========================  =============

The DEF of eco-1 gives the same 162 components. By unit they lie in ``u_prof`` (82),
``u_luma_align`` (38), ``u_bipred_avg`` (15), ``u_chroma_interp`` (9), ``u_affine_mv`` (7),
``u_luma_interp`` (5), ``u_chroma_align`` (3), ``u_ref_fetch`` (2) and ``u_csr`` (1). No
AOI221 of another drive is allowed, so each must be replaced by two or more cells (for
example ``AO22x1`` and ``NOR2x1``).

Timing of eco-1 with the new rules
==================================

To see what the capacitance alone does, sign-off's ``corners``, ``parasitics`` and ``slack``
checks were run on eco-1's final database, from a copy of ``signoff/affine_mc_eco.toml`` that
names eco-1's files (run "eco-1, kit rules", about 14 minutes with two jobs). Every corner read
``build/kit_update/rcx_patterns.rules``, and ``corners`` and ``parasitics`` passed. The cells
are still eco-1's, banned ones included.

==================================  ============================  ============================
Figure                              eco-1 (sign-off)              eco-1, kit rules
==================================  ============================  ============================
wire capacitance                    129.9 pF                      141.2 pF (+8.6%)
setup WNS, func, SS / TT / FF       +25.7 / +131.7 / +182.9 ps    +17.5 / +129.4 / +181.4 ps
hold WNS, func, SS / TT / FF        +12.0 / +7.7 / +3.1 ps        +15.1 / +9.6 / +4.6 ps
hold WNS, shift, SS / TT / FF       -16.3 / -23.5 / -25.0 ps      -14.4 / -20.6 / -23.3 ps
shift hold misses, SS / TT / FF     35 / 52 / 53 endpoints        29 / 46 / 53 endpoints
==================================  ============================  ============================

The worst setup path now ends at ``u_affine_mv.descriptor[24]`` with +17.5 ps. The capacitance
alone costs 8.2 ps of setup at SS, within the 20 ps reserve, before any banned cell is
replaced. The extra load slows the short data paths as well, and hold improves slightly. The shift-mode hold misses on the
AXI4-Lite inputs remain.

The frozen database now comes from eco-3, the routed closure ECO of eco-2 (RTL of commit
0f87251; ``runs/eco_routed.rst``). Its netlist holds 152,146 instances, 126 of them banned: 125
``AOI221x1_ASAP7_75t_L`` and one ``AOI221x1_ASAP7_75t_SL`` (``make check-banned
BANNED_NETLIST=build/flow/final.v``, which reports the miss and exits with 1).

The ECO
=======

``make eco-kit`` runs the ECO into ``build/flow_eco``:

1. ``eco/kit_edits.tcl``, sourced by the routed ECO stage (``flow/eco_route.tcl``) on the
   frozen ``final.odb``, sets every banned cell dont-use and splits each banned AOI221 into an
   AO22 and a NOR2 of the same Vt, the NOR2 keeping the instance name and driving the old
   output net (an OAI221 would become an OA22 and a NAND2). The new cells are placed with every
   other cell locked, and the changed nets lose their wires.
2. A routing session of its own routes those nets: one sweep for the nets without wires, then
   the router's repair iterations.
3. Vt swaps for setup at SS, timed with the kit update's layer RC and extraction rules
   (``flow/eco.tcl``).
4. The slew guard at SS under the same RC (``eco/kit_slew.tcl``): the driver of every input
   pin whose edge lies above 304 ps, 5% below the limit of 320 ps, takes SLVT, and the stage
   stops if a pin stays above the limit. kit-2, on the wider core, had six loads of one net at
   320.7 ps in sign-off's ``electrical`` check, since the update's capacitance raised its edge
   from 309 ps.
5. Vt swaps for hold at FF, after the other two lists.
6. The final stage writes the database, netlist, SPEF (kit rules) and GDS.

Run kit-1, on commit 8e8591b from eco-3's final database:

==============================  ==================================================================
Step                            Result
==============================  ==================================================================
edits                           126 AOI221x1 replaced by 126 AO22x1 and 126 NOR2x1; 784 nets to
                                route again
detailed route, 14 threads      pin access 3 min 26; sweep 12 min 6 (904 markers); repair steps
                                13 min 45 (251), 47 s (3) and 1 s (0); 46.8 GB peak
setup at SS, kit RC             +7.0 ps after the edits; 94 cells swapped to SLVT: +25.1 ps
hold at FF, kit RC              +4.1 ps, no swap
final, SS                       +25.1 ps setup, +8.3 ps hold
banned cells                    0 of 152,272 instances (``scripts/check_banned.py``)
==============================  ==================================================================

``make signoff-eco`` runs ``signoff/affine_mc_eco.toml`` and the own checks on the ECO's
database: floorplan, SLVT share, scan shift, four-state reset, idle power ratio, no banned cell
and the changed instances from sign-off's frozen check (``scripts/eco_changes.py``).

Sign-off of the ECO
===================

``make signoff-eco`` on kit-1 (commit a67227b; the run wrote ``build/signoff/affine_mc_eco``)
passed 29 checks, with antenna, rebuilt, levels and faults not applicable, and ended SIGNOFF
FAIL on ``record`` alone, because ``runs/signoff.csv`` had no row for ``affine_mc_eco``. A
whole ``signoff run signoff/affine_mc_eco.toml --record`` on commit 3d6ac5f then wrote the rows
and gave SIGNOFF PASS (29 checks pass; antenna, rebuilt, levels, faults and record not
applicable). Among the checks of the first run:

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
frozen                         0 changes to ports, pins, pin order and outline
slack, setup (func)            +24.8 / +149.9 / +216.7 ps at SS / TT / FF
slack, hold (func, shift)      +17.6 / +8.9 / +3.1 ps and +19.3 / +9.0 / +3.1 ps
electrical                     0 pins over; worst slew 294 ps at SS (limit 320)
clocks                         31.5 ps clock slew at TT; 41.8 ps port skew at SS (limit 50)
equiv                          every output and register of the ECO proved equal to the frozen
                               layout netlist, with scan enable and test mode low
rtl                            PASS; 20,275 of 20,355 registers proved, the rest on random runs
lvs, drc, routing              PASS; 0 opens, 0 shorts, 0 routing violations
power, ir                      72.1 mW at SS under the workload; 2.28% (VDD), 2.22% (VSS)
=============================  ==================================================================

The changed instances, from the frozen check (``scripts/eco_changes.py``):

===============  =====  ==================================================================
Figure           kit-1  What they are
===============  =====  ==================================================================
cells_added      126    the AO22 half of each split (``NAME_split``)
cells_removed    0      each NOR2 keeps its AOI221's name
cells_resized    217    126 AOI221 that became NOR2, and 91 setup swaps to SLVT
cells_moved      126    the 126 NOR2 gates, the only old names that the ECO's placement left
                        unlocked
nets_rerouted    1,462  784 nets that lost their wires, and neighbours that the router's
                        repair steps routed again
===============  =====  ==================================================================

The other three setup swaps went to new AO22 cells, which count as added.
