=============================================
Affine motion compensation unit specification
=============================================

The unit ``affine_mc`` builds the inter prediction of affine and subblock coded units for one
pipeline of an 8K H.266 decoder (Main 10, 4:2:0). It takes coded-unit commands from the
motion-vector stage, derives a motion vector for each 4x4 luma subblock, fetches reference
samples through a tile cache backed by AXI4 reads, interpolates, applies prediction refinement
with optical flow (PROF), averages the two directions of bi-prediction and hands 4x4 blocks of
samples to reconstruction. The decoder carries two of these units, one per pipeline.

The unit is one flat level on ASAP7 at 1.0 GHz with nine ``fakeregfile_128x64`` macros. The
ports and registers are specified in full in the interface document; this document explains
how the unit works and gives every rule that its reference model and testbench need.

Operation
=========

A command describes one coded unit (CU) of 8x8 to 128x128 luma samples: its position, size,
prediction direction, reference picture slots, the control-point motion vectors (CPMVs) of
each list, the bi-prediction weight index (BCW) and the PROF enable of each list. The unit
splits the CU into 8x8 groups and visits them in vertical strips 32 luma samples wide (as wide
as the CU where it is narrower), strips from left to right. Inside a strip the group rows go
from top to bottom, and the groups of one row from left to right. A 64x16 CU, for example, has
groups ``(gx, gy)`` with ``gx`` from 0 to 7 and ``gy`` 0 or 1, visited as (0,0) (1,0) (2,0)
(3,0) (0,1) (1,1) (2,1) (3,1) (4,0) (5,0) (6,0) (7,0) (4,1) (5,1) (6,1) (7,1). Each group holds
four 4x4 luma subblocks, visited in Z order (top-left, top-right, bottom-left, bottom-right),
and one 4x4 block of each chroma component.

We visit strips rather than whole rows because of the 16-tile cache. One row of groups across
a bi-predicted 128-wide CU reads from at least 32 tiles, so in raster order every tile has been
replaced before the row below needs it. With uniform motion, a strip row reads from at most
3 tile columns and 2 tile rows per list, 12 tiles with both lists, which stay cached while the
strip moves down.

For every group and direction the unit forms four luma descriptors and one chroma
descriptor. With bi-prediction the two lists alternate per descriptor, so a group produces
the sequence Y0 L0, Y0 L1, Y1 L0, Y1 L1, Y2 L0, Y2 L1, Y3 L0, Y3 L1, C L0, C L1. The output
carries six beats per group in the order Y0, Y1, Y2, Y3, Cb, Cr, each beat one 4x4 block of
final 10-bit samples in raster order. ``pred_last`` marks the Cr beat of the CU's last group,
which is the bottom-right one.

Prediction arithmetic
=====================

All arithmetic follows H.266 clauses 8.5.5 and 8.5.6 for 10-bit 4:2:0 video. Shifts of signed
values are arithmetic. ``Round(v, s)`` is the rounding of motion vectors in H.266 clause
8.5.2.14, ``(v + 2^(s-1) - (v >= 0)) >> s``, so ties go toward zero. ``Clip3(a, b, v)`` limits
``v`` to ``[a, b]``.

Subblock vectors
----------------

A CPMV is an 18-bit signed pair at 1/16 luma sample. In ``cmd_cpmv_lX`` control point ``k``
(0 top-left, 1 top-right, 2 bottom-left) has its x component in bits ``36k+17 : 36k`` and its
y component in bits ``36k+35 : 36k+18``. For each list in use, with ``W = 2^log2w`` and
``H = 2^log2h``:

.. code-block:: text

   dHorX = (mv1x - mv0x) << (7 - log2w)      dHorY = (mv1y - mv0y) << (7 - log2w)
   six-parameter:  dVerX = (mv2x - mv0x) << (7 - log2h)   dVerY = (mv2y - mv0y) << (7 - log2h)
   four-parameter: dVerX = -dHorY                         dVerY = dHorX

The vector of the subblock in column ``i`` and row ``j`` of the CU is taken at its centre
``(4i + 2, 4j + 2)``:

.. code-block:: text

   mvx = Clip3(-2^17, 2^17 - 1, Round((mv0x << 7) + dHorX * (4i + 2) + dVerX * (4j + 2), 7))
   mvy = Clip3(-2^17, 2^17 - 1, Round((mv0y << 7) + dHorY * (4i + 2) + dVerY * (4j + 2), 7))

The intermediate sums stay below 2^30 in magnitude, so 31 signed bits hold them. The chroma
vector of the group in column ``g`` and row ``h`` averages the clipped vectors of its top-left
and bottom-right subblocks, and is in units of 1/32 chroma sample:

.. code-block:: text

   mvCx = Round(mvx(2g, 2h) + mvx(2g + 1, 2h + 1), 1)     (mvCy alike)

PROF offsets
------------

When PROF is enabled for a list, the CU has 16 offset pairs for sample ``(x, y)`` of any of its
subblocks, with ``x, y`` in 0 to 3:

.. code-block:: text

   dx = x * (dHorX << 2) + y * (dVerX << 2) - 6 * (dHorX + dVerX)
   dy = x * (dHorY << 2) + y * (dVerY << 2) - 6 * (dHorY + dVerY)
   offset_x(x, y) = Clip3(-31, 31, Round(dx, 8))
   offset_y(x, y) = Clip3(-31, 31, Round(dy, 8))

The bounds of plus and minus 31 are those of the H.266 reference decoders. Because the
rounding is symmetric about zero, ``offset(3 - x, 3 - y) = -offset(x, y)``, so eight pairs
determine the other eight. Whether PROF is
applied, and the fallback vector of an over-spread affine model, are decided upstream, so the
unit takes ``cmd_prof_l0`` and ``cmd_prof_l1`` and the CPMVs as they come.

Reference samples
-----------------

Reference picture ``s`` (a slot of the picture table) has a luma plane and an interleaved Cb/Cr
plane, both of the picture's width ``PW`` and height ``PH`` in luma samples. A read outside the
plane repeats the nearest edge sample:

.. code-block:: text

   R(x, y)     = luma[Clip3(0, PH - 1, y)][Clip3(0, PW - 1, x)]
   RC(c, x, y) = chroma_c[Clip3(0, PH/2 - 1, y)][Clip3(0, PW/2 - 1, x)]

Luma interpolation
------------------

A subblock at luma position ``(xs, ys)`` with vector ``(mvx, mvy)`` has
``xInt = xs + (mvx >> 4)``, ``xFrac = mvx & 15`` and likewise for y. Its window is the 9x9
block of samples from ``(xInt - 2, yInt - 2)``. The horizontal pass makes 36 values and the
vertical pass 16, with the 6-tap filter ``fL`` of H.266 for affine subblocks:

.. code-block:: text

   h(r, c) = (sum k=0..5 of fL[xFrac][k] * R(xInt + c + k - 2, yInt + r)) >> 2    r = -2..6, c = 0..3
   p(r, c) = (sum k=0..5 of fL[yFrac][k] * h(r + k - 2, c)) >> 6                  r, c = 0..3

