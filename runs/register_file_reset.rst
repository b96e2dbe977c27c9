===========================================================
Register file reset: route-7, eco-7, kit-4, eco-8 and kit-5
===========================================================

The fault
=========

After commit 33862a2 the AXI4-Lite front end raised no ready from ``clk`` edge 2 of a core
reset, but a ready raised on edge 1 could still be taken on edge 3. The register file entered
reset on that same edge 3, so a transfer waiting as ``rst_n`` fell was taken with the logic
behind the port in reset. The front end saw the core in reset on the handshake edge, counted the
transfer as interrupted and answered SLVERR at once. In the bench's sweep, 4 of 48 handshakes
fell on reset edge 3, all with ``clk_csr`` on odd edges.

A registered ready falls two ``clk`` edges after it is raised, and the earliest clean view of the
core reset, ``core_reset_stages[0]``, falls after edge 1. A view taken before edge 1 would
sample the synchronizer's asynchronous fall, and a gate on the ready ports from a ``clk`` flop
has a 1 ns path into the ports' 900 ps output budget. So the front end cannot learn of the reset
in time to drop a ready raised on edge 1.

The fix
=======

Commit 0713725 delays the register file instead. A third plain flop follows
``core_reset_stages[1]``, and ``u_csr`` takes the OR of the two as its core reset. The register
file and the front end's own view of the core reset now enter reset on edge 4, one edge after the
other registers, and leave it on release edge 5 with them. A transfer taken on edge 3 comes
before that reset and is answered SLVERR as an interrupted transfer, on the next ``clk_csr``
edge.

The bench can read only the ports, so its core reset offers judge the register file's reset in
two ways. A handshake from edge 4, the specification's first edge of the register file in reset,
fails. So does an SLVERR raised on the transfer's own handshake edge, because the front end
answers an interrupted transfer on the first ``clk_csr`` edge at which it sees the reset. A first
form of the bench sampled ``u_csr.rst_n`` inside the design, and sign-off's design check refused
it (``bench/inside``); it was not kept.

The new bench on each RTL, csr_resets run (24 offers, 48 handshakes):

============================================  ==================  ==================
Core reset offers                             33862a2             0713725
============================================  ==================  ==================
handshakes on reset edges 1, 2 and 3          4, 4 and 4          4, 4 and 4
transfers answered on their handshake edge    3                   0
result                                        FAIL (3 errors)     PASS
============================================  ==================  ==================

On 4cb81e7, before the front end read the early flop, the run fails with 10 errors, handshakes on
reset edge 4 among them.

On commit 3f96a7c, ``signoff run signoff/affine_mc.toml --only
lock,design,bench,coverage,mutants -j 2`` passed all five checks: bench 15 of 15, coverage
5 of 5, mutants 28 of 30 and 19 of 20 in control, with the three known survivors.

The layout
==========

The RTL change moves every stage, so both levels were built again from synthesis with an empty
build folder. ``make route`` on commit 0713725 ran from 20:21 to 21:53, and ``make signoff
SIGNOFF_FLAGS=--record`` went on from the saved stages at 21:53 on commit 2ca0293. Between the
two, only the routed ECO's edits, ``make signoff``'s order and documents changed, none of them
an input of a stage up to the detailed route.

============================================  ====================  ====================
Figure                                        route-6 / eco-6       route-7 / eco-7
============================================  ====================  ====================
synthesized cells (the flow's count)          148,367 (sign-off's)  148,477
global placement, worst setup                 -14.6 ps              -10.9 ps
hold buffers after the tree, func and shift   6,053 and 45          6,831 and 9
setup at SS after the tree's setup stage      +10.1 ps              +10.6 ps
global route, setup before and after repair   -30.2 and +5.0 ps     -30.1 and +5.1 ps
router violations after each iteration        40,752 to 0 in eight  39,883, 4,451, 2,890,
                                                                    42, 0
detailed route at 14 threads, peak memory     1 h 22 min, 47.2 GB   51 min, 47.0 GB
Vt ECO: setup swaps at SS, hold swaps at FF   70, (not recorded)    0, 149
routed ECO: hold buffers on inputs            223 on 220            75 on 64 (FF), 1 (SS)
routed ECO: hold buffers at endpoints         none                  13 on 6 macro inputs
routed ECO: nets split for slew, routed       1; 446                2; 166
routed ECO: markers after sweep and repairs   472, 152, 1, 0        283, 69, 0
============================================  ====================  ====================

