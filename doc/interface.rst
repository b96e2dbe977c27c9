=====================
Ports and registers
=====================

This document gives what is seen at the ports and registers of ``affine_mc``, with enough detail
to verify the unit from it. The arithmetic of the prediction is in the specification, under
Prediction arithmetic. Every valid/ready port follows the AXI rules: a transfer happens at a
rising edge of its clock where valid and ready are both high, and a valid, once high, stays
high with its payload unchanged until that transfer.

Ports
=====

Commands
--------

On ``clk``, west edge, budget 350 ps each way.

=================  =====  ====  ============================================================
Port               Dir    Bits  Meaning
=================  =====  ====  ============================================================
``cmd_valid``      in     1     a command is offered
``cmd_ready``      out    1     the unit takes it
``cmd_x``          in     13    luma x of the CU's top-left sample, a multiple of 4
``cmd_y``          in     13    luma y, a multiple of 4
``cmd_log2w``      in     3     log2 of the CU width, 3 to 7
``cmd_log2h``      in     3     log2 of the CU height, 3 to 7
``cmd_dir``        in     2     01 list 0, 10 list 1, 11 both; 00 is taken as 01
``cmd_six_param``  in     1     six-parameter model, else four-parameter
``cmd_ref_l0``     in     4     picture slot of list 0
``cmd_ref_l1``     in     4     picture slot of list 1
``cmd_cpmv_l0``    in     108   CPMVs of list 0, three 18-bit x/y pairs at 1/16 sample
``cmd_cpmv_l1``    in     108   CPMVs of list 1
``cmd_bcw_idx``    in     3     BCW index, used with bi-prediction only
``cmd_prof_l0``    in     1     apply PROF to list 0
``cmd_prof_l1``    in     1     apply PROF to list 1
=================  =====  ====  ============================================================

A CU must lie inside the picture. The unit holds ``cmd_ready`` low during a core reset and in
the cycle that carries out a configuration change.

Prediction
----------

On ``clk``, east edge, budget 400 ps each way.

==============  =====  ====  ===============================================================
Port            Dir    Bits  Meaning
==============  =====  ====  ===============================================================
``pred_valid``  out    1     a beat is offered
``pred_ready``  in     1     reconstruction takes it
``pred_data``   out    160   sixteen 10-bit samples of one 4x4 block, sample ``k`` (raster
                             order) in bits ``10k+9 : 10k``
``pred_comp``   out    2     0 luma, 1 Cb, 2 Cr
``pred_last``   out    1     last beat of the CU
==============  =====  ====  ===============================================================

Each CU gives six beats per 8x8 group, beats in the order Y0, Y1, Y2, Y3, Cb, Cr (Y in Z
order). Groups leave in vertical strips 32 luma samples wide (the CU's width where it is
narrower), strips left to right, group rows top to bottom inside a strip and groups left to
right inside a row, as the specification's Operation section gives with an example. CUs leave
in the order of their commands.

Reference reads
---------------

An AXI4 read master on ``clk``, north edge, budget 550 ps on outputs and 500 ps on inputs. It
uses one ID, so the fabric returns responses in order and never interleaves them. The fabric
must answer a read within 128 cycles for the stated throughput with misses.

================  =====  ====  ==========================================================
Port              Dir    Bits  Meaning
================  =====  ====  ==========================================================
``mem_arvalid``   out    1     address valid
``mem_arready``   in     1     address accepted
``mem_araddr``    out    40    byte address, 32-byte aligned
``mem_arlen``     out    8     0 or 1 (one or two beats)
``mem_arsize``    out    3     always 5 (32 bytes)
``mem_arburst``   out    2     always 01 (INCR)
``mem_rvalid``    in     1     read data valid
``mem_rready``    out    1     read data accepted
``mem_rdata``     in     256   data, byte ``n`` of the beat in bits ``8n+7 : 8n``
``mem_rresp``     in     2     00 or 01 good; 10 or 11 error
``mem_rlast``     in     1     last beat of a burst
================  =====  ====  ==========================================================

Configuration
-------------

An AXI4-Lite slave on ``clk_csr`` (500 MHz), west edge, budget 900 ps each way. Addresses are
12 bits, data 32 bits; there is no ``prot``. ``wstrb`` enables bytes. The slave handles one
transfer at a time, reads and writes alternating when both wait. It holds each transfer for
three ``clk_csr`` cycles after taking it, before the register file carries it out.

===============  =====  ====  ===============================================================
Port             Dir    Bits  Meaning
===============  =====  ====  ===============================================================
``csr_awvalid``  in     1
``csr_awready``  out    1
``csr_awaddr``   in     12
``csr_wvalid``   in     1
``csr_wready``   out    1
``csr_wdata``    in     32
``csr_wstrb``    in     4
``csr_bvalid``   out    1
``csr_bready``   in     1
``csr_bresp``    out    2     00 OKAY, 10 SLVERR
``csr_arvalid``  in     1
``csr_arready``  out    1
``csr_araddr``   in     12
``csr_rvalid``   out    1
``csr_rready``   in     1
``csr_rdata``    out    32
``csr_rresp``    out    2     00 OKAY, 10 SLVERR
===============  =====  ====  ===============================================================

Clocks, resets and test
-----------------------

===============  =====  ====  ================================================================
Port             Dir    Bits  Meaning
===============  =====  ====  ================================================================
``clk``          in     1     core clock, 1.0 GHz
``clk_csr_en``   in     1     high in each ``clk`` cycle that ends on an edge of the 500 MHz
                              AXI4-Lite clock; a ``clk`` input with a 350 ps budget