=======  ==============================  =======  ==============================
xFrac    fL taps                         xFrac    fL taps
=======  ==============================  =======  ==============================
0        0, 0, 64, 0, 0, 0               8        3, -11, 40, 40, -11, 3
1        1, -3, 63, 4, -2, 1             9        3, -10, 34, 45, -11, 3
2        1, -5, 62, 8, -3, 1             10       3, -10, 31, 47, -9, 2
3        2, -8, 60, 13, -4, 1            11       2, -8, 26, 52, -11, 3
4        3, -10, 58, 17, -5, 1           12       1, -5, 17, 58, -10, 3
5        3, -11, 52, 26, -8, 2           13       1, -4, 13, 60, -8, 2
6        2, -9, 47, 31, -10, 3           14       1, -3, 8, 62, -5, 1
7        3, -11, 45, 34, -10, 3          15       1, -2, 4, 63, -3, 1
=======  ==============================  =======  ==============================

Both passes always run. A zero fraction gives ``h = 16 R`` and ``p = h`` exactly, which is
what H.266 computes for the one-pass and copy cases, so the hardware needs no bypass. The
values ``h`` lie in ``[-5627, 21994]`` and ``p`` in ``[-15122, 31488]``, so 16 signed bits
hold both.

PROF
----

For a list with PROF enabled, the subblock is extended by one sample on each side. Inside,
``e(x, y) = p(y, x)``. On the border ``e`` comes from integer positions rounded to the nearest
sample, ``e(x, y) = R(xInt + (xFrac >> 3) + x, yInt + (yFrac >> 3) + y) << 4`` for ``x`` or ``y``
equal to -1 or 4. The four corners are never used. These samples lie inside the 9x9 window.
Then, for ``x, y`` in 0 to 3:

.. code-block:: text

   gH = (e(x + 1, y) >> 6) - (e(x - 1, y) >> 6)
   gV = (e(x, y + 1) >> 6) - (e(x, y - 1) >> 6)
   dI = Clip3(-8192, 8191, gH * offset_x(x, y) + gV * offset_y(x, y))
   q(y, x) = p(y, x) + dI

Without PROF, ``q = p``. ``q`` needs 17 signed bits.

Chroma interpolation
--------------------

The chroma block of a group at luma position ``(xg, yg)`` sits at ``(xg/2, yg/2)``, has
``xIntC = xg/2 + (mvCx >> 5)`` and ``xFracC = mvCx & 31``, and a 7x7 window from
``(xIntC - 1, yIntC - 1)``. Each component is filtered alike with the 4-tap filter ``fC``:

.. code-block:: text

   hC(r, c) = (sum k=0..3 of fC[xFracC][k] * RC(comp, xIntC + c + k - 1, yIntC + r)) >> 2   r = -1..5
   pC(r, c) = (sum k=0..3 of fC[yFracC][k] * hC(r + k - 1, c)) >> 6                       r, c = 0..3

======  ================  ======  ================  ======  ================  ======  ================
Frac    fC taps           Frac    fC taps           Frac    fC taps           Frac    fC taps
======  ================  ======  ================  ======  ================  ======  ================
0       0, 64, 0, 0       8       -4, 54, 16, -2    16      -4, 36, 36, -4    24      -2, 16, 54, -4
1       -1, 63, 2, 0      9       -5, 53, 18, -2    17      -4, 33, 39, -4    25      -2, 15, 55, -4
2       -2, 62, 4, 0      10      -6, 52, 20, -2    18      -4, 30, 42, -4    26      -2, 14, 56, -4
3       -2, 60, 7, -1     11      -6, 49, 24, -3    19      -4, 29, 44, -5    27      -2, 12, 57, -3
4       -2, 58, 10, -2    12      -6, 46, 28, -4    20      -4, 28, 46, -6    28      -2, 10, 58, -2
5       -3, 57, 12, -2    13      -5, 44, 29, -4    21      -3, 24, 49, -6    29      -1, 7, 60, -2
6       -4, 56, 14, -2    14      -4, 42, 30, -4    22      -2, 20, 52, -6    30      0, 4, 62, -2
7       -4, 55, 15, -2    15      -4, 39, 33, -4    23      -2, 18, 53, -5    31      0, 2, 63, -1
======  ================  ======  ================  ======  ================  ======  ================

Chroma has no PROF, so ``qC = pC``.

Weighting and output
--------------------

A uni-predicted block gives ``Clip3(0, 1023, (q + 8) >> 4)``. A bi-predicted one gives
``Clip3(0, 1023, (w0 * q0 + w1 * q1 + 64) >> 7)`` with ``w1`` from the BCW index and
``w0 = 8 - w1``. With equal weights this equals the H.266 default average
``(q0 + q1 + 16) >> 5``.

=========  ====  ===  ===  ===  ===  ======
BCW index  0     1    2    3    4    5 to 7
=========  ====  ===  ===  ===  ===  ======
w1         4     5    3    10   -2   4
=========  ====  ===  ===  ===  ===  ======

Sample ``k`` of a beat, in raster order ``k = 4 * row + column``, is ``pred_data[10k+9 : 10k]``.
``cmd_dir`` of 01 predicts from list 0, 10 from list 1 and 11 from both; 00 is taken as 01.
The BCW index matters only for bi-prediction.

Reference cache
===============

The cache holds 16 tiles. A tile is 18x16 luma samples and the 9x8 Cb/Cr pairs under them,
so tile column ``tc`` and row ``tr`` cover luma ``x`` in ``18 tc`` to ``18 tc + 17`` and ``y`` in
``16 tr`` to ``16 tr + 15``, and chroma ``x`` in ``9 tc`` to ``9 tc + 8`` and ``y`` in ``8 tr`` to
``8 tr + 7``. A tag is ``{slot, tc, tr}`` (4, 9 and 9 bits) with a state of invalid, pending or
valid. Tiles are keyed after clamping, so every key lies inside the picture.

Lookup
------

Each descriptor's window is clamped to the picture and its corners give up to four keys
(equal keys are merged). A chroma window's corners are taken in chroma coordinates, ``tc =
x / 9`` and ``tr = y / 8``. All keys are compared against the 16 tags in one cycle. A key that
matches a pending or valid tag is a hit. A key that matches nothing allocates a tile, one per
cycle, so a descriptor with ``n`` missing tiles spends ``n + 1`` cycles in lookup.

The victim is the oldest tile in allocation order that is not pending, is named by no
descriptor in either queue or the read stages, and is not matched by the lookup in progress.
If no tile qualifies, lookup stalls until one does. The tile takes the new key in the pending
state and its fill is queued.

The lookup in progress keeps two kinds of tile out of victim choice: those its keys hit when
it entered lookup, and every tile allocated for it since, until the descriptor is in its queue
and pins them. The design gets both from the compare, because an allocated tile carries one of
the descriptor's keys and lookup compares all of them in every cycle. For example, let queued
descriptors name 13 tiles while the next descriptor misses on four keys. Lookup takes the three
free tiles and then waits. When the first of them turns valid it still matches a key, so it
cannot take the fourth key. That key is allocated once a queued descriptor has finished its
reads, and the descriptor enters its queue with all four tiles. A tile taken from the lookup
in progress would miss again in the next cycle, and the tiles could evict one another for as
long as the queues stay blocked.

