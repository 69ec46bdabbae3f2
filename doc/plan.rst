Begonia-CSC specification
=========================

Begonia-CSC is the motion-blur curve segment culler of a GPU ray-tracing
core. The traversal unit sends it one job a cycle on a 256-bit link. A job
names a cubic Bezier hair segment that is stored in the block's curve banks,
and carries a ray that is already in the curve block's quantized frame. The
block interpolates the segment's control points to the ray's time, projects
them into ray space, culls the padded bounding slab and subdivides the curve
by de Casteljau halving to depth 3. It returns a hit flag, the entry distance
t and the leaf index u of the nearest surviving leaf, together with the job's
tag.

The block is hardened in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as eight
instances of one logic-only tile, ``csc_tile``, under the top level
``begonia_csc``. The top's central band holds the job queue, four curve banks
(16 SRAM macros in all), the bank arbiters, the dispatcher, the crossbar, the
result merge and the AHB-Lite registers. Ports and registers are specified in
the interface description (Begonia-CSC interface). This document gives the
function, the arithmetic, the pipeline, clocking and resets, and the
floorplan with its derivations.

Levels
------

=========  ================  ===========================  ==================
level      module            contents                     planned size
=========  ================  ===========================  ==================
top        ``begonia_csc``   8 tiles, 16 macros, band     18,000 own cells
tile       ``csc_tile``      one layout, 8 instances      25,000 cells
=========  ================  ===========================  ==================

``JOBS_PER_TILE`` in ``csc_pkg`` is the number of subdivision contexts in a
tile, and is set to 3. It may be 2 or 3. One context cannot sustain the locked throughput
(8 x 1 / 14 = 0.57 segments a cycle), so the sizing rule at the first
synthesis chooses between 2 and 3 only, and if the cell count is still off
the plan, the planned size is corrected. The top never overrides it.

The first synthesis of the complete tile (SS, LVT logic) gave 20,058 cells
and 3,004 um2 at 2 contexts, and 21,517 cells and 3,319 um2 at 3. Both lie
below the planned 25,000, and 3 comes nearer, so the tile has 3 contexts and
the planned tile size is corrected to about 21,500 cells. The third context
also raises the loop's capacity from 1.14 to 1.71 jobs a cycle, which leaves
margin for the exactly loaded result link.

Arithmetic
----------

All arithmetic is two's complement integer arithmetic. A right shift by k
with floor rounding is written ``>>> k``. ``sat16(v)`` clamps v to
[-32768, 32767]. Every intermediate value is computed at a width that
cannot overflow, so floor and ``sat16`` are the only places where bits are
lost.

Inputs of one job (field positions in the interface description):

==============  ======  ==================  ==================================
field           bits    format              meaning
==============  ======  ==================  ==================================
time            12      unsigned, Q0.12     shutter time, 0 to 4095/4096
origin o        3 x 16  signed integer      ray origin in the curve frame
rotation R      9 x 14  signed, Q2.12       rows of the ray-space rotation
t_min, t_max    16 each signed integer      t range of the ray
pad             12      unsigned integer    slab padding (configuration)
control point   12 each signed integer      x, y, z, r at open and at close
==============  ======  ==================  ==================================

Interpolation
  For each control point k (0 to 3) and component c in (x, y, z, r), with
  A the value at shutter open and B at close::

      d    = B - A                                  (13 bits)
      P[c] = A + ((d * time) >>> 12)                (12 bits)

  The result lies between A and B inclusive, so it needs no saturation.

Projection
  For each control point, with p = (P[x], P[y], P[z])::

      v[j]    = p[j] - o[j]                          (17 bits), j = 0..2
      Q[i]    = sat16((R[i][0]*v[0] + R[i][1]*v[1] + R[i][2]*v[2]) >>> 12)
      Q[r]    = P[r]                                 (12 bits, unchanged)

  R[i][j] is the field ``rot_ij``. The ray runs along +z from the origin of
  ray space, so it passes through x = 0 and y = 0.

