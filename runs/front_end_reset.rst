==================================================================
Core reset and the AXI4-Lite front end: route-6, eco-6 and kit-4
==================================================================

The fault
=========

A ready that the AXI4-Lite front end raises on one ``clk_csr`` edge is taken on the next one.
The front end decided on ``core_reset_n``, the second plain flop after the core reset
synchronizer, which falls after ``clk`` edge 2 (edge 1 being the first rising edge after
``rst_n`` falls). With the ``clk_csr`` edges on even ``clk`` edges, a read offered in the cycle
in which ``rst_n`` fell got its ready on edge 2 and was taken on edge 4, one edge after the
register file had entered reset, and was answered at once with SLVERR and data 0. A write
offered the same way was taken and refused. The specification allows neither: a transfer
offered during a core reset waits and is taken normally after the release.

The fix
=======

Commit 33862a2 gives the front end a second view of the core reset, ``rst_early_n``, which is
``core_reset_stages[0]``, the first plain flop after the synchronizer. It falls after edge 1,
one edge ahead of the registers, and the front end raises no ready while it is low. A ready
raised on edge 1 is still taken on edge 3, the edge on which the register file enters reset,
and that transfer is answered SLVERR as before. Release timing does not change, because both
flops must be high again before a ready is raised.

The ports themselves are not gated by the core reset. An asynchronous gate would drop a ready
between edges while the master stays out of reset, so the master and the front end could
disagree about a handshake. A gate from a ``clk`` flop would put a one-cycle path into the
``csr_*`` outputs, which leaves 100 ps less the uncertainty after their 900 ps budget. The
first plain flop is the one that samples the synchronizer's output for every register. The
front end's ready flops take it through a few gates at least one ``clk`` cycle later, as the
second plain flop does, so they see the same settled level. The crossing entries of both
levels now say so, and sign-off's ``crossings`` check judges the synchronizer's chain itself.

The test
========

The csr_resets run of the bench (commit 96dbf85) now ends with 24 cases: a read of ``ID``, a
write to ``PITCH`` and both at once, each offered from four cycles after the fall of ``rst_n``
to three cycles before it, which covers both ``clk_csr`` phases. No handshake may fall on
``clk`` edge 4 of the reset or later until edge 4 of the release, a waiting transfer must be
taken on the second ``clk_csr`` edge from edge 5 of the release, and every transfer must be
answered once. The test was written from the specification, and as a run of its own it gave
(``signoff run --only bench``):

=============================  ======================================================
RTL                            Result
=============================  ======================================================
commit 4cb81e7 (before)        BENCH FAIL, four handshakes on reset edge 4 (read, write
                               and both at once, even phase)
commit 33862a2 (the fix)       BENCH PASS, handshakes on reset edges 1, 2 and 3 (four
                               each) and after the release
=============================  ======================================================

It joined the csr_resets run because sign-off's ``design`` check allows at most 12 bench runs.
``signoff run --only design,bench`` then passed with 15 of 15 items.

Mutants in CI
=============

``make test`` now runs ``signoff run signoff/affine_mc.toml --only
lock,design,bench,coverage,mutants -j 8``. On this machine, on commit 845af8b and beside the
clock tree stage of the rebuild below, that call took 6 min 59 s: bench 119 s, coverage 259
s and mutants 416 s, partly side by side. Mutants caught 28 of 30 and 19 of 20 in control,
with the three known survivors. CI took 747 s before this change.

The rebuild
===========