After lookup a luma descriptor enters the luma queue (48 entries) and a chroma descriptor the
chroma queue (12 entries), each with the mask of its slots. A descriptor leaves its queue in
order, when all its tiles are valid, for its read stage. A luma read never waits for chroma,
nor chroma for luma.

Each tile counts the descriptors that name it in a 6-bit pin count. At most 48 + 12
queued descriptors and the two in the read stages can name one tile, so the count reaches 62
and never wraps. Deeper queues need a wider count.

Memories
--------

Luma words hold six samples in bits 59:0, sample ``n`` in bits ``10n+9 : 10n``. Chroma words
hold three pairs, Cb of pair ``n`` in bits ``20n+9 : 20n`` and Cr in bits ``20n+19 : 20n+10``.
Bits 63:60 are written as zero and never read.

==========================  ======================================  ==========================
Macro                       Contents                                Address of tile row ``r``
==========================  ======================================  ==========================
``u_luma_sram_p{P}_g{G}``   luma rows with ``r mod 2 = P``,         ``8 s + r / 2``
                            word column ``G`` of the tile
``u_chroma_sram_g{G}``      chroma row ``r``, pair word ``G``       ``8 s + r``
==========================  ======================================  ==========================

Word column ``G`` of a tile holds luma samples ``18 tc + 6 G`` to ``18 tc + 6 G + 5``, and
picture word column ``w = x / 6`` lies in macro group ``w mod 3``. A 9-sample row segment
spans at most three adjacent word columns, one in each group, so an even and an odd row
segment are read from six different macros in one cycle. The window's nine rows take five
read cycles, rows ``2k`` and ``2k + 1`` of the window in cycle ``k``. Where clamping maps both
rows of a cycle to one picture row, that row is read once and used twice. A chroma window row
of seven pairs spans at most three pair words, so one row is read per cycle from the three
chroma macros, seven cycles per chroma block.

Fills
-----

The frame buffer holds each sample in a 16-bit container, value in bits 9:0, and bits 15:10 are
ignored. Luma row ``y`` of slot ``s`` starts at ``luma_base[s] + y * pitch``, chroma row ``y`` at
``chroma_base[s] + y * pitch``, with Cb and Cr alternating in 16-bit containers. Bases and pitch
are 64-byte aligned. A tile row is 36 bytes from byte ``36 tc`` of its picture row, for luma and
for chroma alike.

A fill reads the tile's 16 luma rows and 8 chroma rows. Each row is one INCR burst of two
32-byte beats (``arlen`` 1, ``arsize`` 5) from the 32-byte aligned address below its first
byte. The unit clips reads to the picture: rows at or beyond the plane's height are not read,
and a row whose valid bytes (``2 * min(18, PW - 18 tc)`` for luma, ``4 * min(9, PW/2 - 9 tc)``
for chroma) lie in one beat is read as a single beat (``arlen`` 0). A two-beat burst that would
cross a 4 KB boundary is issued as two single beats. Nothing outside the planes is ever
addressed. At most 64 bursts are outstanding. Responses come back in order on one ID.

A tile turns valid when all its beats have been written. A response with an error still fills
the tile with the data received, and sets the sticky error bit and the failing burst's
address in the status registers (the first error after the bit was cleared).

Bandwidth and lookahead
-----------------------

The integration notes allow the fabric 128 cycles from a read's address to its first beat. A
two-beat burst then counts as outstanding for about 130 cycles, so 64 bursts carry 128 beats
per 130 cycles, 0.98 beat per cycle, which is nearly the full rate of the read data channel.
A fill of 48 beats takes about 49 cycles of it. With 32 bursts the channel would be held to
half that rate.

At the 8K60 pace of one unit (two units share 7680 x 4320 x 60 luma samples per second, which
gives 8.04 cycles per subblock and direction) a bi-predicted group takes 64.3 cycles, in which
the channel brings 1.3 fills. The visiting order must keep the fills per group below that on
average. A strip of uniform motion enters a new tile row once every 8 bi-predicted groups (16
luma rows) and then needs 3 tile columns in 2 lists, so it makes 6 fills per 8 groups, 0.75
per group.

The luma queue of 48 descriptors holds 288 cycles of work at 6 cycles per descriptor, and the
chroma queue of 12 holds the chroma of the same six bi-predicted groups. One lookup feeds both
queues in order, so whichever fills first stops the lookahead of both, and the two depths keep
the 4:1 ratio of a bi-predicted group. A lone fill lands about 128 + 49 = 177 cycles after its
request, so it is hidden. The first subblock whose windows reach a new tile row can need four
fills at once (2 tile columns and 2 lists, 96 bursts). The last of them lands about 128 + 4 x
49 = 324 cycles after the first request. The queues start those fills when lookup first
reaches the new row, 288 cycles of work before the reads need them, so most of the wait is
hidden. The 16 tiles bound the lookahead only when queued descriptors pin all of them. In the
miss-streaming run the rate kept improving up to queues of 64 and 16, so at 48 and 12 the
queue depth sets the lookahead, not the tiles.

In the same run, queues of 32 and 8 took 8.53 cycles per subblock and direction, and a deeper
luma queue alone stopped at 8.10, because the chroma queue filled first. The rate with misses
is measured by the testbench's miss-streaming run at 128 cycles of latency.

Configuration changes
---------------------

A write to the picture size, the pitch or the picture table, and a flush, marks every tag
invalid. It is carried out only while the unit is idle, and in that cycle ``cmd_ready`` is
held low, so the change lies between two commands. Otherwise the write completes with SLVERR
and changes nothing. Idle means that every accepted command has delivered its ``pred_last``
beat and no read is outstanding.

Protocol model
--------------

The allocation, pin and fill protocol of the reference cache is checked with two Murphi models
in ``model/``, which ``make model`` runs with rumur. Both are built at the smallest size at which
requests collide: two tiles, three tile keys and at most three descriptors in flight, each
descriptor naming one or two keys.

The message model (``cache_messages.m``) treats the lookup, the tag array, the fill engine, the
fabric, the read stage, the configuration port and the core reset as agents. They exchange
lookup, allocate, evict, request, beat, fill done, release, flush and reset messages, delivered
after any delay and in any order, except that lookups and bursts keep their order and the
fabric returns beats in order. A message that its receiver does not expect in its present state
is an error. One core reset may fall anywhere in a run.

The pipeline model (``cache_pipeline.m``) advances one clock cycle per step. It holds the lookup
register, a luma queue of two entries and a chroma queue of one, a read stage for each, the fill
queue, up to two outstanding bursts and a copy of what each slot holds in the macros. In every
cycle the descriptor offer, ``arready``, ``rvalid`` and both read credits are free inputs.

The pipeline model also records, for the descriptor in lookup, the tiles its keys hit at its
first compare and the tiles allocated for it since. Victim choice excludes both, and an
invariant checks that together they are exactly the tiles its keys match in the present cycle,
which is what the design compares. Two tiles are enough to reach the stalled lookup of the
Lookup section: a queued descriptor pins one tile, and the descriptor in lookup needs two.