The Vt ECO at FF left 40 paths below its 3 ps margin with no cell left to slow. The routed
ECO's edits buffered the input ports among them, and the new endpoint step found six read
addresses of the chroma macros below 3 ps, from -3.4 ps (``u_chroma_sram_g0`` ``raddr_in[3]``)
to +2.3 ps. As the trial on the clock tree's database had shown, the first buffer on a changed
net reads worse than none, since the net loses its extraction: ``raddr_in[3]`` went from -3.4
to -9.8 ps and then to +1.2 ps, and took a third buffer. Three rounds gave 13 buffers and a
worst hold of +3.3 ps at FF in the edits' own timing, and setup through each of them keeps
the 20 ps reserve at SS. The flow's routed timing of the final database (``flow/eco_timing.tcl``
on ``final.odb`` and ``final.spef``, one mode a session) reads::

    eco timing func fast:   worst slack max 191.7   worst slack min 3.3
    eco timing shift fast:  worst slack max 5703.0  worst slack min 16.6

and the final stage at SS reads +25.0 ps of setup and +5.8 ps of hold.

The kit-update ECO on that database (kit-4) replaced 168 AOI221x1 (165 LVT, 3 SLVT) by an AO22
and a NOR2 each, and routed 997 nets again in 29 minutes at 14 threads (1,282 markers after
the sweep, then 341, 3, 2, 1, 1 and 0; 47.1 GB peak). Under the new capacitance 178 cells took
SLVT for setup, the slew guard moved one cell and no hold swap was needed: setup +25.0 ps and
hold +8.9 ps at SS, +3.8 ps at FF in the flow.

Sign-off of eco-7 and kit-4
===========================

The first ``make signoff`` built both levels, but its two sign-off sub-makes then checked the
same content stamps at once, and the ECO's stopped in its first second::

    rm: cannot remove 'build/flow/sram_lib.inputs.new': No such file or directory

The frozen sign-off was stopped, the stamps got a scratch file per shell (commit 9e9ba12), and
``make signoff SIGNOFF_FLAGS=--record`` ran again from 23:24 to 00:29 on commit 9e9ba12. It
rebuilt nothing and ran both sign-offs side by side at 7 jobs each, with their own checks.

``affine_mc_eco`` (kit-4) gives SIGNOFF PASS with 29 checks, and its own checks pass, no banned
cell and the frozen check's changes among them (``kit4_signoff.txt``). ``affine_mc`` (eco-7)
gives SIGNOFF FAIL: 27 checks pass and ``clocks`` fails on port skew at SS (``eco7_signoff.txt``)::

    fail port_skew/func/SS/clk: 0.051788 ns (at most 0.05), units_in_flight[4]$_SDFFE_PN0P_/CLK at 0.3719, mean 0.3201; 9 of 1130 port registers over

The nine are the free-running registers of the top: ``units_in_flight[0]`` to ``[5]``, the two
flops of the core reset synchronizer and ``core_reset_stages[1]``. The tree builder hung them
behind a chain of five delay buffers and three tree buffers, all LVT, and they arrive about
52 ps after the mean. In kit-4 the new capacitance moves the mean, and the same registers
read 48.2 ps. Every own check of eco-7 passes. The hold fix of eco-6 holds: worst hold at FF
+3.3 ps in both modes, on the chroma macro inputs that took the endpoint buffers.

================================================  ====================  ====================
Sign-off figure                                   eco-7                 kit-4
================================================  ====================  ====================
setup at SS, func                                 +25.0 ps              +25.0 ps
hold at SS / TT / FF, func                        +5.8 / +6.5 / +3.3    +8.9 / +8.8 / +3.8
                                                  ps                    ps
hold at FF, shift                                 +3.3 ps               +3.8 ps
port skew at SS (clk)                             51.8 ps (fails)       48.2 ps
clock pin slew at TT                              31.8 ps               32.8 ps
worst data slew, against 320 ps                   301 ps                307 ps
static IR drop, VDD                               1.43%                 1.43%
power at SS under the workload                    72.10 mW              72.47 mW
cell area                                         21,237 um2            21,240 um2
wire length                                       809,704 um            809,924 um
rtl: registers proved                             20,265 of 20,356      20,261 of 20,356
own checks: utilization, SLVT cells               53.22%, 486           53.22%, 668
own checks: idle power ratio                      4.7%                  4.7%
================================================  ====================  ====================

