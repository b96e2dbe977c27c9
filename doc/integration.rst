=================
Integration notes
=================

The decoder carries two ``affine_mc`` units, one per pipeline. Each is a hard block with its
own AXI4 read master toward the frame-buffer fabric, its own AXI4-Lite slave for software and
its own command and prediction links. This note lists what the surrounding design must provide.

Clocks and resets
=================

``clk`` is the 1.0 GHz core clock. The AXI4-Lite master runs on the 500 MHz clock divided from
the same source. The block does not receive that clock. It receives ``clk_csr_en`` from the clock
controller, high in each ``clk`` cycle that ends on a rising edge of the 500 MHz clock, and
makes its own ``clk_csr`` with a clock gate by the west pins. ``clk_csr_en`` is timed as a
core-clock input with 350 ps of outside delay.

``rst_n`` and ``rst_csr_n`` are asserted asynchronously and released inside the block through
two-flop synchronizers. The fabric's read port must be reset together with ``rst_n``, because
a core reset drops the block's read tracking. The AXI4-Lite master must be reset together with
``rst_csr_n``.

Fabric
======

The block issues reads of one or two 32-byte beats on a single ID and expects responses in
order. It keeps up to 64 reads outstanding, and the fabric must accept that many on one ID
without stalling the address channel, since at 128 cycles of latency fewer outstanding reads
cannot carry one beat per cycle. To stream misses at the 8K60 pace, the fabric must return
the first beat of a read within 128 cycles of its address. Longer latency is
correct but slower. The block never addresses a byte outside the configured planes.

Software
========

Software writes the picture size, the pitch and the base addresses of the 16 picture slots while
the unit is idle, for example between pictures. ``STATUS.IDLE`` shows the state. A configuration
write while busy answers SLVERR and changes nothing, so software can retry it. Every configuration
write invalidates the tile cache, except a ``CONTROL`` write that does not set ``FLUSH``. A read
error is reported in ``STATUS.READ_ERROR`` with the failing address and does not stop prediction.

Port budgets
============

Port delays count from the mean clock arrival at the block's registers.

==============================  =========  ==========  ====================================
Ports                           Input      Output      Neighbour
==============================  =========  ==========  ====================================
``cmd_*``                       350 ps     350 ps      motion-vector stage, west
``clk_csr_en``                  350 ps                 clock controller, west
``pred_*``                      400 ps     400 ps      reconstruction, east
``mem_*``                       500 ps     550 ps      frame-buffer fabric, north
``csr_*`` (on ``clk_csr``)      900 ps     900 ps      configuration bus, west
resets, test                    500 ps     500 ps      west and south
all ports in scan shift         2 ns       2 ns        tester, 100 MHz
==============================  =========  ==========  ====================================

Power
=====

The block's supplies enter on M9 pins of a mesh on M8 and M9. Its own static drop is held to
2.5% of the supply per rail at the slow corner. The chip grid adds its own drop in series, so
the chip's budget must leave 2.5% to the block. Each SRAM is taken at 3 mW at 1 GHz.

Test
====

In ``test_mode`` every clock gate is open and both reset synchronizers pass their port through.
Sixteen scan chains run from ``scan_in`` to ``scan_out`` at 100 MHz with ``scan_en`` high.

Hand-off views
==============

``make views`` writes the views of the frozen design into ``build/flow/views`` and ``make
eco-views`` those of the kit-update ECO into ``build/flow_eco/views``: the GDS, an abstract LEF,
a Liberty timing view for each corner (slow, typical and fast), the netlist, the SPEF and the SDC of
both modes. Each Liberty view is written in a session with its corner alone, from the
functional SDC without its driving cells, so that a top level reads the block's own clock
latency and hold margin. The ECO's views come from its SPEF, extracted with the kit update's
rules. After the kit update, integrate the ECO's views.

Kit update
==========

The kit update bans every cell of the weakest drive and every AOI or OAI gate with five or more
inputs, and raises the unit wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The block
takes it by ECO on its frozen routed database (``eco/README.rst``): 126 five-input AOI221 gates
became an AO22 and a NOR2 each, their nets were routed again, and 94 cells moved to SLVT to
keep setup at SS under the new capacitance. Ports, pins, pin order, the outline and the macros
stay as they were, and the port budgets above are unchanged.