Both models check the same four properties. Ownership: no tile is reallocated while it is
pending, named by a descriptor or allocated for the descriptor in lookup, and no key has two
tiles. Data: a read sees only valid tiles
holding its own keys and complete data, and every beat lands in the slot that requested it.
Order: each queue releases its descriptors in the order they entered. Progress: from every
reachable state the work can drain (a liveness property), and no state stops all progress
(rumur's deadlock check).

Results
~~~~~~~

The figures come from ``make model`` with rumur 2025.02.02 on two threads. Times are the
verifier's own, and the whole target, with its builds and all variants, took 5 min 36 s.

==================  ==========  ===========  ======  ========
Model               States      Rules fired  Time    Result
==================  ==========  ===========  ======  ========
cache_messages      1,568,642   5,479,215    32 s    no error
cache_pipeline      60,724      2,183,935    48 s    no error
==================  ==========  ===========  ======  ========

The same run builds eleven variants, each with one rule broken by a one-line edit, and
expects each to fail with its own message. This shows that every kind of check can fail.
``pipeline_allocated_victim`` keeps the victim rule as first written, which excluded only the
tiles that the lookup in progress hit at its first compare, and ``messages_lookup_victim``
drops the lookup's exclusion altogether. Each fails within a few thousand states.

=========================  ===============================================  ==========================================
Variant                    Rule broken                                      Failure reported
=========================  ===============================================  ==========================================
messages_pinned_victim     victim may be pinned                             evict of a tile named by a descriptor
messages_lookup_victim     victim may be matched by the lookup              evict of a tile named by a descriptor
messages_early_block       block completes before its release is taken      flush of a pinned tile
messages_fabric_kept       fabric not reset with the core                   beat with no fill outstanding
pipeline_pinned_victim     victim may be pinned                             pinned tiles keep their key
pipeline_allocated_victim  victim may be allocated by the lookup            lookup evicts a tile that it allocated
pipeline_read_unpinned     read stage does not pin                          pinned tiles keep their key
pipeline_queue_overflow    full-queue stall off by one                      queues within their depth
pipeline_invalid_victims   only invalid tiles may be victims                deadlock
pipeline_out_of_order      queue releases its last entry                    descriptor leaves its queue out of order
pipeline_endless_read      read stage never finishes                        liveness property "work drains" violated
=========================  ===============================================  ==========================================

Rules the models fixed
~~~~~~~~~~~~~~~~~~~~~~

The following rules were left open above and are part of the design.

- Lookup also holds a descriptor while the queue it goes to is full. Without this stall the
  pipeline model overflows the chroma queue in four cycles: a chroma descriptor allocates a tile
  and enters the queue, and a second one on the same tile hits while the fill is outstanding.
- Lookup compares every key of its descriptor against the tags in each cycle that it holds the
  descriptor, and allocates one missing key per cycle. The slot mask is taken in the cycle in
  which all keys hit. A tile allocated in one cycle is therefore a hit in the next, and a key
  never gets two tiles.
- A new descriptor enters lookup in the cycle in which the previous one leaves.
- A descriptor in a read stage names its tiles until its last read cycle has been issued. They
  can be victims from the following cycle on.
- A queue head moves to its read stage when that stage was empty and all the head's tiles were
  valid at the start of the cycle. A tile turns valid in the cycle after its last beat is
  written. Neither the queue nor the read stage has a bypass.
- Every allocation queues one fill, issued in allocation order. The fill queue therefore needs
  one entry per tile slot and never stalls lookup.
- A descriptor's tiles are released before its block can leave the unit, so an idle unit holds
  no pin. The first message model let a block complete while its release was still on the way,
  and a flush then found a pinned tile. In the design the release takes effect in the cycle
  after the last read, long before the block reaches the output.
- The fabric's read port is reset with the core. A beat of a burst issued before a core reset
  otherwise reaches a fill engine that no longer expects it, or lands in a tile allocated
  after the reset.
- A descriptor names at most four tiles, fewer than the cache holds. Lookup can then always
  finish once the queues drain, because no descriptor in a queue or read stage waits for
  lookup.
- After a core reset the allocation order is slot order. A flush leaves the order as it is.
- ``HIT_COUNT`` counts a descriptor whose keys all hit at its first compare in lookup.

Both variants stop at the same trace. A queued descriptor pins one tile, the next descriptor
allocates the other tile for its first key, and the fill completes. Without the exclusion the
tile is then valid and unpinned, and lookup takes it for the second key. The first key misses
again in the next cycle, so the two keys evict each other for as long as the queue is
blocked, and every eviction costs a fill.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Keys are chosen freely, so window clamping and key derivation are not modelled. Descriptors
name at most two keys where the design's name up to four. A fill is one burst of two beats,
where the design issues up to 24 bursts and 48 beats, and the pipeline model allows two
outstanding bursts where the design allows 64. The design's list of tiles in flight, which
only holds issue, is not modelled. Read stages take two
cycles instead of five (luma) and seven (chroma), and the interpolators' buffers are replaced by
free credit inputs. The message model has one queue and one read stage. The pipeline model has
no reset and no flush, since a flush is accepted only while the unit is idle, which the message
model covers. The register port's handshake and ``HIT_COUNT`` are not modelled.

Clocks, resets and modes
========================

``clk`` is the 1.0 GHz core clock. ``clk_csr_en`` is high in each ``clk`` cycle that ends on a
rising edge of the 500 MHz AXI4-Lite clock. A ``clock_gate`` on ``clk`` enabled by it makes
``clk_csr``, a generated clock dividing ``clk`` by two. Both come from one tree, so the two
domains are timed together as synchronous paths of 1 ns and no crossing needs a synchronizer.

``rst_n`` resets the core domain and ``rst_csr_n`` the AXI4-Lite domain. Each is asserted
asynchronously into a two-flop ``reset_sync`` in its own domain, which clears at once and
releases on a clock edge. Its output only holds the domain's ports quiet. Plain flops follow
it, two on ``clk_csr`` and three on ``clk``, and only they reset registers or reach the other
domain. On ``clk_csr`` the second resets the registers. On ``clk`` the second resets the
registers, the register file takes the OR of the second and the third, and the AXI4-Lite front
end also reads the first (see below). Assertion then also arrives on a clock edge, so the other
domain samples a clean level and every register of a domain enters reset on the same edge,
except the register file, which enters a core reset one edge after the rest and leaves it with
them. Every register outside ``reset_sync`` has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous one. In ``test_mode`` the synchronizer and the plain flops are
bypassed to the port.

Reset timing is counted in edges of the domain's own clock (``clk`` for ``rst_n``, ``clk_csr``
for ``rst_csr_n``), where edge 1 is the first rising edge after the port changes.

==============================================  ===============  ======================================
Effect                                          Assertion        Release
==============================================  ===============  ======================================
ports listed below go quiet or wake             at once          after edge 4
synchronized reset changes                      after edge 2     after edge 4
first edge with registers in or out of reset    edge 3           edge 5
the same, register file at a core reset         edge 4           edge 5
first transfer taken after an AXI4-Lite reset                    ``clk_csr`` edge 6
first transfer taken after a core reset                          second ``clk_csr`` edge from ``clk``
                                                                 edge 5
==============================================  ===============  ======================================

Both columns move one edge later when the port changes too close to edge 1 for the first flop
to sample it cleanly. A core reset therefore reaches the register file on ``clk`` edge 4 or 5,
and the AXI4-Lite front end at the first ``clk_csr`` edge from then on. An AXI4-Lite reset
reaches the front end on ``clk_csr`` edge 3 or 4, which is ``clk`` edge 5 to 8. A reset held for
the four ``clk`` cycles that the interface asks for is seen by both domains.