Port skew: eco-8 and kit-5
==========================

The Vt ECO's session at SS now measures the port registers before its setup repair, with the
mean clock arrival that the SDC's port budgets use. While the latest lies more than 40 ps after
the mean, the cell of its clock path nearest the leaf that is not SLVT takes SLVT (commit
faa122f). On route-7's database it swapped seven of the chain's eight buffers::

    eco: units_in_flight[4]$_SDFFE_PN0P_ lies 52.2 ps after the mean; clkbuf_1_0__f_clk_regs goes from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    ...
    eco: units_in_flight[4]$_SDFFE_PN0P_ lies 40.5 ps after the mean; delaybuf_57_clk goes from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    eco: latest port register u_ref_fetch.u_fill.capture_sample[51]$_DFF_P_, 40.0 ps after the mean

Each swap gains about 2.3 ps at SS. The change touches no stage before the Vt ECO, so eco-8 went
on from route-7's saved stages. These were copied into a second checkout, with the flow of
faa122f and a build folder of its own, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
from 00:18. The run ended with both sign-offs side by side from 01:39.

=============================================  ====================  ====================
Flow figure                                    eco-7 / kit-4         eco-8 / kit-5
=============================================  ====================  ====================
port skew swaps at SS, latest port register    none, 52.2 ps         7, 40.0 ps
Vt ECO at FF: hold swaps                       149                   148
routed ECO: hold buffers on inputs, endpoints  76, 13                74, 13
routed ECO: nets routed, markers               166; 283, 69, 0       162; 274, 68, 0
final database: setup and hold at SS           +25.0, +5.8 ps        +25.0, +5.7 ps
flow's routed hold at FF, func and shift       +3.3, +16.6 ps        +3.3, +16.6 ps
kit ECO: port skew swaps, setup swaps          (none), 178           2, 180
kit ECO: markers after the sweep and repairs   1,282 to 0            1,283, 363, 10, 6, 5,
                                                                     5, 0
=============================================  ====================  ====================

Both sign-offs ran side by side from 01:39 to 02:49, and ``make signoff`` ended with
"affine_mc passed, affine_mc_eco passed". eco-8 gives SIGNOFF PASS with 28 checks
(``eco8_signoff.txt``) and kit-5 SIGNOFF PASS with 29 (``kit5_signoff.txt``). Every own check of
both levels passes, and ``signoff/pending`` keeps only ``ci_time``::

    pass port_skew/func/SS/clk: 0.039788 ns (at most 0.05), u_ref_fetch.u_fill.capture_sample[51]$_DFF_P_/CLK at 0.3598, mean 0.32; 0 of 1130 port registers over

================================================  ====================  ====================
Sign-off figure                                   eco-8                 kit-5
================================================  ====================  ====================
setup at SS, func                                 +25.0 ps              +25.0 ps
hold at SS / TT / FF, func                        +5.7 / +6.6 / +3.3    +9.5 / +9.0 / +3.8
                                                  ps                    ps
hold at FF, shift                                 +3.3 ps               +3.8 ps
port skew at SS, func (clk)                       39.8 ps               35.6 ps
clock pin slew at TT                              31.8 ps               32.8 ps
worst data slew, against 320 ps                   301 ps                307 ps
static IR drop, VDD                               1.43%                 1.43%
power at SS under the workload                    72.12 mW              72.49 mW
cell area                                         21,237 um2            21,239 um2
rtl: registers proved                             20,265 of 20,356      20,261 of 20,356
own checks: utilization, SLVT cells               53.22%, 493           53.22%, 679
own checks: idle power ratio                      4.8%                  4.8%
================================================  ====================  ====================

Not run
=======

- The hand-off views of eco-8 and kit-5 (``make views``, ``make eco-views``).
- The release bars (``signoff run --release``) on either level.
- One ``make signoff`` from a clean checkout in a single command. eco-8's stages up to the
  detailed route come from ``make route`` on commit 0713725, and the run went on from there
  in a second checkout, on stages that no change since has touched.
