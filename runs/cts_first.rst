=====================
Clock tree: first try
=====================

The clock tree stage (``flow/cts.tcl``) ran once on the placement of place-3, as a first look
at the next stage. It builds the tree with the unit clock gates fixed beside the clock pin,
takes the nine SRAM clock pins off the tree before it is built and hangs each on the nearest
leaf of the reference-fetch tree afterwards, then repairs setup and hold at both corners. It
took 25 minutes with six threads.

=============================  =================
Figure                         After the tree
=============================  =================
setup WNS, slow corner         -5.7 ps
setup TNS, slow corner         -17.1 ps
hold WNS, fast corner          -466.0 ps
hold buffers inserted          3,026 (+3.7% area)
clock latency, min to max      219.1 to 789.7 ps
=============================  =================

The tree is not balanced across the unit gates. Each gate sits at the west edge and drives
a tree that reaches its unit up to 250 um away (``affine_mv_clk``: average sink wire 249 um),
so the leaf latency depends on where the unit is placed. The worst setup skew is between a
flop of the idle counter in the top level (531.4 ps) and the clock pin of the vector unit's
gate (62.3 ps)::

    Clock clk
      531.4 source latency units_in_flight[3]$_SDFFE_PN0P_/CLK ^
      -62.3 target latency u_affine_mv_clock_gate.u_cell/CLK ^
      499.1 setup skew

The SRAMs hang on leaves up to 789.7 ps late, later than the flops that drive their inputs,
and their inputs miss hold by up to 133 ps. The worst hold figure, -466 ps at the AXI4-Lite
reset synchronizer, is an artefact of timing both corners in one session: at the fast corner
``clk_csr`` carries the slow corner's latency up to its gate (708.6 ps against 252.1 ps for
``clk``), which sign-off, one corner at a time, does not see.

Not done yet, and needed before routing: a trunk that brings each unit gate's tree to the same
latency, the idle counter and the enable logic on early leaves, the SRAM clock pins on leaves
that match their driving flops, hold repair with one corner per session, and the port skew
limit of 30 ps at the port registers.