Slab test
  A node is four points (x_k, y_k, z_k, r_k) in ray space. With the minimum
  and maximum of each coordinate over the four points::

      e    = max(r_max, 0) + pad                     (13 bits, unsigned)
      pass = (x_min - e <= 0) and (x_max + e >= 0)
         and (y_min - e <= 0) and (y_max + e >= 0)
         and (z_min - e <= t_max) and (z_max + e >= t_min)
         and (t_min <= t_max)
      t_lo = max(z_min - e, t_min)

  The comparisons are exact (18-bit signed). When a node passes, t_lo lies in
  [t_min, t_max] and fits 16 bits. The last term makes a job with t_min
  greater than t_max pass nothing.

Halving
  A node splits into a left child (u bit 0) and a right child (u bit 1). For
  each component, from the node's points P0 to P3::

      L0 = P0                          R0 = L3
      L1 = (P0 + P1) >>> 1             R1 = (P1 + 2*P2 + P3) >>> 2
      L2 = (P0 + 2*P1 + P2) >>> 2      R2 = (P2 + P3) >>> 1
      L3 = (P0 + 3*P1 + 3*P2 + P3) >>> 3
                                       R3 = P3

  Each output is one weighted sum with one floor, so a child's values lie
  within the range of its parent's, and x, y, z stay 16 bits and r 12 bits.

Traversal
---------

The root is the projected segment, at depth 0 with path 0. The front end
applies the slab test to the root. A root that fails is culled: the job
gives a miss at once and uses no context. A root that passes is pushed on
the stack of a free context.

A subdivision node is one read of a context's stack. The node is halved, and
each child is given depth d + 1 and path ``2*path + bit``. The slab test is
applied to both children.

- A passing child of depth 1 or 2 is pushed. The right child is pushed
  first, so the left child is read first.
- A child of depth 3 is a leaf and is never pushed. A passing leaf is a
  candidate with its t_lo, and u is its path (3 bits, the depth-1 choice in
  the top bit).
- A failing child is dropped.

The job ends when its stack is empty. Its result is:

- hit 1 if any leaf passed, with t and u of the candidate that has the
  smallest t_lo, and of those the smallest u;
- hit 0 otherwise, with t = t_max and u = 0.

The result and the node count do not depend on the order in which nodes
are read, since every passing node is read exactly once. The node count of
a job is 1 for the root plus the number of passing children of depth 1 and
2; a culled root counts 0. A stack of three entries is enough, because
depth-first halving to depth 3 holds at most one waiting sibling at depth 1
and two children at depth 2.

Fills and jobs on one segment
-----------------------------

A segment is three 128-bit words. L1 must send words 0, 1 and 2 of one
segment in consecutive accepted transfers, in that order; other fill
transfers must not come between them. The band keeps a staging register
with the segment address and a valid bit for words 0 and 1:

- word 0 starts a new segment: its address and data are staged and any
  earlier staged words are discarded;
- word 1 is staged if word 0 is staged with the same address, and is
  dropped otherwise;
- word 2 commits the segment if words 0 and 1 are staged with the same
  address, and is dropped otherwise. A commit clears the staging register;
- ``fill_word`` 3 is accepted and dropped, and leaves the staging register
  as it was.

A dropped word is still accepted. Nothing reports it, and the segment in
the bank is unchanged. A compute reset empties the staging register.

A committed segment waits in the commit register until it writes all three
macros of its bank in one cycle, so a job reads either the whole old or the
whole new segment. A job reads its segment at its dispatch edge. The band
guarantees that a job sees every segment committed by a word 2 accepted
before or at the job's own acceptance edge: at dispatch, if the commit
register holds the job's segment address, the commit writes first and the
job waits one cycle. For a word 2 accepted after the job, the job sees the
old or the new segment, wholly, and which one is free.

Bank arbitration follows the design review. A job read wins over a waiting
commit to the same bank, unless the commit has waited four cycles or holds
the job's segment address. In both of those cases the commit writes and the
job waits one cycle, which counts as one bank conflict.

Pipeline
--------

Edges are counted from the edge at which the job is accepted at the west
port (edge 0).

====  =====================================================================
edge  band stage
====  =====================================================================
0     job sampled into the input register
1     job written into the queue at the tail
2     queue read at the head (re-read while the dispatcher stalls)
3     dispatch: tile chosen, bank read launched, dispatch register loaded
4     beat 0 registered in the tile, bank data into the segment register
5-7   beats 1, 2 and 3 registered in the tile
====  =====================================================================

