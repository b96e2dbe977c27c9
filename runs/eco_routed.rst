=====================================
Routed ECO: closure of eco-2 (eco-3)
=====================================

eco-2 (route-3 with a Vt-only ECO) ended its sign-off with two open items that need new cells:
hold on four to six ``scan_in`` ports (up to -13.6 ps) and one 97-load net in ``u_prof`` over
the slew limit (up to 372 ps against 320). eco-3 is the routed ECO stage
(``flow/eco_route.mk``, ``flow/eco_place.tcl``, ``flow/eco_route.tcl``) run on route-3's
database with eco-2's Vt swaps, with the edits of ``flow/eco_closure_edits.tcl``. It is the
first routed ECO here that completed a detailed route.

The stage
=========

=====================  ==========================================================================
Step                   What it does
=====================  ==========================================================================
source timing          extraction of route.odb with eco-2's swaps (``eco_source.spef``)
edits at FF            route.odb with the swaps, fillers removed, incremental global route started;
                       hold buffers on inputs below 5 ps, slew splits; new cells placed with every
                       other cell locked; wires taken off every net whose pins changed or moved
edits at SS            the same rules on that database, one corner a session; nets changed by the
                       first session keep their stale extraction and are left to it
detailed route         a session of its own: one sweep that routes only the nets without wires,
                       then the router's repair iterations until no marker is left
fill, database         filler cells, ``check_placement``, ``global_connect``, ``eco_route.odb``
=====================  ==========================================================================

The router's own schedule, on a routed database, sweeps the whole die three times before it
turns to its markers (its first three iterations become "route only the nets without wires").
Each sweep costs about the time and memory of a full route. The stage runs the router step by
step instead: one sweep, then the default repair iterations from the fourth on, with each
"rip up everything" step turned into "rip up near markers".

First try: edits at FF only, and a name clash
=============================================

Two sessions of the first try were wrong and were stopped before routing:

- Edits with both corners loaded read hold at -127.2 ps (sign-off: -13.6 ps). The csr clock is
  generated at its gate, and with both corners loaded it took the slow latency at the fast
  corner too. 77 inputs looked short of hold and buffers were added for eight rounds until the
  stage stopped. Since then each edit session loads one corner.
- The edits at FF alone then added 51 hold buffers (50 inputs: the six ``scan_in`` ports, 40
  AXI4-Lite inputs and four command inputs below 5 ps at FF) and split ``net16815``: its
  BUFx10 kept 48 loads and a twin took 49. 52 cells were added and 104 nets routed again.

The detailed route of that try completed:

=====================  =========  ==========  ====================================
Step                   Time       Markers     Memory (14 threads)
=====================  =========  ==========  ====================================
pin access             4 min 54   -           2.6 GB
sweep (new nets)       11 min 26  212         45.8 GB peak
repair step 1          10 min 52  44          46.6 GB peak, 1.1 GB left on the host
repair step 2          52 s       0
=====================  =========  ==========  ====================================

The final stage on that database read +27.0 ps of setup and -0.4 ps of hold at SS. A session
on its SPEF at each corner and mode then showed what FF alone had missed:

- ``scan_in`` to ``u_luma_interp.entry[1379]/SI``: -0.38 ps at SS in func (+4.4 ps at FF).
- three pins over 320 ps at SS on the scan connection from the QN of
  ``u_luma_align.rows[154]`` (a flop, not a buffer) to ``u_ref_fetch.u_luma_reader`` (331 ps).
  eco-2's sign-off had them among its 46 pins at SS; at FF they were under the limit.

The new hold buffers had been named like their nets (``csr_wdata_14_hold1``). OpenSTA then
read the SPEF's internal nodes of those nets (``csr_wdata_14_hold1:10``) as pins of the
instance and dropped them (STA-1652). New nets are now named apart from their cells.

These led to the stage as it stands: a second edit session at SS, a buffer beside a
multi-input driver for slew, distinct net names, and new buffer names that count on from the
ones a port has.

eco-3: the stage as committed (8e8591b)
=======================================

``make final`` on commit 8e8591b ran the stage from eco-2's extraction:

=====================  ==========================================================================
Session                Edits
=====================  ==========================================================================
edits at FF            51 hold buffers on 50 inputs (the six failing ``scan_in`` ports, 40
                       AXI4-Lite inputs timed as in shift, four command inputs), the split of
                       ``net16815`` (48 and 49 loads); 52 cells, 104 nets
edits at SS            4 hold buffers (``scan_in[8]``, ``scan_in[14]``, ``mem_rresp[0]``,
                       ``cmd_y[12]``); a BUFx4 beside the QN of ``u_luma_align.rows[154]``,
                       which keeps one load and passes the far scan input to the buffer;
                       5 cells, 113 nets in all
=====================  ==========================================================================

=====================  =========  ==========  ====================================
Route step             Time       Markers     Memory (14 threads)
=====================  =========  ==========  ====================================
pin access             4 min 16   -
sweep (new nets)       12 min 44  240
repair step 1          11 min 16  46
repair step 2          1 min 31   0           46.9 GB peak for the session
=====================  =========  ==========  ====================================

The legalizer moved only the new cells (at most 3.4 um in the first session). The final stage
read the SPEF back at SS: +27.0 ps of setup and +5.8 ps of hold. Sessions on the same SPEF, one
corner and mode each, read:

============  ==============  ==============  ==============
Mode          SS              TT              FF
============  ==============  ==============  ==============
func setup    +27.0 ps        +157.9 ps       +216.7 ps
func hold     +5.8 ps         +3.4 ps         +4.4 ps
shift hold    +37.4 ps        +24.1 ps        +15.6 ps
============  ==============  ==============  ==============

None reported a pin over its slew or capacitance limit. The shift figures here are the flow's:
OpenSTA passes no edge through a clock gate held open by its test enable, so the flow's shift
session leaves the gated registers untimed, and sign-off's shift timing is the judge.