A core reset alone flushes the pipeline, invalidates every tag, drops the read tracking and
clears the configuration and the status. It holds ``cmd_ready``, ``mem_arvalid``,
``mem_rready`` and ``pred_valid`` low from the moment ``rst_n`` falls until the registers leave
reset. These four therefore fall between clock edges, and a neighbour that stays out of reset
must take that fall as asynchronous. The fabric's port is reset with it. The idle count follows
the units' own handshakes rather than the gated ports, because the two can differ in the edges
before the registers are reset.

The AXI4-Lite front end accepts no transfer while the register file is in reset. A transfer offered
then waits and is taken normally once the synchronized core reset has been released. A ready
raised on one ``clk_csr`` edge can only fall on the next, two ``clk`` edges later, so the front
end also reads the first plain flop on ``clk``, which falls after edge 1, and raises no ready
from ``clk`` edge 2 on. A ready raised on edge 1 is still taken on edge 3, one edge before the
register file enters reset on edge 4, and no transfer is taken once the reset has reached the
register file. A transfer that the front end has accepted and not yet answered when it sees the core in reset is
interrupted. The front end answers it at once, exactly once, with SLVERR (read data 0). The
register file has lost the request with its own reset, and a request still raised when the core
leaves reset is ignored until the front end has dropped it, so no late answer from the core can
reach this or a later transfer. A transfer that the register file answered before the reset
reached it keeps that answer, even though the reset then clears the register.

An AXI4-Lite reset alone holds ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
``csr_rvalid`` low from its assertion, returns the front end to idle and drops its transfer in
progress. The reset reaches the front end's registers only on ``clk_csr`` edge 3 or 4, and the
master may already be in reset when a transfer is taken, with its address and data no longer
valid. So the front end holds every accepted transfer for three ``clk_csr`` cycles before it
passes it to the register file. A transfer taken on or after the edge that follows the
assertion is therefore always dropped. A write that had already been passed on completes in the
register file, and its response is lost. Prediction continues.

Clock gates
-----------

Each unit has its own ``clock_gate`` on ``clk``, placed near the root. All unit gates close when
the unit is idle and no command, register request or reset is pending. ``cmd_valid`` opens them
in its own cycle, so the command register is clocked at the edge that accepts the command.
The synchronized core reset also opens them, so a unit behind a closed gate is clocked on every
edge at which the reset acts, from edge 3 on.
The AXI4-Lite front end runs on ``clk_csr`` and the register file on ``clk`` behind its own gate,
opened by a pending register request. Larger register groups inside a unit may have leaf
gates. Every gate is the kit's ICG behind ``clock_gate``, with its test enable on ``test_mode``.

Modes
-----

======  ===========  =========  ==========================================
Mode    test_mode    scan_en    Clocks
======  ===========  =========  ==========================================
func    0            0          ``clk`` 1.0 GHz, ``clk_csr`` 500 MHz
shift   1            1          ``clk`` 100 MHz, every gate forced open
======  ===========  =========  ==========================================

Pipeline
========

=================  =========================================================================
Unit               Function
=================  =========================================================================
``cmd_if``         command register and two-entry skid buffer
``affine_mv``      model parameters, subblock and chroma vectors, PROF offsets, descriptors
``ref_fetch``      window and clamp, keys, tags, allocation, queues, read scheduling, AXI
                   read master, fill packer
``luma_align``     six macro words into two 9-sample rows, with edge replication
``luma_interp``    horizontal lanes (``LUMA_H_LANES``), 9x4 buffer, four vertical lanes, PROF
                   border
``chroma_align``   three macro words into 7 Cb and 7 Cr samples
``chroma_interp``  4-tap horizontal and vertical passes, both components
``prof``           gradients, correction and clipping, four samples per cycle
``bipred_avg``     list-0 store, BCW or uni rounding, clip, beat order, output buffer
``csr``            AXI4-Lite front end on ``clk_csr``, register file on ``clk``
=================  =========================================================================

Unit interfaces
---------------

Every stream between units is valid/ready unless stated. The types are in ``affine_mc_pkg``.

======================================  ======================  =========================================
From, to                                Type                    Rule
======================================  ======================  =========================================
``cmd_if`` to ``affine_mv``             ``command_t``           valid/ready
``affine_mv`` to ``ref_fetch``          ``descriptor_t``        valid/ready, group order as above
``affine_mv`` to ``prof``               ``prof_offsets_t``      valid/ready, one per CU, before the CU's
                                                                first descriptor
``ref_fetch`` to ``luma_align``         ``luma_read_t``         valid only, aligned with the macros'
                                                                read data
``luma_align`` to ``luma_interp``       ``luma_rows_t``         valid only, one cycle after the read data
``luma_interp`` to ``ref_fetch``        credit                  ``luma_credit`` high: ``ref_fetch`` may
                                                                issue a luma read cycle
``luma_interp`` to ``prof``             ``luma_pred_row_t``     valid/ready, rows 0 to 3 with their
                                                                PROF border samples
``prof`` to ``bipred_avg``              ``luma_quad_t``         valid/ready, rows 0 to 3 in order
``ref_fetch`` to ``chroma_align``       ``chroma_read_t``       valid only, aligned with read data
``chroma_align`` to ``chroma_interp``   ``chroma_row_t``        valid only
``chroma_interp`` to ``ref_fetch``      credit                  ``chroma_credit`` high: ``ref_fetch`` may
                                                                issue a chroma read cycle
``chroma_interp`` to ``bipred_avg``     ``chroma_quad_t``       valid/ready, Cb rows 0 to 3 then Cr
``csr`` to units                        ``picture_config_t``,   static between commands
                                        bases
======================================  ======================  =========================================

Read issue to the receiving unit's input buffer takes at most four cycles: the macro read, the
capture register of the align unit, its alignment stage and the input register of the
interpolator. The reader samples the credit one cycle before it enables the macros, so up to
five read cycles can be in flight against one credit. The chroma interpolator therefore holds
its credit high only while its buffer has room for five more read cycles. The luma interpolator
counts the reads granted in the last four credit cycles as still on their way, and holds its
credit high while its buffer of eight has room for those and one more. Both keep the buffers
from overflowing without a ready signal through the macros. The chroma interpolator filters Cb before Cr,
so its Cr row buffer holds eleven rows, because with eight a half-read block can fill it and
hold the credit low for good.

A luma read cycle carries the window rows ``2k`` and ``2k + 1``. ``row_parity[n]`` names the
bank (P) that row ``n`` of the cycle comes from, which is the same for both rows where
clamping repeats a row. ``row_valid`` is 01 in the fifth cycle. The horizontal placement
``select`` holds ``first_group``, the macro group of the first word column read (``w0 mod 3``,
where ``w0`` is the word column of the window's first clamped sample), ``offset``, the window's
first unclamped sample position less ``6 w0`` (saturated below at -9), and ``limit``, the last
picture sample less ``6 w0`` (saturated above at 17). Window sample ``i`` is then at linear
position ``Clip3(0, limit, offset + i)`` of the concatenated words, word ``position / 6`` in
group ``(first_group + position / 6) mod 3``, sample ``position mod 6``. Chroma uses the same
rule with pairs of three to a word. ``first`` and ``last`` mark the first and last read cycle
of a descriptor.

Where a window lies wholly right of the picture, ``offset`` is sent equal to ``limit``, which
selects the same samples. The picture's width and height are even (H.266 makes them multiples
of 8), so the chroma limits follow from the luma ones.