``rst_n``        in     1     core reset, low active, asserted asynchronously
``rst_csr_n``    in     1     AXI4-Lite reset, low active, asserted asynchronously
``test_mode``    in     1     scan test; bypasses the reset synchronizers, opens clock gates
``scan_en``      in     1     scan shift
``scan_in``      in     16    chain inputs
``scan_out``     out    16    chain outputs
===============  =====  ====  ================================================================

Registers
=========

Offsets are byte addresses on the AXI4-Lite port. Reads of write-only bits return 0. Bits outside
the listed fields read 0 and ignore writes. An address not listed, or not a multiple of 4, answers
SLVERR with read data 0 and changes nothing. A core reset returns every register to its reset
value; an AXI4-Lite reset changes none.

==========  ==================  ======  =====  ===========================================
Offset      Register            Access  Reset  Fields
==========  ==================  ======  =====  ===========================================
0x000       ``ID``              RO      see    0x534D4301
0x004       ``CONTROL``         WO      0      bit 0 ``FLUSH``: invalidate every tile
0x008       ``STATUS``          RO/W1C  0x1    bit 0 ``IDLE`` (RO), bit 1 ``READ_ERROR``
                                               (W1C), bits 3:2 ``READ_RESP`` of the first
                                               error (RO)
0x00C       ``ERROR_ADDR_LO``   RO      0      ``mem_araddr[31:0]`` of the first failing
                                               burst
0x010       ``ERROR_ADDR_HI``   RO      0      bits 7:0 ``mem_araddr[39:32]``
0x014       ``PICTURE_SIZE``    RW      0      bits 12:0 width, bits 28:16 height, in luma
                                               samples
0x018       ``PITCH``           RW      0      bits 19:6 row pitch in bytes, of both planes
0x020       ``HIT_COUNT``       RO      0      descriptors whose keys all hit, wrapping,
                                               since the last core reset; a flush or a
                                               configuration change does not clear it
0x024       ``MISS_COUNT``      RO      0      tiles allocated, wrapping, since the last
                                               core reset; a flush or a configuration
                                               change does not clear it
0x100+16n   ``LUMA_BASE_LO``    RW      0      slot ``n`` (0 to 15), bits 31:6 of the luma
                                               plane's byte address
0x104+16n   ``LUMA_BASE_HI``    RW      0      bits 7:0, address bits 39:32
0x108+16n   ``CHROMA_BASE_LO``  RW      0      bits 31:6 of the Cb/Cr plane's address
0x10C+16n   ``CHROMA_BASE_HI``  RW      0      bits 7:0, address bits 39:32
==========  ==================  ======  =====  ===========================================

A write to ``CONTROL``, ``PICTURE_SIZE``, ``PITCH`` or a picture slot is a configuration change. It
is carried out only while the unit is idle, and then marks every tile invalid; otherwise it answers
SLVERR and changes nothing. A write to a read-only register answers SLVERR. A ``CONTROL`` write
flushes only with ``wstrb[0]`` set and ``wdata[0]`` 1. Any other ``CONTROL`` write changes nothing
and answers as a configuration change would. Writing 1 to ``STATUS.READ_ERROR`` clears it, with
``READ_RESP`` and the error address, at any time. ``READ_ERROR``, ``READ_RESP`` and the error
address hold the first error since the bit was last clear.

Where requests meet
===================

=======================================  ====================================================
Case                                     Outcome
=======================================  ====================================================
Configuration write while busy           SLVERR, no change; prediction goes on unchanged
Configuration write and a command in     The write is carried out while ``cmd_ready`` is low;
the same idle cycle                      the command is taken later and sees the new setting
Lookup and a fill on one tile            A key that matches a pending tile is a hit; the
                                         descriptor waits in its queue until the fill ends
Two keys of one window on one tile       Merged into one lookup
Victim wanted but every tile is in use   Lookup stalls until a descriptor releases a tile
Error response in a fill                 The tile fills with the data received and is used;
                                         ``READ_ERROR`` and the address are set
``READ_ERROR`` cleared as a new error    The new error sets it again. An error reaches
arrives                                  ``STATUS`` at most 34 ``clk`` cycles after the
                                         handshake of its beat (18 while the fill's address
                                         engine is free), and a clear carried out within
                                         that time may be ordered either way against it
Register read and write waiting at once  Taken in turn, one transfer at a time
Core reset in mid-traffic                Pipeline, tags, reads and registers are reset; no
                                         port accepts a transfer until the reset has been
                                         released through its synchronizer, except an
                                         AXI4-Lite transfer whose ready was already raised,
                                         which is taken up to ``clk`` edge 3 after the fall
                                         (edge 4 when ``rst_n`` falls close to edge 1) and
                                         answered SLVERR
Core reset while an AXI4-Lite transfer   Answered once with SLVERR (read data 0) as soon as
has been taken and not yet answered      the front end sees the reset; any later answer of
                                         the register file to it is dropped. A transfer
                                         answered before the reset reached the register file
                                         keeps its answer
AXI4-Lite transfer offered during a      Not taken until the core has left reset, then
core reset                               carried out normally
AXI4-Lite reset in mid-traffic           The front end returns to idle and drops a transfer
                                         it has held for less than three ``clk_csr`` cycles;
                                         a write already passed to the register file takes
                                         effect; prediction goes on
=======================================  ====================================================

At a core reset the core ports go quiet as soon as it is asserted, and the AXI4-Lite readies
once the front end has seen it, as the table gives. An AXI4-Lite reset quiets the AXI4-Lite
ports at once. The edges at which registers enter and leave reset are given in the
specification under Clocks, resets and modes. Once both domains
are out of reset, a transfer offered in the first cycle is taken. Each reset must stay asserted
for at least four ``clk`` cycles, so that both domains see it.