The delivery latency of a job is the number of edges from its acceptance at
the west port to its first beat registered in a tile. It is 4 with no wait,
and at most 7 without bank conflicts. The dispatcher chooses the target
round-robin among enabled tiles that hold a credit and whose port is free,
and can dispatch one job a cycle.

In the tile a job passes through the input buffers (two, one per credit),
the front end (one control point a cycle, four interpolation and nine
projection multipliers, root cull), a subdivision context and the result
register. The subdivision loop has four stages: stack read, halving,
slab test, stack write. A node's passing children are in the stack 4 cycles
after its read, which is the subdivision step. Contexts take turns, with at
most one stack read a cycle. A finishing context has priority for the result
register over a culled root; the front end holds a culled root until the
register is free. A result leaves the tile only while the tile holds a
result credit.

Throughput
----------

==============================  =================================  ========
stage                           capacity (jobs a cycle)            needed
==============================  =================================  ========
job link and queue              1                                  1
tile ports, 4 beats a job       8 x 1/4 = 2                        1
front end, 4 cycles a job       8 x 1/4 = 2                        1
loop, 3 nodes of 4 cycles
and about 2 of entry and exit   8 x 2 / 14 = 1.14                  1
credit loop, 2 credits,
about 12 cycles a round trip    8 x 2 / 12 = 1.33                  1
result merge and link           1                                  1
==============================  =================================  ========

The workload run streams one job a cycle, with ``res_ready`` high and the
banks loaded, over segments that need up to three nodes. The result link is
loaded exactly to its capacity, so it must lose no cycle in steady state,
and the backlog stays in the band's result FIFOs, four entries a tile.

Clocks and resets
-----------------

``clk`` (1.25 ns) drives the band, the 16 macros and the tiles. ``hclk``
(2.5 ns, asynchronous to ``clk``) drives only the AHB-Lite block. In shift
mode both carry the 100 MHz scan clock.

Configuration moves from ``hclk`` to ``clk`` by a four-phase request and
acknowledge handshake. The fabric side keeps the live registers and a
pending bit. When the handshake is idle and the bit is set, the live
registers are copied into the holding register, the bit is cleared and the
request is raised. The compute side loads its shadow registers from the
holding register while it sees the request. The pending bit is set by a
write to CTRL or PAD, by the fabric reset, and is held set while the
synchronized compute reset status shows the compute domain in reset, so the
live registers are sent again after every compute reset.

Counters live in the compute domain. A write of SNAP copies them into a
compute-side holding register, which the same kind of handshake brings to
the fabric-side copy that AHB-Lite reads. Holding registers have no reset,
and their clock gates open only for a load in an idle handshake, never
because of a reset. A reset of either side alone returns both handshakes to
idle.

``rst_n`` is asynchronous. Its assertion forces ``job_ready``,
``fill_ready`` and ``res_valid`` low at once. Its release passes a two-stage
synchronizer and two further flip-flops; the last of these drives every
synchronous reset and every clock gate's reset override in the compute
domain, so an assertion close to a clock edge cannot reach them inside
their setup window. In test mode the synchronized reset follows ``rst_n``
directly. ``hresetn`` is released synchronously to ``hclk`` and is used as a
synchronous reset in the fabric domain.

====================  =====================================================
reset                 minimum length and effect
====================  =====================================================
``rst_n``             16 ``clk`` cycles (20 ns) with both clocks running.
                      Jobs, fills in staging or commit, results, credits,
                      counters and the compute shadow configuration are
                      cleared. The banks and the job queue's macros keep
                      their contents, but the queue is empty. The fabric
                      side keeps working and reads the reset as status.
``hresetn``           4 ``hclk`` cycles. The AHB-Lite registers, the pending
                      bits and the fabric counter copies return to their
                      reset values; the pending bit then sends the reset
                      configuration. The compute side keeps working.
====================  =====================================================

The length of ``rst_n`` covers the four stages to the functional resets,
the clock gates' latch cycle, and three ``hclk`` cycles for the fabric side
to see the compute reset and hold its pending bit. No port accepts a
transfer while the logic behind it is in reset: ``job_ready`` and
``fill_ready`` stay low after ``rst_n`` is released until the compute side
holds a configuration sent after the release, and AHB-Lite answers every
transfer with OKAY and no effect while ``hresetn`` is low. A transfer in the
first cycle after either reset ends is served normally.