The descriptor's ``x_int`` and ``y_int`` are ``xInt`` and ``yInt`` (``xIntC`` and ``yIntC`` for
chroma). ``cu_last`` marks the last luma descriptor and the last chroma descriptor of a CU.
``prof`` takes the next ``prof_offsets_t`` entry with each CU's first luma row and releases it
after the last row of the block marked ``cu_last``. It corrects row ``r`` once row ``r + 1`` has
arrived, since the vertical gradient needs it, and row 3 with the bottom border.

Floorplan and clocking
======================

The block is one flat rectangle. The nine macros stand in a row along the north edge, where the
reference reads leave for the fabric, with the six luma macros west of the ``mem_`` pins and the
three chroma macros east of them. Commands, registers, clocks and resets enter on the west edge,
prediction leaves on the east edge and the test ports sit on the south edge. The floorplan
script places the macros, the pins, the tap cells and the unit clock gates by query. The placer
then places the standard cells with no regions or fences. Each figure below names its run as
listed in the Runs document. Run place-7 is the placement of commit 21745ce, and cts-4 is the
clock tree built on it with the flow of commit 5f3a7af.

Outline
-------

The outline was sized at RTL freeze for the standard cells of the synthesized netlist and the
nine macros at 53% utilization, 1.6 times as wide as it is high. Its height is rounded to whole
rows of 0.27 um, and its width to steps of 0.432 um. A step is 8 placement sites and 9 M5
tracks, so the core edges lie on both grids. The die was then fixed 2.16 um larger than the
core on every side. For place-7, the placement of the frozen RTL, the sizes worked out as
follows.

======================================  ===============================================
Quantity                                place-7
======================================  ===============================================
standard-cell area, synthesized         18,102.2 um2
macro area, 9 x 8.36 x 33.6 um          2,528.1 um2
core area at 53%                        20,630.3 / 0.53 = 38,925 um2
height, square root of area / 1.6       155.97 um, rounded to 578 rows, 156.060 um
width, area / height                    249.42 um, rounded to 577 steps, 249.264 um
aspect ratio                            1.597 : 1
utilization of the rounded core         53.03%
die                                     253.584 x 160.380 um
======================================  ===============================================

The die is frozen from then on. The deeper fetch queues of commit 0f87251 (see RTL freeze in
the README) raised the synthesized cells to 18,807.5 um2, which would fill the frozen core to
54.85%. The core was therefore widened into the die's margin, which holds only the pins. It
now comes within 0.432 um (one step) of the west and east edges and within 0.81 um (three
rows) of the north and south edges. Both margins keep the core edges on the site, row, M2 and
M5 grids, and the M2 tracks, which repeat every row from the die origin, keep their place in
every row.

======================================  ===============================================
Quantity                                place-10
======================================  ===============================================
standard-cell area, synthesized         18,807.5 um2
macro area                              2,528.1 um2
core                                    252.720 x 158.760 um, 585 steps and 588 rows
core area                               40,121.8 um2
utilization                             21,335.6 / 40,121.8 = 53.18%
aspect ratio                            1.592 : 1
die, frozen                             253.584 x 160.380 um
======================================  ===============================================

The CI check of the floorplan holds the utilization within 0.5 points of 53% and the aspect
ratio within 1% of 1.6, and checks the die and the core against the sizes above. The
kit-update ECO works on the frozen database and keeps its outline, macros and pins. After
placement buffers and timing repair, place-7 stood at 56.1%.

Macro row
---------

A ``fakeregfile_128x64`` is 8.36 um wide and 33.6 um high, with every signal pin on M4 along
its left edge and its supply rails on M4 across its width. The row uses this to put the pins of
two macros into one channel. In each luma group the even-row macro (``p0``) is mirrored, so
that its pins face those of the odd-row macro (``p1``) across a channel of 8.64 um. Chroma
``g1`` is mirrored to face ``g2`` in the same way, and ``g0`` faces west into the open space
under the ``mem_`` pins. Macros whose pin edges face away from each other abut.

=========================  ===========  ====================  ==============================
Macro                      Orientation  x (um), place-10      Pins face
=========================  ===========  ====================  ==============================
``u_luma_sram_p0_g0``      MY           11.232 to 19.592      east, luma channel 0
``u_luma_sram_p1_g0``      R0           28.232 to 36.592      west, luma channel 0
``u_luma_sram_p0_g1``      MY           36.592 to 44.952      east, luma channel 1
``u_luma_sram_p1_g1``      R0           53.592 to 61.952      west, luma channel 1
``u_luma_sram_p0_g2``      MY           61.952 to 70.312      east, luma channel 2
``u_luma_sram_p1_g2``      R0           78.952 to 87.312      west, luma channel 2
``u_chroma_sram_g0``       R0           205.176 to 213.536    west, under the pin field
``u_chroma_sram_g1``       MY           213.536 to 221.896    east, chroma channel
``u_chroma_sram_g2``       R0           230.536 to 238.896    west, chroma channel
=========================  ===========  ====================  ==============================

Every macro spans y = 125.952 to 159.552 um in place-10. The row is placed on the highest M4
track position that leaves the macros inside the core, so that their M4 pins lie on the M4
tracks. It therefore sits up to 48 nm below the north edge (18 nm in place-10), where no row
fits.

Along the 252.720 um of the core, the macros take 75.24 um (30%). With the four channels
(34.56 um), 10.8 um of rows between the west edge and the row and 14.256 um between the row and
the east edge, the macro groups take 134.86 um. The east gap keeps every macro where it stood
from the west edge of the narrower core of place-7, so that the M5 straps cross the macros and
channels as they did there (see Power grid). The remaining 117.86 um between ``u_luma_sram_p1_g2`` and
``u_chroma_sram_g0`` hold the ``mem_`` pins, 2.16 um clear of the macros on both sides. The
row is 33.6 um high, 21% of the core height, and leaves 125.1 um below it to standard cells.

A channel serves the pins of two macros. With the write masks tied high and bits 63:60 left
out, each macro has 137 signal nets (14 address, 2 enable, 60 write data, 60 read data and the
clock), so about 270 nets leave each channel. Across 8.64 um the vertical routing layers hold
240 M3, 180 M5 and 135 M7 tracks. The macros block M1 to M4 only, so their nets can also climb
over the macros on M5 to M7. Rows stop 1.08 um from every macro. A soft blockage covers each of
the four facing channels from the north edge down to 2.7 um below the macros, so that the
placer keeps logic out of the channels and their mouths and only repair buffers go there.

Pins
----

The pins are placed by edge, on M4 on the west and east edges and on M5 on the north and south
edges, at least two tracks (0.096 um) apart. The ``mem_`` pins are held to the field between the
luma and chroma groups (x = 89.47 to 203.02 um in place-10). At that spacing the pin field is
27% full and the west edge 23%.