The RTL change moves every stage, so both levels were built again from synthesis on a new
machine with an empty build folder. ``make signoff`` started at 12:41 in a clone of commit
33862a2. At 13:19, once the clock tree's first stage had saved its database, it was stopped,
the clone was brought to commit 845af8b (bench, documents, sign-off reasons and the CI call;
no input of a flow stage changed) and ``make signoff SIGNOFF_FLAGS=--record`` went on from the
saved stages, so that the sign-off runs write the new figures to ``runs/signoff.csv``. Once the
frozen layout was built, the sign-off run and the own checks of each level were run side by
side instead of in turn, to save about 50 minutes, with the kit-update ECO between the levels
(``make`` on the ECO's final files).

==============================================  ==================  ==================
Figure                                          route-5 / eco-5     route-6 / eco-6
==============================================  ==================  ==================
synthesized cells (sign-off's count)            148,370             148,367          
global placement, worst setup                   -31.1 ps            -14.6 ps
hold buffers after the tree, func and shift     5,767 and 35        6,053 and 45
setup at SS after the tree's setup stage        +7.2 ps             +10.1 ps
global route, setup before its repair           -34.4 ps, 138       -30.2 ps, 465
                                                endpoints           endpoints
global route, setup after its repair            +5.3 ps             +5.0 ps
router violations after each iteration          40,024 to 0 in      40,752, 4,205,
                                                seven iterations    2,707, 52, 9, 1,
                                                                    1, 0
detailed route at 14 threads, peak memory       41 min 43 s,        1 h 21 min 57 s,
                                                46.6 GB (clean-3)   47.2 GB
Vt ECO at SS: swaps, setup after                                    70 to SLVT, +25.3
                                                                    ps
routed ECO at FF: hold buffers, inputs          240                 223 on 220
routed ECO: nets split for slew, nets routed    481 nets            1; 446 nets
==============================================  ==================  ==================

The detailed route took 1 h 22 min here against 41 min 43 s in clean-3, with the same thread
count and a similar count of violations after the first iteration. The routed ECO's first
detailed route stopped on a pin without access on one net (``net20337``); the flow's retry
took that net's wires too and routed clean (472, 152, 1 and 0 markers), 57 minutes for the
whole routed ECO.

Sign-off of eco-6
=================

``signoff run signoff/affine_mc.toml -j 8 --record`` ran from 16:45 to 17:46
(``eco6_signoff.txt``). It gives SIGNOFF FAIL: 27 checks pass and ``slack`` fails on one
endpoint at FF, in both modes::

    fail hold/func/FF: -0.004257 ns (at least 0), u_ref_fetch.u_chroma_reader.read_address[19]$_DFFE_PP_/QN to u_chroma_sram_g2.u_macro/raddr_in[5]; 1 of 41163 endpoints miss, by 0.004257 ns in all

The launch flop, two hold buffers, an inverter and a BUFx10 on the path are all RVT already, so the Vt ECO
cannot slow the path, and the macro's hold time of 50 ps is read from its typical view with
the 10% derate. The routed ECO's edits at FF found the pin at or above their 5 ps aim on the
placement estimate of the nets they changed, and the routed wires took that away. The item
stands in ``signoff/pending``. Its fix is another routed ECO round with one more buffer on
that input, which was not run in this session, and the kit-update ECO waits for it.

=============================================  ====================  ====================
Sign-off figure                                eco-5 (previous RTL)  eco-6
=============================================  ====================  ====================
setup at SS, func                              +25.3 ps              +25.3 ps
hold at SS / TT / FF, func                     +9.3 / +10.2 / +3.1   +12.1 / +7.8 / -4.3
                                               ps                    ps
hold at FF, shift                              +3.1 ps               -4.3 ps
port skew at SS (clk)                          37.0 ps               37.8 ps
clock pin slew at TT                           29.1 ps               19.5 ps
worst data slew, against 320 ps                309 ps                276 ps
static IR drop, VDD and VSS                    1.43% and 1.42%       1.43% and 1.42%
power at SS under the workload                 71.95 mW              72.00 mW
cell area                                      21,164 um2            21,174 um2
wire length                                    801,919 um            804,375 um
rtl: registers proved                          20,272 of 20,355      20,272 of 20,355
own checks: utilization, SLVT cells            53.18%, 393           53.19%, 434
own checks: idle power ratio                   4.7%                  4.7%
=============================================  ====================  ====================

The own checks of the frozen level, run beside the sign-off, all pass: floorplan, SLVT share,
scan shift through all 16 chains (20,233 scan flops), four-state reset (10 of 10 outputs
known) and idle power. ``runs/signoff.csv`` now holds eco-6's figures for ``affine_mc`` and
still kit-3's for ``affine_mc_eco``.

Not run
=======

- The kit-update ECO on eco-6 and the sign-off of ``affine_mc_eco`` for the current RTL.
- The hold fix above, and with it a passing sign-off of the current RTL.
- The hand-off views and the GDS pictures of eco-6.

The whole CI entry, ``.ci/run`` on a clean clone of commit 5658f09 with an empty HOME, passed
in 1,693 s on the build machine, over the aim of about 20 minutes (``ci_time`` in
``signoff/pending``).