=====  =====  ====  =================================================================
Edge   Layer  Pins  Ports
=====  =====  ====  =================================================================
west   M4     376   ``cmd_*`` (266), ``csr_*`` (106), ``clk``, ``clk_csr_en``, ``rst_n``,
                    ``rst_csr_n``
north  M5     316   ``mem_*``, in the pin field only
east   M4     165   ``pred_*``
south  M5     34    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ====  =================================================================

The scan stitching later moves each ``scan_in`` and ``scan_out`` pin below its own chain (see
Scan chains). Every port but ``clk`` gets a buffer of its own beside its pin at global
placement.

Power grid
----------

The supplies enter on M9 pins of an M8 and M9 mesh and come down through straps on M7, M6
and M5 to rails on M1 and M2 along every row. The M5 straps also run over the macros, where
they meet the macros' M4 rails. Each layer carries one VDD and one VSS strap per pitch.

=====  ==========  ========  ========  ==============  =====================
Layer  Direction   Width um  Pitch um  Straps per net  Signal tracks taken
=====  ==========  ========  ========  ==============  =====================
M1     rails       0.018     0.54      on row edges    not a signal layer
M2     rails       0.018     0.54      on row edges    1 of 7 a row (14%)
M5     vertical    0.12      5.4       47              376 of 5,193 (7.2%)
M6     horizontal  0.288     5.4       30              348 of 2,438 (14.3%)
M7     vertical    0.544     10.8      24              460 of 3,895 (11.8%)
M8     horizontal  1.6       21.6      8               supply only
M9     vertical    1.6       21.6      12, with pins   supply only
=====  ==========  ========  ========  ==============  =====================

A track counts as taken when a wire of minimum width on it would come closer to a strap than
the layer's minimum spacing, counted over the whole core. M3 and M4 carry no straps, and the
strap widths are values from each layer's width table in the kit. The M5 pitch of 5.4 um plus
the 0.312 um of a strap pair is less than the macro width of 8.36 um, so a whole pair of M5
straps crosses every macro wherever it sits. The pitch then doubles on M7 (10.8 um) and again
on the M8 and M9 mesh (21.6 um). The M8 offset of 3.6 um puts a VDD strap and a VSS strap
along the top of the macro row, whose channel rows and macro clock buffers lie farthest from the
other straps. The strap counts are those of the power grid of place-10, and the tracks taken
were counted on the narrower core of place-7.

The grid builder's default via arrays on V6 to V8 break the kit's cut spacing, so the script
sets the cut pitch: 0.078 um on V6 and V7 (the V7 cut of 0.032 um plus its spacing of 0.046 um)
and 0.114 um on V8, whose rule needs 0.097 um. The platform's RC settings give M8 and M9 no
resistance, which stops the drop analysis, so every stage sets them to the kit's extraction
values (0.0084 and 0.0089 ohm per um).

The static drop must stay within 2.5% of the supply per rail (15.75 mV at 0.63 V), with each
SRAM taken at 3 mW (27 mW, 43 mA for the nine). No run has reached the drop analysis yet, so
the grid has been checked for connection only. ``check_power_grid`` finds every shape of VDD
and VSS connected in place-7, and the script stops on any supply pin without a net.

Placement
---------

Tap cells go in every row at most 25 um apart, with end caps at the row ends (2,289 taps and
2,704 end caps in place-7). Global placement aims at a density of 60% and is routability
driven, and in ``make place`` also timing driven. The placer is given no regions, so each unit
settles where its connections pull it. In place-7 the units landed as follows.

=====================  ========  ================  ==============================================
Unit                   Cells     Centre x, y (um)  Where
=====================  ========  ================  ==============================================
``u_cmd_if``           2,353     16, 70            by the command pins, west
``u_csr``              7,411     25, 105           by the AXI4-Lite pins, west
``u_affine_mv``        9,753     34, 28            south-west
``u_ref_fetch``        23,648    80, 62            west of centre, below the luma alignment
``u_luma_align``       4,848     77, 116           directly below the luma channels
``u_luma_interp``      32,428    141, 97           centre, east of the alignment
``u_chroma_align``     2,005     192, 132          directly below the chroma macros
``u_chroma_interp``    19,938    210, 101          east, below the chroma macros
``u_prof``             13,216    146, 16           along the south edge
``u_bipred_avg``       13,017    217, 41           south-east, toward the prediction pins
=====================  ========  ================  ==============================================

The centres are weighted by cell area, from the object list of the placement stage. A further
11,384 cells of the top level, most of them repair and port buffers, spread over the core.

Routing layers
--------------

Signals route on M2 to M7 and the clock on M4 to M7, in global and detailed routing alike, and
global routing keeps 25% of each layer's capacity in reserve. M8 and M9 carry the supply mesh
only, so M7 is the top routing layer and M9 the top supply layer of the sign-off limits.
After detailed routing every free site is filled with a decap or filler cell, so that the
wells and rails run unbroken between the taps.

Clock tree
----------

``clk`` enters on the west edge near the middle of its height. The ten unit clock gates and the
``clk_csr`` gate are placed in the eleven rows nearest to the clock pin, 1.08 um inside the
core edge, and fixed there. Each gate drives the tree of its unit, so that an idle unit stops
the whole of its tree and only the short trunk to the gates still toggles. The gate enables
come from ``cmd_valid`` and from logic at the root in the same cycle, so the gates cannot move
out to their units. Moved to the middle of their registers (cts-2), every gate got its clock
about 350 ps before the registers that compute its enable and failed its gating check, the
worst by 518 ps.

The clock tree stage builds on this in four steps.

1. Every top-level gate becomes an ``ICGx4``. The ``ICGx1`` of the RTL drove the first buffer
   of its tree with a 290 ps edge (cts-3).
2. The macros' ``rclk`` and ``wclk`` pins leave the clock net, and the tree is built with a
   ``BUFx12f`` root and ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers. The builder balances the
   gated trees with delay buffers ahead of the smaller ones (57 in cts-4).
3. The builder finds no sinks behind the csr gate, whose output carries the generated
   ``clk_csr``, and pads its input as if the tree were empty. As many delay buffers ahead of
   the gate are removed as bring ``clk_csr`` back to the mean latency of ``clk``. In cts-4
   ``clk_csr`` came out 207.7 ps late, and 12 of the 23 buffers were removed.
4. Each macro gets a ``BUFx12f`` beside its clock pins, driving ``rclk`` and ``wclk``. It is
   fed from the net one level above the leaf that clocks the flop nearest to the macro, so it
   takes the place of a leaf. In cts-3 the pins hung directly on leaves and arrived up to
   285 ps after the flops.

Clock wires are estimated on M5 until routing. The table gives cts-4 on its final database
(after hold repair, placement parasitics), from the clock report of each corner.

==========================================  ================  ================
Figure, cts-4                               SS                FF
==========================================  ================  ================
``clk`` sinks, macros included (19,247)     349.6 to 437.5    207.2 to 274.0
``clk`` mean latency                        366.0             220.8
``clk`` skew                                87.9              66.8
``clk`` flops only                          349.6 to 412.7    207.2 to 254.9
``clk_csr`` registers (95)                  372.6 to 378.7    218.4 to 225.5
``clk_csr`` mean latency                    377.3             223.8
SRAM clock pins                             397.2 to 437.5    237.8 to 274.0
port registers (1,220), worst off the mean  21.4              17.1
==========================================  ================  ================

All figures are in ps. Sign-off allows registers on port paths at most 30 ps from the mean.
The SRAM clock pins arrive 31 to 72 ps after the mean at SS. This adds hold margin on the macro
inputs and costs the same amount of setup on their read data.

====================  =========  =============  ===========  ===========
Gated tree            Registers  Buffer levels  SS mean ps   FF mean ps
====================  =========  =============  ===========  ===========
``u_cmd_if``          522        2 to 3         371.4        218.8
``u_affine_mv``       1,209      4 to 5         358.4        216.2
``u_ref_fetch``       4,242      5 to 6         362.5        214.4
``u_luma_align``      742        3 to 4         377.6        223.6
``u_luma_interp``     3,799      4 to 5         364.3        218.3
``u_chroma_align``    419        3 to 4         361.6        222.9
``u_chroma_interp``   2,473      4 to 5         370.7        228.8
``u_prof``            2,213      3 to 4         364.1        222.1
``u_bipred_avg``      2,336      4 to 5         368.3        228.5
register file         1,273      3 to 4         372.5        219.7
``clk_csr``           95         2              377.3        223.8
====================  =========  =============  ===========  ===========

The buffer levels are those of the tree builder's log in cts-4. Eight top-level registers and
the two flops of the core reset synchronizer hang on ``clk`` directly, two buffers deep, at
384 ps (SS).

Timing margins
--------------

Both modes carry the same margins, in ``constraints/func.sdc`` and ``constraints/shift.sdc``.

==============================================  ==========  ==========
Margin                                          Setup       Hold
==============================================  ==========  ==========
clock uncertainty, ``clk`` and ``clk_csr``      30 ps       8 ps
derate of cells and wires                       late 1.05   early 0.95
derate of the SRAM cell delays                  late 1.10   early 0.90
repair margin at placement and clock tree       10 ps       15 ps
repair margin after hold repair and routing     5 ps
==============================================  ==========  ==========

The SRAM has only a typical view, so its delays take the wider derate and any figure that rests
on them is an estimate. The macro inputs need about 50 ps of hold in that view, on top of the
repair margin. Port delays count from the mean clock arrival at the registers of their clock,
which the constraints take from the tree once it is built, so the tree's latency is not
charged to the neighbour's budget. The budgets themselves are listed in the integration
notes (Port budgets).

Setup is repaired at the slow corner and hold at the fast corner, each in a session that loads
only its own corner. With both corners loaded, the generated ``clk_csr`` takes the slow latency
up to its gate at the fast corner too, which showed as an apparent hold miss of 466 ps in
cts-1. In cts-4 hold repair inserted 9,304 buffers (3.0% of cell area) and left +14.7 ps of
hold at FF, +18.0 ps at SS and +10.1 ps of setup at SS.

Scan chains
-----------

Every ``DFFHQN`` flop of the synthesized netlist is replaced at the floorplan by the ``SDFH`` of
the same drive and Vt. Only the four asynchronous flops of the two reset synchronizers stay
without scan. After global placement the scan flops are sorted by x and cut into 16 strips of
equal count. Each chain climbs the west half of its strip and comes down the east half, so it
starts and ends on the south edge, where its ``scan_in`` and ``scan_out`` pins are moved onto
free M5 tracks below the strip. A chain passes ``QN`` to the next ``SI``, so the data inverts
at every flop, which the scan shift simulation takes into account.

In place-7, 19,329 scan flops form 16 chains of 1,208 or 1,209 flops, which take 12.1 us to
load at the 100 MHz shift clock. The CI check traces every chain from pin to pin and holds the
lengths within one flop of each other. The chains are stitched without regard to the unit
clock trees, so a chain crosses from one gated tree to another many times. Those crossings
cost most of the 9,304 hold buffers of cts-4, on the scan inputs. A stitch that keeps to one
tree at a time would save most of them and has not been tried.

Size
====

The plan estimated about 51,000 instances. The first synthesis of the full RTL counted cells
per unit, and the planned size is corrected here to that count, about 143,000 cells. The table
gives the synthesis of the RTL of commit 21745ce at eight lanes (flow stage ``synth`` of run
place-7, LVT and RVT at the slow corner, before scan flops and placement buffers).

================  ========  =======  ========
Unit              Estimate  Cells    Flops
================  ========  =======  ========
luma_interp       14,000    35,893   3,911
ref_fetch         9,000     26,205   4,245
chroma path       6,000     23,963   2,932
prof              5,000     14,547   2,259
bipred_avg        5,000     13,982   2,336
luma_align        4,000     5,758    748
affine_mv         4,000     10,544   1,211
registers         2,000     11,937   1,894
top and gates     2,000     81       14
total             51,000    142,910  19,550
================  ========  =======  ========

Stored state sets most of the difference. About 19,000 flops hold the queues, row buffers,
list-0 store and picture table that the specification asks for, and ASAP7 has no enable flop,
so each held bit also costs its hold multiplexer. Leaf clock gates on the large register
groups would remove most of those multiplexers, an estimated 10,000 cells that no synthesis has
confirmed yet. They need ``test_mode`` at the unit ports and are not in this RTL.

The lane count was set by throughput, not by size, because every setting lies far above the
estimate. Six lanes give exactly six cycles per subblock in steady state, so the start of any
measured stream puts them above the six-cycle goal. Seven lanes measured larger than eight in a
synthesis of the unit alone (36,886 cells against 33,061) and slower in its unit bench (5.14
against 5.0 cycles). Eight
lanes give five cycles per subblock, bound by the five read cycles.

Throughput and latency
======================

The horizontal lanes take the 36 outputs of each subblock as one stream across subblock and
group boundaries, so one luma subblock per direction leaves every ``36 / LUMA_H_LANES`` cycles
on hits, and five read cycles per subblock keep the lanes fed. Chroma takes seven read cycles
per block and direction, within the group's budget.

The hit latency is counted from the clock edge that accepts the command to the first edge at
which ``pred_valid`` is high, for a uni-predicted CU with the unit idle and all its tiles
valid. It is at most 28 cycles.

========================================  ======
Step                                      Cycles
========================================  ======
command register                          1
parameters and first vector               4
window, clamp and keys                    1
tag lookup and hit decision               1
queue and read issue                      1
macro read                                1
capture and alignment                     2
horizontal pass of 9 rows                 6
vertical pass, after the horizontal       3
PROF                                      3
weighting and rounding                    1
output register                           1
total                                     25
========================================  ======

The four cycles of vector derivation are the parameter load, the slot sequencer, the sum
stage and the rounding stage. The sum stage takes each slot's operation from registers, so
that its cycle holds only the 33-bit subblock adder, whose loop through the kept group sum has
to close in one cycle. The stage costs no throughput, because the sequencer still issues one
descriptor per cycle and the next CU's parameters load while the last group's chroma slots
are issued.

The RTL measures 26 cycles in ``test=workload``. The horizontal lanes have two pipeline stages
ahead of the 9x4 buffer, and vertical rows 2 and 3 both wait for the last window row, so prof
takes the last row one cycle later than the budget assumes.
