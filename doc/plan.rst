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

The top's own cells came out above the planned 18,000, because the bus to
the tiles and the hold buffers each took far more than planned. The unit
split was measured on the routed top of commit 07ddcc7
(``flow/begonia_csc/hold_classes.tcl`` and a count by unit name), and the
hold buffers, the clock tree and the total on the routed tops of release
1.0, which is run J of the hold-buffer record (runs, Top 05) with six port
buffers put back before detailed routing, and of release 1.1 (runs, Top 07,
run 14), whose hold repair takes the library's hold-delay cells, aims short
of its margin before routing and pads it on extracted wires after, and
whose late clock branches and memories are fed from further up the tree,
and of release 1.2, release 1.1's top with the ECO's 112 cells added and 10
swept (runs, Top 08):

======================================  =========  ==========  ===========  ===========  ===========
top unit                                planned    07ddcc7     release 1.0  release 1.1  release 1.2
======================================  =========  ==========  ===========  ===========  ===========
crossbar selects and bus to the tiles   5,000      10,186
band data registers                     3,500      in units
job port, queue, dispatcher, credits    1,500      1,381
banks and fill staging                  1,500      3,658
result FIFOs and merge                  3,000      3,968
AHB-Lite, crossings, counters           2,000      2,167
port buffers                                       224
units and port buffers                  16,500     21,584      21,562       21,449       21,545
clock tree                                         487         506          488          488
hold buffers                            1,500      5,492       6,200        1,435        1,441
top total                               18,000     27,563      28,268       23,372       23,474
======================================  =========  ==========  ===========  ===========  ===========

Registers and clock gates count with their unit, and the other logic and
repair buffers with the first named register or macro that they feed.

Arithmetic
----------

All arithmetic is two's complement integer arithmetic. A right shift by k
with floor rounding is written ``>>> k``. ``sat16(v)`` clamps v to
[-32768, 32767]. Every intermediate value is computed at a width that
cannot overflow, so floor and ``sat16`` are the only places where bits are
lost.

Inputs of one job (field positions in the interface description):

==============  =======  ==================  ==================================
field           bits     format              meaning
==============  =======  ==================  ==================================
time            12       unsigned, Q0.12     shutter time, 0 to 4095/4096
origin o        3 x 16   signed integer      ray origin in the curve frame
rotation R      9 x 14   signed, Q2.12       rows of the ray-space rotation
t_min, t_max    16 each  signed integer      t range of the ray
pad             12       unsigned integer    slab padding (configuration)
control point   12 each  signed integer      x, y, z, r at open and at close
==============  =======  ==================  ==================================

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
job waits one cycle, which counts as one bank conflict. A job on a segment
whose word 2 still waits behind the full commit register may wait until
that segment is written, and must if it was accepted at or after that
word 2. Each cycle that it waits is a bank conflict.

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
live registers are sent again after every compute reset. JOB_EN resets to
0, so after power-up no job is accepted until software has written
JOB_EN = 1, which it does after the first fill.

The compute domain counts the jobs in flight, from acceptance at the job
port to the transfer of their results at the result port. Its count follows
the two registered events that also feed the job and result counters, and
a flip-flop behind it holds whether the count is zero. That flip-flop
reaches STATUS[3] (IDLE) through a two-stage synchronizer on ``hclk``.
STATUS[1] is held for two ``hclk`` cycles after each configuration round,
so that the drain procedure of the interface note (section AHB-Lite
registers) can trust IDLE once bit 1 reads 0 (section Crossings).

Counters live in the compute domain. A write of SNAP copies them into a
compute-side holding register, which the same kind of handshake brings to
the fabric-side copy that AHB-Lite reads. Holding registers have no reset,
and their clock gates open only for a load in an idle handshake, never
because of a reset. A reset of either side alone returns both handshakes to
idle.

``rst_n`` is asynchronous. Its assertion clears a two-stage synchronizer
at once, which forces ``job_ready``, ``fill_ready`` and ``res_valid`` low.
These three pins are the only logic that the asynchronous assertion
reaches. Two plain flip-flops behind the synchronizer give the synchronized
reset, which drives every synchronous reset and every clock gate's reset
override in the compute domain, so an assertion close to a clock edge
cannot reach them inside their setup window. Inside the block a job or a
fill word is taken at an edge where its valid and the port's registered
ready are high, and a result leaves where the output register is valid and
``res_ready`` is high. The banks take no commit write while the
synchronized reset is low. In test mode the synchronized reset follows
``rst_n`` directly. ``hresetn`` is released synchronously to ``hclk`` and
is used as a synchronous reset in the fabric domain.

Let E be the edge at which the first flip-flop behind the synchronizer
takes the assertion: the first ``clk`` edge after ``rst_n`` falls, or the
next one if the fall lands in its setup window. The synchronized reset is
low from E + 1 and acts at E + 2, where the registered readies clear. A job
or fill word offered as ``rst_n`` asserts may or may not show as a transfer
at the pin, and the block can take it inside at any edge up to E + 1:

- A job taken at E - 1 or later is never dispatched, gives no result and
  shows in no snapshot of the counters. On an idle block it holds the idle
  flip-flop at 0 until E + 2.
- A fill word taken at E or later writes no bank, since the last bank write
  is at E + 1. A word 2 taken at E - 1 commits its segment whole at E + 1 or
  is dropped whole, and which one is free.

====================  =====================================================
reset                 minimum length and effect
====================  =====================================================
``rst_n``             16 ``clk`` cycles (20 ns at 800 MHz, 17.8 ns at
                      900 MHz) with both clocks running.
                      Jobs, fills in staging or commit, results, credits,
                      counters, the jobs in flight and the compute shadow
                      configuration are cleared, and IDLE reads 1. The
                      banks and the job queue's macros keep their
                      contents, but the queue is empty. The fabric side
                      keeps working and reads the reset as status.
``hresetn``           4 ``hclk`` cycles. The AHB-Lite registers, the pending
                      bits and the fabric counter copies return to their
                      reset values; the pending bit then sends the reset
                      configuration, whose JOB_EN = 0 stops acceptance
                      within the bound of section Crossings (16 ``clk``
                      cycles at 800 MHz) after the release. The compute
                      side keeps working, and IDLE keeps showing it.
====================  =====================================================

The length of ``rst_n`` covers the four stages to the functional resets,
the clock gates' latch cycle, a crossing and three ``hclk`` cycles for the
fabric side to see the compute reset and hold its pending bit, that is
5 Tclk + B + 3 Thclk (section Crossings): 15.0 ns at
800 MHz and 14.2 ns at 900 MHz. No port accepts a
transfer while the logic behind it is in reset: ``job_ready`` and
``fill_ready`` stay low after ``rst_n`` is released until the compute side
holds a configuration loaded after the release, and AHB-Lite answers every
transfer with OKAY and no effect while ``hresetn`` is low. A transfer in the
first cycle after either reset ends is served normally.

Tile enables
~~~~~~~~~~~~

From release 1.5 the band disables a tile only while the block is drained.
A write to CTRL takes JOB_EN as written and sets every TILE_EN bit that it
writes as 1. It clears a TILE_EN bit that it writes as 0 only if the state
before the write, at the ``hclk`` edge that ends the write's data phase, is
drained:

- JOB_EN, the live ``hclk`` register, is 0.
- The ``config_busy`` input of ``csc_ahb_slave`` is 0. It is the pending
  bit, the request and the acknowledge as seen on ``hclk``, and the
  two-cycle tail behind them, so it is 0 when no configuration round is
  pending, in transfer or in its tail. It is not STATUS[1] as a read in the
  write's data phase would show it, since that bit also carries the write
  itself, which starts a round.
- IDLE (``compute_idle``, the output of its synchronizer) is 1.

Otherwise the bit keeps its value. Every write gets OKAY and starts a
round, as before. Setting a bit is never refused, so a block whose tiles
are all disabled is restarted by a write that sets them, with no job lost.
Only a clear can strand queued jobs, and only a clear is refused. The CTRL
read path shows the register's next state, so a read in the write's data
phase returns the bits as the write kept or took them. A zero-wait slave
answers the write before ``hwdata`` arrives, so a refused clear cannot be
answered with ERROR. It is silent, and the interface gives
the procedure by which software clears tile enables and checks the result
(Begonia-CSC interface, section Clearing tile enables).

The three terms are sampled together at one edge. Section Crossings shows
at both grades that together they give the drained state that ends step 3
of the drain procedure, that ``config_busy`` is 1 from ``hresetn`` until
the round after it has ended, so that a clear right after ``hresetn`` is
refused, and that a clear can be taken during a short window after
``rst_n`` asserts, with its outcome free.

PAD, SNAP, STATUS, the counters, the error responses and every behaviour of
the compute domain are unchanged by this rule.

Floorplan
---------

Every size below follows from the tile's synthesized netlist and the two
memory macros. The flow scripts compute the outlines by query, so a new
netlist moves them without edits. Tile figures come from the first floorplan
at three contexts (the outline record of the tile's floorplan step). The
first tile layout had two contexts and a die of 67.392 x 100.980 um, and the
third context made each side about 6% longer. Figures that still rest on
the two-context layout say so.

Tile outline
~~~~~~~~~~~~

The outline script (``flow/csc_tile/floorplan.tcl``) runs before the
floorplan is made. It takes the netlist area, adds the growth from swapping
every flop for its scan twin, adds 6% for the clock tree, hold buffers and
timing repair, and adds the well taps. The core holds this final cell area at
the locked 62% utilization with a height of 1.5 times its width, and the die
adds a margin of 1.08 um (four rows) around the core. Widths snap to
0.432 um (8 sites, 9 M5 tracks) and heights to 0.54 um (two rows, so that
the mirrored copies at the top share one rail pattern).

The growth of 6% is what the routed tile measured over its scan netlist
(5.8%, from 4,006 to 4,239 um2) once the chains were stitched by clock gate.
At commit 834e328 the outline script gave:

=============================  ===========  ===============================
item                           area (um2)   note
=============================  ===========  ===============================
netlist                        3,556.8      21,234 cells
scan swap                      451.0        6,186 flops
tree and repair, 6%            240.5
taps                           37.2         1,275, estimated
final cell area                4,285.4
core                           6,958.7      67.824 x 102.600 um, 61.6%
die                            7,331.5      69.984 x 104.760 um
=============================  ===========  ===============================

The routed tile of that commit has 4,271.7 um2 of cells, 61.4% of its core
(61.9% with the taps). The outline is the one frozen at RTL freeze, which the
specification's limits hold as a goal of at most 7,332 um2.

All 255 signal ports lie on the south edge on M5. South is the short edge,
and it faces the band in both rows of the top. The pin script
(``flow/csc_tile/pins.tcl``) places the ports west to east in the order of
the data flow (beats, credits, result, ``node_done``, clock and reset,
test) and spreads them evenly over the M5 tracks that the strap columns
leave free, 2 um from each corner. About 1,000 of the edge's 1,400 tracks
are free, four a port.

The tile routes signals on M2 to M6. M1 and M2 carry the rails and M5 and M6
the straps. The supply pins are the M6 straps, which the top joins from M7.

Top die
~~~~~~~

The top's plan script (``flow/begonia_csc/plan.tcl``) reads every size from
the masters in the database. The tiles stand in two rows of four, the north
row in R0 and the south row in MX, so that every port edge faces the band
between the rows. Positions snap to 0.432 um in x and 2.16 um in y, where the
site, row and M3, M4 and M5 tracks meet, so that the memories' M4 pins and
the tiles' M5 pins stand on tracks.

=====================  ==========================================  ============
size                   rule                                        um
=====================  ==========================================  ============
tile pitch             tile width + 10 um, snapped down            79.920
channel between tiles  pitch - tile width                          9.936
tile row               3 pitches + tile width                      309.744
band width needed      from the macros (below)                     285.120
die width              the larger of the two                       309.744
tile row height        tile height, snapped up                     105.840
band height            from the macros (below)                     127.440
die height             2 tile rows + band                          339.120
=====================  ==========================================  ============

The sizes are those of the frozen tile (69.984 x 104.760 um). With three
contexts the tile rows are 24.6 um wider than the band needs, and that width
goes to the band's centre channel, which grows from 14.688 to 39.312 um. The
die is 0.105 mm2, and the tiles cover 56% of it.

Band
~~~~

The band's macros have all their pins on the left edge on M4 and block M1 to
M4. We place them in mirrored pairs so that two pin edges face one logic
channel of 6.048 um. The band's width is the sum of its columns, west to
east:

==============  ===========  =================================================
column          width (um)   contents
==============  ===========  =================================================
queue           23.328       two columns of two ``fakeregfile_64x64`` (8.36 x
                             28 um, MY west and R0 east) around the channel
                             that holds the job input register
banks 0 and 1   3 x 39.744   three pairs of ``fakeram_256x128`` (16.72 x
                             84 um), word w of bank 0 in MY facing word w of
                             bank 1 in R0 across the channel that holds that
                             word's bank select
centre          14.688       dispatcher, dispatch and segment registers, the
                (at least)   bus sources, and the AHB-Lite block at its north
                             end
banks 2 and 3   3 x 39.744   as banks 0 and 1, bank 2 in MY
fill column     8.640        fill staging register
total           285.120
==============  ===========  =================================================

Each column is snapped up to 0.432 um (a RAM pair is 16.72 + 6.048 + 16.72 =
39.488 um, snapped to 39.744 um). Word 0 of every bank stands next to the
centre, so each side's two banks are selected in the channel nearest the
centre and only 384 read bits a side reach the segment register.

The band's height is the RAM row (84 um, snapped up to 84.24 um) and two bus
strips of 21.6 um, one between the RAMs and each tile row. Over the RAMs only
M6 runs east to west, so the strips carry the broadcast bus, the port selects
and the other horizontal wires (Design review, DR-10). The strip height is
the one band size that comes from routing and not from a macro. It was
chosen by global routes at placement (Top floorplan, section Band). The
queue macros stand in the middle of the band's height, two above each other.

Only the band has rows, so no cell lands in a channel between tiles. RAM
and queue channels are held to 45% density at global placement, which leaves
room for the hold buffers at the macro inputs after the clock tree.

Top pins and layers
~~~~~~~~~~~~~~~~~~~

=====  ========================================================  =====  ==========
edge   ports                                                     layer  pins
=====  ========================================================  =====  ==========
west   result link, job link, ``scan_en``, ``test_mode``,        M6     346
       ``scan_in``, ``scan_out``
east   fill port                                                 M6     142
north  AHB-Lite, ``hresetn``, ``hclk``, ``clk``, ``rst_n``       M7     86
=====  ========================================================  =====  ==========

West and east pins lie within the band's height. North pins lie over tiles 1
and 2 and the channel between them, and reach the band across the tiles,
whose layers end at M6. Pins are spread evenly over the tracks that the
straps leave free, at least three tracks a pin.

The top routes signals on M2 to M7. M7 carries signals over the tiles only,
since over the band it holds the memories' supply, except in the band's
northern 4.32 um, where the north pins drop to M6. Power uses M7 to M9 over
the whole die, with M1, M2, M5 and M6 in the band for its cells and memories.

Timing budgets
--------------

Setup and hold uncertainties:

=========  ===========  ==========  =========  =====
clock      period (ps)  setup (ps)  hold (ps)  mode
=========  ===========  ==========  =========  =====
``clk``    1,250        40          10         func
``hclk``   2,500        75          10         func
both       10,000       75          10         shift
=========  ===========  ==========  =========  =====

Cells and wires are derated by 5% each way (0.95 early, 1.05 late). The
queue and bank macros have only a typical Liberty view and take 10% (0.90
and 1.10). Synthesis times with a late derate of 1.10 throughout, which keeps
5% in hand for what placement loses.

The flow repairs hold at three steps, each to its own margin beyond the
uncertainty:

=========================================  ======  ======
step                                       tile    top
=========================================  ======  ======
after the clock tree, placement estimates  -20 ps  -20 ps
on the global routes                       -5 ps   -5 ps
on extracted wires after detailed routing  8 ps    10 ps
=========================================  ======  ======

The first two steps mend only the larger misses, since their estimates err
by a few picoseconds either way, and the last pads hold to its margin. At
the top the last step also adds 25 ps to the hold of the inputs that flat
timing counts from an earlier reference, and holds the band to the tiles'
output budget (section Port budgets). The back end's built-in repairs
after the tree and on the global routes are turned off at both levels.

Port budgets
~~~~~~~~~~~~

A budget is the delay outside the block, counted from the mean clock arrival
at the port registers, so the clock tree's insertion delay is neither charged
to the outside nor given to it. The share left inside is the period less the
budget and the setup uncertainty.

Top ports:

===================================  ====  ========  ======  ================
ports                                dir   outside   inside  set by
===================================  ====  ========  ======  ================
``job_valid``, ``job_data``          in    500       710     requirements
``job_ready``                        out   500       710     requirements
``res_valid``, ``res_data``          out   560       650     requirements
``res_ready``                        in    500       710     this plan
fill inputs                          in    625       585     requirements
``fill_ready``                       out   625       585     requirements
AHB-Lite inputs, ``hresetn``         in    1,125     1,300   requirements
AHB-Lite outputs                     out   1,125     1,300   requirements
``scan_in``, ``scan_out``            both  25%               this plan
``scan_en``, ``test_mode``           in    25%               this plan
``rst_n``                            in    none      1,250   bound
===================================  ====  ========  ======  ================

- ``res_ready`` comes from the traversal unit, like the job link, and
  travels as far, so it gets the job link's budget. It drives only the load
  enables of the result output register and its skid register (Design
  review, DR-1), which the 710 ps inside cover with room to spare.
- The AHB-Lite address phase is decoded from the pins into ``hreadyout``,
  ``hresp`` and the data-phase registers (DR-2). This decode has the 1,300 ps
  inside. ``hresetn`` is timed as an AHB-Lite input.
- Scan ports take a quarter of their chain's clock period, which is 2.5 ns
  in shift. The flow also times them in func, against a quarter of ``clk``
  (312.5 ps) or of ``hclk`` for chain 17 (625 ps). ``scan_en`` and
  ``test_mode`` take a quarter of ``clk`` and count from ``clk`` alone.
  Where they reach ``hclk`` registers they take the crossing bound below.
- ``rst_n`` is asynchronous. Its paths to the reset synchronizer and to the
  port readies that it forces low are bounded to one ``clk`` period, with no
  hold or removal check, since the synchronizer takes it at any time.

Tile ports:

====  ============  ======  ===============================================
dir   outside       inside  ports
====  ============  ======  ===============================================
in    0 to 950      260     ``beat_valid``, ``beat_index``, ``beat_data``,
                            ``result_credit``, ``rst_n``
in    0 to 800      410     ``scan_en``, ``test_mode``
out   -25 to 800    410     ``beat_credit``, ``result_valid``,
                            ``result_data``, ``node_done``
both  25%                   ``scan_in``, ``scan_out``
====  ============  ======  ===============================================

Every tile input goes straight into a register at the port edge and every
output leaves from one (Begonia-CSC interface, section Tile ports), so the
tile needs little of the cycle, and the band gets the rest because its side
holds the long wires. The shares add up to the period at each boundary
(950 + 260 + 40 and 800 + 410 + 40 ps), so a flat path across the boundary
meets the clock when both levels meet their shares. The early side says
that the band's beats never arrive before the tile's mean clock, and that
the band needs each output held 25 ps after it.

We derived the budgets from the routed top at RTL freeze (commit 3176578),
with each tile as its view, counting from each tile's mean register clock
arrival (its clock pin's arrival plus the tile's own mean latency of
160 ps at SS and 101 ps at FF). ``make tile-budgets`` measures the same
figures on every routed top:

=====================  ==========  ===========  ==============  ===========
ports                  band at SS  budget       band at FF      budget
=====================  ==========  ===========  ==============  ===========
``beat_data``          411 to 890  950          57 to 238       0
other beat inputs,     213 to 781  950          45 to 281       0
``rst_n``
``scan_en``,           451 to 766  800          26 to 154       0
``test_mode``
outputs (need after    37 to 687   800          -13 to 186      -25
the pin)
=====================  ==========  ===========  ==============  ===========

- Inputs. The band's beats take up to 890 ps (``u_tile2``), most of it the
  bus wire along the strip and the port select, after a launching register
  that is clocked about 40 ps after the tiles' mean. The budget of 950 ps leaves the
  band 60 ps. Inside, the worst beat pin of the frozen tile needed 231 ps
  from the pin to its register's setup, within the 260 ps left.
- ``scan_en`` and ``test_mode`` are held steady in every mode and are timed
  at 1.25 ns only in the flow, so that the shift paths get repaired. Inside
  the tile they drive buffer trees to 6,186 flops, which took 410 ps at SS
  in the frozen tile and 315 ps in the tile closed to these budgets, more
  than the beats' 260 ps. In the band they come from the west pins through
  the tree that also reaches the band's 4,760 scan flops, and took 664 ps
  on the top of commit 3176578 and 766 ps on a later top, so they take
  800 ps outside.
- Outputs. The band needs a result or credit at most 687 ps before the next
  edge (``node_done`` of ``u_tile7`` into the node counter), and the budget
  of 800 ps leaves it 113 ps. Inside, the frozen tile's slowest output took
  348 ps after its mean clock, within the 410 ps left.
- Hold. The band's shortest beat delay is 26 ps at FF, over the budget of
  0. At the result pins the band's hold check asks for data that stays
  13 ps past the tile's mean clock, and the tile holds its outputs at least
  25 ps (the frozen tile's earliest output came 49 ps after its mean clock).

The top is timed with the tile as a Liberty cell, whose input pins only ask
for the tile's own setup, so the top's own reports would not see the band
use more than its share. ``make tile-budgets`` is part of ``make signoff``
and fails on any tile pin outside these budgets, and flat timing checks the
paths across the boundary as a whole. On release 1.0 it read the beats up
to 878.5 ps at SS, ``scan_en`` up to 790.9 ps (9 ps inside its budget),
outputs needed at most 680.2 ps before the next edge, and at FF a shortest
input delay of 38.4 ps and a result pin that must hold 20.9 ps past the
tile's mean clock, so every pin of the eight tiles lies inside its budget
(runs, Release 1.0).

Latency bounds
~~~~~~~~~~~~~~

- Delivery. A job without a wait reaches its tile in 4 edges (input
  register, queue write, queue read, dispatch, first beat in the tile)
  against the bound of 7. The 3 spare edges cover a repeater register on the
  bus if one is needed (5 edges), and a job that waits in the queue while
  the dispatcher finds no tile with a credit and a free port.
- Subdivision step. A node's children are in the stack 4 cycles after its
  read (stack read, halving, slab test, stack write), against the bound of
  4. No stage can be added, so a stage that misses timing is closed inside
  the stage. The halving forms each output as one weighted sum with one
  floor (section Arithmetic) so that it fits one stage.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``hclk``, in either direction, is bounded to
one ``clk`` period (1,250 ps at 800 MHz, 1,111 ps at 900 MHz) with the clock
trees' latency ignored, and has no hold check. Each
such path ends in a synchronizer or in a register that a handshake holds
still. A handshake launches its data and its request at the same edge, and
the receiving side reads the data at least two of its own edges after its
synchronizer first samples the request. Data that arrives within one period
of the faster clock is therefore stable when it is read. The acknowledge,
the counter snapshot and the compute reset status use the same bound from
``clk`` to ``hclk``. In shift these paths carry nothing, since no chain
mixes the two clocks, and they keep the bounds of func so that the two
clock trees need not be balanced.

The figures below depend on the two periods, Tclk and Thclk, and on the
crossing bound B, which is one ``clk`` period in every grade. Each
synchronizer may need one more edge to resolve, and a crossing takes between
0 and B. The testbench computes every bound from its two periods with these
terms.

IDLE. Both events that change the count of jobs in flight are registered,
so the idle flip-flop changes one ``clk`` cycle after a transfer. At the
earliest, the first stage of its synchronizer takes it at once, the second
one ``hclk`` cycle later, and the read data register one cycle after that,
so a read shows a transfer no sooner than 2 Thclk + Tclk after it. At the
latest the crossing takes B, the first stage samples up to one ``hclk``
cycle later and needs one more edge to resolve, so the lag is at most
4 Thclk + B + Tclk. A compute reset sets the idle flip-flop once it has
passed two flip-flops behind the asynchronously asserted synchronizer, at
most 3 Tclk after ``rst_n`` asserts, so a read whose address phase ends
3 Tclk + B + 4 Thclk or more after the assertion shows it.

Drain. The drain procedure needs IDLE to show every job accepted before
JOB_EN = 0 took effect by the time STATUS[1] reads 0. Both cross from
``clk`` to ``hclk`` through two-stage synchronizers, so we compare IDLE's
slowest case with the configuration round's fastest. Counted from the
``clk`` edge at which the shadow JOB_EN becomes 0:

======================================================  ========================  =======  =======
step                                                    time                      800 MHz  900 MHz
======================================================  ========================  =======  =======
last job accepted (``job_ready`` is registered)         Tclk                      1.25     1.11
count and idle flip-flop updated                        2 Tclk                    2.50     2.22
IDLE in the read data, latest (crossing, 4 ``hclk``)    2 Tclk + B + 4 Thclk      13.75    13.33
acknowledge seen, request dropped, earliest             2 Thclk                   5.00     5.00
request release seen, acknowledge dropped, earliest     2 Thclk + 2 Tclk          7.50     7.22
acknowledge release seen, earliest                      3 Thclk + 2 Tclk          10.00    9.72
STATUS[1] reads 0, earliest (two-cycle tail, read)      6 Thclk + 2 Tclk          17.50    17.22
======================================================  ========================  =======  =======

Times are in ns. The margin is 2 Thclk - B, which is 3.75 ns (three ``clk``
cycles) at 800 MHz and 3.89 ns at 900 MHz, at every phase of the clocks.
Both paths launch from ``clk`` and are captured on ``hclk``, so the trees'
latencies cancel to within their skew. Without the tail, STATUS[1] could
read 0 at 4 Thclk + 2 Tclk (12.5 ns at 800 MHz), before IDLE had caught up.

Fabric reset. After ``hresetn`` alone the pending bit sends the reset
configuration, whose JOB_EN = 0 closes the job port. The release is the
last ``hclk`` edge that samples ``hresetn`` low. No round starts in the
two ``hclk`` cycles after the release, and an acknowledge of a round that
the reset cut short must first be seen to fall, which it is within
2 B + 4 Tclk of the release, since the reset lasts at least four ``hclk``
cycles. Both fit in three ``hclk`` cycles in each grade, so the request
rises at most 4 Thclk after the release. The compute side sees it within
B + 3 Tclk, loads the shadow JOB_EN one cycle later, and ``job_ready``
falls one cycle after that, so the last job is accepted at most
4 Thclk + B + 5 Tclk after the release (17.5 ns at 800 MHz, 16.7 ns at
900 MHz). We specify one ``hclk`` cycle more, 5 Thclk + B + 5 Tclk, which
keeps the 800 MHz figure of release 1.2: 20 ns (16 ``clk`` cycles) at
800 MHz and 19.17 ns at 900 MHz.

Tile enable guard. At the edge E that ends a CTRL write's data phase, the
guard (section Tile enables) samples IDLE from the second stage of its
synchronizer and the slave's ``config_busy``. A STATUS read whose address
phase ends at E loads the same two signals into its read data register,
with a CTRL or PAD write in its data phase at E added to bit 1. So the
guard sees at E what such a read would show, without the write's own
round, and the drain table holds for it with the guard's edge in place of
the read. Counted from the ``clk`` edge at which the shadow JOB_EN becomes
0:

================================================================  ====================  =======  =======
step                                                              time                  800 MHz  900 MHz
================================================================  ====================  =======  =======
last job accepted                                                 Tclk                  1.25     1.11
that job in IDLE's synchronizer output, latest                    2 Tclk + B + 3 Thclk  11.25    10.83
``config_busy`` falls (acknowledge release seen, tail), earliest  5 Thclk + 2 Tclk      15.00    14.72
first guard edge that sees the job in IDLE, latest                2 Tclk + B + 4 Thclk  13.75    13.33
first guard edge that sees ``config_busy`` 0, earliest            6 Thclk + 2 Tclk      17.50    17.22
================================================================  ====================  =======  =======

Times are in ns. The last job is in IDLE 2 Thclk - B before
``config_busy`` can fall, 3.75 ns at 800 MHz and 3.89 ns at 900 MHz, the
drain's own margin, and the guard's edges keep the same distance. Now let
the guard see JOB_EN 0, ``config_busy`` 0 and IDLE 1 at E. JOB_EN became 0
by a CTRL write or by ``hresetn``, and both set the pending bit. Since
``config_busy`` is 0, a round has started since then and has ended at least
two ``hclk`` cycles before E. The start copies the live registers after the
last write, because a write whose data phase ends at the start edge keeps
the pending bit set for one more round. So the last round carried
JOB_EN = 0 (after a compute reset it is the round that sends the live
registers again), the shadow JOB_EN has been 0 since that round's load edge
at the latest, and no job was accepted later than Tclk after it. E lies at
least 17.50 ns (17.22 ns) after the load edge, and the last job shows at a
guard edge from 13.75 ns (13.33 ns) on, so IDLE at E has seen every
accepted job. After the last acceptance the count only falls, so IDLE 1 at
E means that no job is in flight, and none can be accepted before a later
write sets JOB_EN. So the three terms seen together at one edge give the
drained state that ends step 3 of the drain, at every phase of the clocks
and at both grades.

Fabric reset at the guard. ``hresetn`` clears JOB_EN and sets the pending
bit at its first ``hclk`` edge, and AHB-Lite takes no write while it is
low. No round starts in the two ``hclk`` cycles after the release, the
pending bit falls only at the edge that raises the request, the request
falls only once the acknowledge is seen, and the acknowledge seen falls
last. So ``config_busy`` is 1 without a gap from the reset's first edge
until the round that the reset starts has ended, and the tail holds it two
``hclk`` cycles more. The first write after the reset ends its data phase
while that round has not even started, and its clear is refused. Once the
round has ended, the argument above holds with that round's load edge,
after which a compute side that still had JOB_EN = 1 accepts its last job
within Tclk.

Compute reset at the guard. A compute reset reaches the guard on two
paths. It sets the idle flip-flop, whose path to IDLE is given above, and
its status synchronizer holds the pending bit set, which raises
``config_busy``. Counted from the assertion of ``rst_n``:

=============================================================  ====================  =======  =======
step                                                           time                  800 MHz  900 MHz
=============================================================  ====================  =======  =======
reset at the second flip-flop behind the synchronizer, latest  2 Tclk                2.50     2.22
compute reset status on ``hclk``, latest                       2 Tclk + B + 3 Thclk  11.25    10.83
pending bit set, ``config_busy`` 1, latest                     2 Tclk + B + 4 Thclk  13.75    13.33
first guard edge that sees IDLE show the reset, earliest       2 Tclk + 2 Thclk      7.50     7.22
first guard edge that sees IDLE show the reset, latest         3 Tclk + B + 4 Thclk  15.00    14.44
=============================================================  ====================  =======  =======

The synchronizer's asynchronous assertion is taken by the first of the two
flip-flops at the next ``clk`` edge (at the one after, if the assertion
comes too close to that edge and the flip-flop resolves to 1), and by the
second one cycle later, as on IDLE's path above. The reset status then
crosses as IDLE does: the bound B, one ``hclk`` cycle until the first stage
samples, one more edge to resolve and one for the second stage. The pending
bit takes the status at the next edge. A CTRL write whose data phase ends
at or before that edge still sees ``config_busy`` 0, so a clear can be
taken up to 13.75 ns at 800 MHz and 13.33 ns at 900 MHz after ``rst_n``
asserts. If JOB_EN is 0, no round is pending and IDLE already shows the
reset at the write's edge, the clear is taken although jobs were in flight
when the reset asserted. Those jobs are lost by the reset whether the clear
is taken or not, so the outcome of a clear in this window is free. The
window can also be empty, since IDLE may show the reset only after
``config_busy`` has risen. A write whose data phase ends later is refused,
because the pending bit is held while the status shows the reset and
``config_busy`` stays 1 until the round after the reset has ended, with its
tail.

Configuration round. A round runs from the ``hclk`` edge that raises the
request to the edge at which the fabric side sees the acknowledge fall.
Each of its four crossings reaches its synchronizer's output within B and
three cycles of the receiving clock (the first stage samples up to one
cycle late and may need one more edge to resolve), and each side answers
one of its own cycles later. With neither reset asserted, counted from the
edge that raises the request:

==============================================  ========================  =======  =======
step                                            time                      800 MHz  900 MHz
==============================================  ========================  =======  =======
request seen on ``clk``                         B + 3 Tclk                5.00     4.44
shadow registers loaded, acknowledge raised     B + 4 Tclk                6.25     5.56
acknowledge seen on ``hclk``                    2 B + 4 Tclk + 3 Thclk    15.00    14.17
request dropped                                 2 B + 4 Tclk + 4 Thclk    17.50    16.67
request release seen on ``clk``                 3 B + 7 Tclk + 4 Thclk    22.50    21.11
acknowledge dropped                             3 B + 8 Tclk + 4 Thclk    23.75    22.22
acknowledge release seen, round ended           4 B + 8 Tclk + 7 Thclk    32.50    30.83
next round's request raised                     4 B + 8 Tclk + 8 Thclk    35.00    33.33
==============================================  ========================  =======  =======

Times are in ns. A CTRL or PAD write whose data phase ends at the edge that
raises a request misses that round, since the holding register takes the
live registers as they stood before that edge, and the write keeps the
pending bit set. Its own round is the next one, whose load comes
B + 4 Tclk after its request, so the configuration takes effect at most
5 B + 12 Tclk + 8 Thclk after the write (41.25 ns at 800 MHz, 38.89 ns at
900 MHz). A write at any other time waits less. STATUS[1] carries the
pending bit, the request and the acknowledge as seen on ``hclk``, and the
two-cycle tail behind them, so a read whose address phase ends 3 Thclk
after its round has ended reads 0. After the last CTRL or PAD write that is
at most 8 B + 16 Tclk + 18 Thclk (75.00 ns at 800 MHz, 71.67 ns at
900 MHz).

The snapshot round has the same four crossings and the same times. The
counter holding register loads where the shadow registers do, the write of
SNAP with bit 0 = 1 keeps the pending bit set in the same way, and
STATUS[2] has no tail, so a read whose address phase ends one ``hclk``
cycle after the round has ended reads 0. After the last such write that is
at most 8 B + 16 Tclk + 16 Thclk (70.00 ns at 800 MHz, 66.67 ns at
900 MHz).

Compute reset status. STATUS[0] is the compute reset status at the output
of its synchronizer on ``hclk``, read through the read data register. The
assertion reaches the second flip-flop behind the reset synchronizer within
2 Tclk, as counted for the guard above, crosses within B + 3 Thclk, and
shows in a read whose address phase ends one ``hclk`` cycle later, so
2 Tclk + B + 4 Thclk after the assertion (13.75 ns at 800 MHz, 13.33 ns at
900 MHz). We count the release in the same way. The synchronizer's first
stage takes it at the next ``clk`` edge (at the one after, if the release
comes too close to that edge and the flip-flop resolves to 0), and the
second stage and the two flip-flops behind it take it one cycle each, so
the last of them rises at most 4 Tclk after the release. A read shows the
release when its address phase ends 4 Tclk + B + 4 Thclk after it
(16.25 ns at 800 MHz, 15.56 ns at 900 MHz).

Compute reset release. While the compute side is in reset it gives no
acknowledge, and the fabric side holds its pending bit set from the time
that it sees the reset, so a request is raised once the handshake is idle
and stays up until the compute side answers after the reset. The fabric side
sees the reset at most 2 Tclk + B + 3 Thclk after the assertion and sets the
pending bit one ``hclk`` cycle later. An acknowledge that the reset cut
short falls at most 3 Tclk after the assertion and is seen to fall within
B + 3 Thclk more, which is earlier, since Tclk is shorter than Thclk. So the
request is up at most 2 Tclk + B + 5 Thclk after the assertion. A reset of
the minimum length, 5 Tclk + B + 3 Thclk, is the latest case, with the
request up at most 2 Thclk - 3 Tclk after the release. The compute side sees
it within B + 3 Tclk, by when the last flip-flop behind the synchronizer has
risen (at most 4 Tclk after the release). It loads its shadow registers and
sets its valid flag one cycle later, and ``job_ready`` and ``fill_ready``
rise one cycle after that, at most 2 Tclk + B + 2 Thclk after the release
(8.75 ns at 800 MHz, 8.33 ns at 900 MHz). A request that is up earlier is
loaded no later, unless its load waits for that flip-flop, and then the
ports rise at most 6 Tclk after the release (7.50 ns, 6.67 ns), which is
sooner. ``job_ready`` rises only if the loaded JOB_EN is 1. Every round that
is in transfer at the assertion or starts later carries the JOB_EN of the
last CTRL write if that write's own load came before the assertion, so a
write of JOB_EN = 1 that has taken effect before ``rst_n`` asserts opens the
job port after the release.

Power and IR drop
-----------------

The locked limit is a static drop of 3% a rail. The drops of the two levels
add, so we share it out as 0.4% (2.5 mV) inside the tile and 2.6% (16.4 mV)
in the top's grid from the bumps to the tiles' M6 pins and the band's cells
(Design review, DR-12).

=====================  ===============  =========  ================
consumer               power            count      density (W/mm2)
=====================  ===============  =========  ================
bank RAM               3 mW             12         2.1
queue macro            1 mW             4          4.3
tile                   about 46 mW      8          about 6
=====================  ===============  =========  ================

The macro powers are the locked figures. The tile's is the flow's estimate
at SS with its default activity, from the first three-context placement,
until the workload run gives an activity. On that estimate the tiles, not
the banks, draw most of the block's current.

Tile grid
~~~~~~~~~

The tile's grid (``flow/csc_tile/pdn.tcl``) has M1 and M2 rails on every
row, M5 straps of 0.12 um at 1.35 um and M6 straps of 0.288 um at 5.4 um. Most of the drop lies in
the rail vias under the M5 straps, so the M5 pitch sets it. On the
two-context layout after placement, M5 pitches of 5.4, 2.7 and 1.35 um gave
4.1%, 2.3% and 1.3%, and a placement density of 0.60 then gave 1.05%. The
first three-context placement reads 1.57% on VDD and 1.69% on VSS. Both are
far above the tile's 0.4%, and the tile's grid is still open.

Top grid
~~~~~~~~

=======  ==========  ==========  ===================================================
layer    width (um)  pitch (um)  use
=======  ==========  ==========  ===================================================
M1, M2   0.018       0.54        rails of the band's rows
M5       0.12        4.32        band cells, and the memories' M4 rails
M6       0.288       8.64        band, joins M5 to M7
M7       0.544       10.8        whole die, feeds the tiles' M6 pins
M8       1.6         5.4         whole die
M9       1.6         5.4         whole die, takes the bumps
=======  ==========  ==========  ===================================================

Each pitch holds one VDD and one VSS strap, VSS half a pitch after VDD. Vias
from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um, which
the via spacing rules need.

VDD and VSS bumps alternate on a 25 um checkerboard, so a rail's bumps stand
50 um apart along a row or column and 35 um apart diagonally, within the
50 um allowed. Each pad is 16 um wide and is fed at points 4 um apart along
every M9 strap of its rail under it, because one feed point a bump on the
thin M9 reads about 3.5% over a bank (DR-12). The 309.744 x 339.120 um die
holds 12 x 13 = 156 bumps. The floorplan step writes the bump list and the
feed points as sign-off's power sources.

Test
----

The block has full scan. The tile's flow swaps every flop after the
floorplan for its scan twin of the same size and flavor (DFFHQN to SDFH), so
the tile has no flop outside a chain. At the top, the two flops of the
compute reset synchronizer have an asynchronous reset, and ASAP7 has no scan
flop with one, so they stay off the chains. In test mode the synchronized
reset follows ``rst_n`` directly, past these two flops.

The chains are numbered as in the interface description (Begonia-CSC
interface, section Top ports).

===========  =======  ========  ============================================
chain        level    clock     contents
===========  =======  ========  ============================================
0, 1         tile     ``clk``   3,093 flops each at three contexts
2i, 2i + 1   top      ``clk``   chains 0 and 1 of tile i
16           top      ``clk``   the band's ``clk`` registers
17           top      ``hclk``  the band's ``hclk`` registers
===========  =======  ========  ============================================

The tile's chains are stitched by location after global placement. The
flops are cut into four columns of equal count, west to east. Chain 0 climbs
the first column and comes down the second, chain 1 the third and fourth, so
both chains start and end at the south edge, where the scan ports are, and
differ in length by one flop at most. SDFH has only an inverted output, so
each hop inverts the shifted data. Chain 16 holds most of the band's
4,672 flops (first synthesis of the top) and is the longest chain, so it sets
the time to load a pattern.

In shift both clock ports carry the 100 MHz scan clock and ``scan_en`` and
``test_mode`` are 1. No chain mixes the two clocks, so no lockup latches are
needed. Every clock gate (``csc_clock_gate``) has a test enable, and at both
levels it is ``scan_en`` or ``test_mode``. So every gate is open in shift,
and in a capture with ``test_mode`` at 1 a pulse loads every scan flop of
the block.

We chose this rule so that a capture with ``test_mode`` at 1 sees both
levels as plain full scan, with no gate enable to model, and the tile's
chains capture the same way whether they are run alone or through the top.
Up to RTL freeze the band's gates took ``scan_en`` alone, so the band and
the tiles captured differently, and the band was changed to the rule above.
Such a capture does not observe the gates' enable logic, since a gate is
open whatever its enable. The testbench checks that logic (section Clock
gating), and the stuck-at patterns of release 1.6 capture with
``test_mode`` at 0, so that each gate follows its enable and the pattern
generator models it (AT-1, and the section below).

The flow's SDC at both levels leaves ``scan_en`` and ``test_mode`` free, so
that the flow times and repairs hold on the shift paths through the open
clock gates (DR-8). Only the sign-off mode files hold them by case analysis,
at 0 in func and at 1 in shift. The tile's timing views are written with
them free as well.

Stuck-at patterns (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 each grade's released top, the spared top with its eight
spared tiles, has a stuck-at pattern set, together with the fault classes,
the coverage and the test protocol. The set is written as STIL (IEEE 1450)
for the hand-off. The patterns come from the project's own generator,
``dft/atpg.cpp``, which ``make atpg`` builds and runs at each grade
(``mk/atpg.mk``).

Fault list
^^^^^^^^^^

The fault model is the single stuck-at fault, at 0 and at 1, on every pin of
every logic cell of the flat top: the final netlist of the spared top, with
the spared tile's netlist under each of the eight tile instances. That takes
in the tiles' cells, the band's cells, the clock trees, the hold and repair
buffers, the clock gates, the scan flops, the tie cells and the unused
spares, which fall in class UU.
Fill, tap and decap cells are not in the final netlist and have no logic
pins. The 16 macros are black boxes. Their pins carry no fault, their
outputs are X sources and their inputs are not observed. Their arrays need
a memory test (a BIST with its repair, or a test through AHB-Lite), which
is not in this block.

The list is collapsed by equivalence only:

- Within a combinational cell, faults that give the cell's connected
  outputs the same faulty function of the cell's distinct input nets form
  one class, for example every input of a NAND2 stuck at 0 with its output
  stuck at 1. Inputs on one net are one variable of that function, and an
  input on a constant takes the constant's value.
- On a net with a single load that is neither a port nor a macro input, the
  driver's output fault and the load pin's fault of the same value form one
  class.

The first fault of a class in netlist order (a cell's outputs before its
inputs, pins in Liberty order) stands for it. Every count is given both
collapsed and uncollapsed.

An input fault that leaves the function of every connected output of its
cell over those distinct nets as it is, is redundant at the cell itself. It
is classed RE before any search, with every fault of its class. Synthesis
leaves many such pins: it maps a smaller AND or OR onto an AO32, AO332 or
OA332 with one input doubled, and a stuck-at on one pin of the pair that
the other pin masks changes nothing. An input beside a constant is treated
the same way.

Fault classes
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - class
     - meaning
     - in test coverage
   * - DT
     - detected by a capture pattern: the good and the faulty machine
       capture different known values into a scan flop of the pulsed clock
     - detected
   * - DC
     - detected by the chain test, by rule (below)
     - detected
   * - UU
     - unused: the pin is unconnected, no output of its cell is loaded
       (unused spare gates, unloaded outputs), or its flop has no clock
       (unused spare flops)
     - left out
   * - TI
     - tied: the pin is stuck at the value that a tie cell or a constant
       already gives it
     - left out
   * - RE
     - redundant: the fault leaves its cell's function of the distinct
       input nets as it is (section Fault list), or a complete search finds
       no test in the capture frame with every input free and every point
       observed
     - left out
   * - BL
     - blocked by the protocol's constants: not redundant, but a complete
       search finds no test with ``scan_en`` = ``test_mode`` = 0 held,
       though every other input is free and every point observed
     - counts against
   * - XU
     - untestable only because of an X source or a black box: there is a
       test with the X sources free or the macro inputs and functional
       outputs observed, and none without
     - counts against
   * - AB
     - aborted: a search reached its backtrack limit, or the fault was
       left untried when the pattern cap was reached
     - counts against

DC is counted by rule, not by fault simulation of the shift. The rule takes
three kinds of fault:

- any fault on a scan path: from each ``scan_in`` port through buffers and
  inverters to the first flop's SI pin, every flop's SI pin and output, and
  on to ``scan_out``;
- any fault on a clock path: from each scan flop's and clock gate's clock
  pin back to ``clk`` or ``hclk`` through buffers and clock gates, the
  gates' clock input and output included;
- a pin of the scan enable tree (from ``scan_en`` through buffers and
  inverters to the flops' SE pins) stuck at the value that it carries in
  capture, which stops the shift.

Each of them corrupts every load and unload, so the chain test sees it.
The rule's faults are fault-simulated with the capture patterns too, and
those that a capture pattern detects are counted as DT, the rest as DC.

The clock pins of the reset synchronizer's two flops are not taken by the
rule, because no shift passes through those flops. Their faults are
simulated like any other. The generator models the two flops' output as a
function of the held resets alone (section Protocol), so a stuck clock
there changes nothing in the model, and the four faults end as RE.

A fault that the search in the capture frame finds untestable is searched
again in two wider frames, with 1,000 backtracks each. In the first, every
input is free (scan flops, resets, ``scan_en``, ``test_mode``, functional
inputs, macro outputs and unused spare flops), and every point is observed
(the scan flops of either clock, the macro inputs and the functional
outputs). No test there makes the fault RE. Otherwise the second frame holds
``scan_en`` and ``test_mode`` at 0 and leaves the rest as in the first. No
test there makes the fault BL, and a test makes it XU. A search that reaches
its limit in either frame leaves the fault AB. The report has a column ND
for a fault that no search decided; it must read 0.

Coverage and regions
^^^^^^^^^^^^^^^^^^^^

- Test coverage = (DT + DC) / (all - UU - TI - RE).
- Fault coverage = (DT + DC) / all.

Both are taken on collapsed faults, with the uncollapsed figures beside
them, so BL, XU and AB count against test coverage (AT-1). The report gives
the counts of every class for each region:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - region
     - faults
   * - each tile instance
     - every cell inside the instance
   * - memories' shadow, by macro
     - at the top, a combinational cell with an input in a macro's output
       cone, or whose outputs only macros observe (one macro, or several,
       as with the write data and addresses that a bank's three macros or
       the four queue macros share); a register whose D input is in a
       macro's output cone, with all its pins
   * - functional ports' cones, by group
     - at the top and outside the shadow, a combinational cell with an input
       in a functional input's cone or an output in a functional output's
       cone; a register whose D input is in an input's cone, with all its
       pins
   * - band
     - the rest of the top

Cones stop at scan flops. A cell in the cones of several macros, or
observed by several macros alone, counts with the first macro in netlist
order, and one in the cones of several port groups with the first group in
the order below. So the lines by macro show where logic is shared, not
which macro it serves. The clock gates, the reset synchronizer's flops and
the other registers stay in the band as cells, and each of their pins
counts apart by its own net: an input pin in a shadow if the net is in a
macro's output cone, and in a port group if only functional inputs drive
it; an output pin in a shadow if only macros observe the net, and in a port
group if a functional output does. The report also gives the tiles
together, the shadow together, the ports together and the whole top. After
the table it lists the BL, XU and AB faults, each class by region (the
tiles together), cell function and pin, the twelve largest groups of each.

=======  ===================================================================
group    ports
=======  ===================================================================
hwdata   ``hwdata``, apart because the TILE_EN guard reads it (AT-4)
ahb      ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
         ``hreadyout``, ``hrdata``, ``hresp``
job      ``job_valid``, ``job_data``, ``job_ready``
result   ``res_valid``, ``res_data``, ``res_ready``
fill     ``fill_valid``, ``fill_addr``, ``fill_word``, ``fill_data``,
         ``fill_ready``
=======  ===================================================================

Protocol
^^^^^^^^

A pattern is a load, one capture pulse and an unload, which overlaps the
next pattern's load. The STIL gives it as a reset vector and two
procedures:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - vectors
   * - resets
     - one vector that sets ``rst_n`` and ``hresetn`` to the pattern's
       values, held from there through the load and the capture
   * - ``load_unload``
     - one vector with both clocks low and ``scan_en`` = ``test_mode`` = 1,
       then one shift vector a flop of the longest chain, each pulsing both
       clocks
   * - ``capture_clk``, ``capture_hclk``
     - one vector with both clocks low and ``scan_en`` = ``test_mode`` = 0,
       one that pulses the pattern's clock, and one with both clocks low and
       both enables back at 1

Every vector is one 10 ns period of the 100 MHz scan clock. A pulsed clock
rises at 5 ns and falls at 8 ns, inputs change at 0 ns, and ``scan_out`` is
strobed at 3 ns, before the edge that shifts it on. The set opens with the
chain test, which loads 0011 repeated into every flop of every chain and
unloads it with no capture between. Each later load unloads the pattern
before it, and a last ``load_unload`` unloads the final pattern.

- Shift: ``scan_en`` = ``test_mode`` = 1 with both clocks running, as in
  sign-off's mode shift.
- Capture: ``scan_en`` = ``test_mode`` = 0, the constants of sign-off's mode
  func. Its setup checks at the compute period cover a capture at 10 ns, and
  its hold checks cover the capture edge. Every clock gate's test enable is
  then 0, so each gate follows its enable, which the generator settles from
  the loaded state before the pulse. A flop behind a closed gate keeps its
  loaded value.
- One clock a pattern: a pattern pulses ``clk`` or ``hclk``, never both.
  The paths between the two clocks are bounded in func without a hold
  check and the two trees are not balanced, so a capture on both could
  race. With one clock pulsed, the other domain holds its loaded values and
  every crossing captures from a still launch. The other clock's flops
  unload what they loaded.
- Settling: ``scan_en`` and ``test_mode`` change only in vectors with both
  clocks low, 15 ns before the capture edge and 12 ns after it. Both
  sign-off modes hold them by case analysis, so their trees are not timed
  there. The flow's SDC leaves them free and times them from ``clk`` with a
  quarter of the period outside the block, so both trees settle within a
  compute period of the ports on the released layouts. At the tile pins
  they arrive at most 707.6 ps (800 MHz) and 656.1 ps (900 MHz) after the
  tiles' mean clock arrival at SS (README, targets table, tile port budgets
  at the top), far inside the 10 ns given.
- Resets: ``rst_n`` and ``hresetn`` are inputs of a pattern and hold one
  value through its shift and capture. The scan flops take their reset in
  the data path, which shift does not use. The two flops of the compute
  reset synchronizer are off the chains, but with ``rst_n`` held through
  the load they settle within two shift clocks, to an output of 0 while
  ``rst_n`` is 0 and 1 otherwise. The generator models them as that
  function of the held resets, which it finds by simulating four shift
  cycles from X.

X sources and observation
^^^^^^^^^^^^^^^^^^^^^^^^^

In capture the generator takes as X the 16 macros' outputs, every
functional input (the job, fill and AHB-Lite inputs, ``hwdata`` and
``res_ready`` among them), the ``scan_in`` ports and the unused spare
flops, which have no clock. The block sits inside the core, so its
functional outputs are not observed, and neither are the macros' inputs. A
capture is observed only at the scan flops of the pulsed clock, through the
unload. An expected bit that is X in the good machine is written X in the
STIL and is not strobed.

Pattern generation
^^^^^^^^^^^^^^^^^^

The generator reads the two netlists and the kit's Liberty in place and
flattens the top. Each cell is modelled from its Liberty function, a scan
flop from its next-state function and a clock gate from its enable pins.
Values are three-state (0, 1, X), held in two 64-bit rails. The steps:

1. Random patterns, 64 at a time, are fault-simulated against the open
   faults. A pattern is kept only if it detects enough faults that no
   kept pattern detects (one in 20,000 of the collapsed faults, and at
   least 8). Random generation stops at 640 patterns, or at a batch that
   keeps fewer than 24.
2. Deterministic rounds take 4,096 open faults at a time, tile 0's first,
   then the band's, then the other tiles', each group in a seeded order.
   The chain test's faults by rule are simulated but never targeted. For
   each target alone, PODEM builds a test cube in the capture frame.
   Its decisions are scan flop states and held resets, it tries each
   clock that can observe the site, and it keeps a D-frontier gate only
   while an X path leads from it to an observed flop.
3. Each cube is relaxed: every bit is dropped whose removal keeps the
   detection in three-state simulation.
4. Dynamic compaction: the testable targets are shared among the threads.
   A thread starts a pattern from one cube and adds later targets of its
   share on top, taking a target's own cube where it agrees and otherwise
   a search with the bits already set (16 backtracks), up to 400 tries a
   pattern.
5. The compacted cubes are merged first-fit into the round's patterns of
   the same capture clock. A part of a cube whose flop bits all lie in one
   tile is copied to the same flops of every other tile where no set bit
   conflicts, so that one pattern can test one fault in several tiles.
6. The free bits are filled at random (resets at 1), and the round's
   patterns are fault-simulated against every open fault, 64 patterns a
   word. A pattern that detects nothing new is dropped. A fault whose cube
   was made but that the merged patterns miss stops the generator with an
   error.
7. A second pass takes the faults that the first aborted, at ten times
   its backtrack limit (200, then 2,000).
8. When the pattern cap is reached (``ATPG_MAX_PATTERNS``, 1,999 capture
   patterns, so 2,000 with the chain test), the patterns are
   fault-simulated again from the last to the first, and each is kept
   only if it detects a fault that no later kept pattern detects. Every
   detected fault stays detected. Generation goes on in the room won, up
   to four such compactions, and stops when one frees fewer than 16
   patterns or no target is left.
9. The faults found untestable are classed in the wider frames (section
   Fault classes), and the good machine's response to every pattern is
   simulated for the STIL.

The run is deterministic at a fixed seed and thread count. Every random
stream is seeded from the run's seed and a stream number, and each thread's
share of the targets follows from the thread count alone. The project runs
it at seed 1 on 8 threads (``ATPG_SEED``, ``ATPG_THREADS``). Another
thread count can give other patterns.

Figures
^^^^^^^

============================================  =====================
figure                                        bar
============================================  =====================
test coverage, each tile instance             at least 99.0%
test coverage, band outside the memories'     at least 98.0%
shadow and the functional ports' cones
test coverage, whole top                      at least 98.0%
patterns, chain test included                 at most 2,000 a grade
============================================  =====================

The requirements give no figure, so these are ours:

- A tile is logic only and fully scanned, and every tile port is
  registered at its edge, with the band's scan flops on the other side.
  In one capture a tile therefore has no X source and no unobserved
  output, and every fault that is not a proven redundancy should have a
  test. The 1% left covers faults that the search gives up on in the deep
  arithmetic and the few that the test-mode constants block.
- The band is where the block meets its memories and its ports. Logic that
  only a macro drives or observes, and the functional ports' cones, cannot
  be tested in one capture with X inputs and unobserved outputs. The ports'
  pins and the logic that reads a pin directly alone hold more faults than
  a 2% allowance of the band (AT-2). So both regions are reported apart,
  and the band's bar applies to the rest, where 2% leaves room for logic
  next to them that the regions do not take in.
- The whole top is the fault-weighted mean of the tiles, the band and the
  two boundary regions, which hold under 2% of the top's faults. With the
  first 800 MHz run's counts, tiles at 99.0%, a band at 98.0% and the
  boundary regions at the 49% that one capture reached there give the
  whole top 98.0%, and the 900 MHz run's counts give the same. So the
  whole top's bar asks the boundary for no more than one capture reaches,
  as long as the tiles and the band meet theirs. If it still misses, a
  pattern class with several ``clk`` pulses and a model of the macros is
  the way to recover the shadow (AT-5).
- The released generator moved the logic that several macros alone
  observe from the band into the shadow, so the boundary regions grew
  (1.96% and 1.91% of the top's collapsed faults at 800 and 900 MHz) and
  one capture reaches less of them, 45.8% and 45.6%. With those counts,
  tiles at 99.0% and a band at 98.0% give the whole top 97.88% and
  97.91%, and with the band at its measured 99.53% and 99.44%, 97.97% and
  97.99%. The whole top's bar therefore now asks for a little more than
  the other two bars: the tiles at 99.03% and 99.01%, or part of the shadow
  through the class with several pulses. The bars stay as they are.
- A load of the longest chain takes 44.9 us at 100 MHz, so 2,000 patterns
  bound the tester time to about 90 ms a block.

The tester time of a set is its vector count times 10 ns. With N capture
patterns and L flops in the longest chain (chain 16, 4,486 flops in release
1.6), a set holds N + 2 loads or unloads of L + 1 vectors (the chain test,
the N patterns and the last unload), 3 capture vectors and a reset vector a
pattern, the chain test's reset vector and one set-up vector, that is
(N + 2)(L + 1) + 4N + 2 vectors. At N = 1,999 that is 8,986,485 vectors, or
89.86 ms. The generator's report counts the same vectors as its test
cycles.

The working build's run at seed 1 on 8 threads, with the generator at
commit 968aee7, gave these figures on release 1.5's tops (runs, Release
1.6, 01, step g):

=============================  ====================  ====================
figure                         800 MHz               900 MHz
=============================  ====================  ====================
patterns, chain test included  1,957                 1,723
test time                      8,793,372 vectors,    7,742,478 vectors,
                               87.93 ms              77.42 ms
test coverage, tile instances  98.735% to 98.854%    98.408% to 98.505%
test coverage, band            99.531%               99.442%
test coverage, whole top       97.782%               97.488%
fault coverage, whole top      94.672%               94.488%
=============================  ====================  ====================

At 800 MHz the cap was reached once, in the second pass, and reverse-order
compaction kept 1,884 of the 1,999 capture patterns before generation went
on to 1,956. The 900 MHz run ended under the cap.

The band and the pattern count meet their bars at both grades. Every tile
instance and the whole top miss theirs, which stand in ``signoff/pending``
under ``atpg_tile_coverage`` and ``atpg_top_coverage``. The tiles' aborted
faults in the adder, majority and and-or chains are what keeps the tiles
under 99.0%. Of the whole top's untested faults (BL, XU and AB,
collapsed) they are 49% at 800 MHz and 56% at 900 MHz, and the memories'
shadow is 39% and 34%.

STIL conventions
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - convention
   * - header
     - the title, the generator, the seed, the thread count and the number
       of capture patterns, as annotations; no date and no build path, so
       that a later rebuild in another folder gives the same bytes (AT-3)
   * - signals
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in[17:0]`` and ``scan_out[17:0]``, one bit a
       signal; the functional ports are not in the file
   * - chains
     - one ``ScanChain`` a chain, with its length, ports, master clock,
       ``ScanInversion`` (the parity from ``scan_in`` to ``scan_out``) and
       ``ScanCells`` in order from ``scan_in``
   * - inversions
     - a ``!`` before a cell marks an odd number of inversions from the
       point before it to that cell's output, and a ``!`` after the last
       cell one from there to ``scan_out``; every scan flop has only an
       inverted output, so every cell carries one
   * - names
     - flat instance names, with ``/`` between the tile instance and the
       cell, and the netlist's own names otherwise (escaped names keep
       their dots, brackets and ``$``)
   * - data
     - chain i's strings have exactly L\ :sub:`i` characters, one a flop,
       and the first character is the first shifted in or strobed; a
       scan-in string is applied in the last L\ :sub:`i` shift vectors and
       a scan-out string strobed in the first L\ :sub:`i`, so a shorter
       chain's scan input is free at the start of a load and its scan
       output unstrobed at the end
   * - values
     - port values, with every inversion on the way counted: 0 and 1 at
       ``scan_in``, and H, L or X at ``scan_out``

Checks
^^^^^^

- ``make atpg`` fails unless the generator exits 0 and writes the STIL,
  the fault list, the report and the injection sample.
- ``make atpg-bars`` holds the report's region table to the bars above,
  recomputing test coverage from the class counts. A missed bar passes
  only with its row in ``signoff/pending`` (``atpg_tile_coverage``,
  ``atpg_band_coverage``, ``atpg_top_coverage``, ``atpg_patterns``), and
  is then reported open.
  ``make atpg-bars-bad`` counts one pattern over the cap in a copy of the
  report, which must fail.
- ``make atpg-repeat`` runs the generator again in another folder, and
  every output must be the same bytes, with no build path in the STIL
  (AT-3).
- ``make release-check`` compares the STIL's checksum and the report's
  pattern and fault counts and coverage with the release's record, and
  ``make release-check-bad-patterns`` must see a STIL with one expected
  bit turned over differ.
- ``make handoff`` copies the STIL, its protocol (the STIL's blocks before
  the patterns, without the cell lists) and the coverage report into the
  top's test folder, and ``make handoff-readback`` reads the STIL back
  against the report (blocks closed, string lengths, pattern count, no
  date and no build path), with a STIL cut in half as its bad input.
- ``make atpg-sim`` runs the grade's STIL on its final netlists in the
  simulator, four-state and without timing, driving only the ports that
  the file declares (Tools, section Files). It compares the file's chains
  with those traced in the netlists, runs every capture pattern with a
  parallel load, and runs the chain test and patterns 1 to 10 serially
  from the file's own vectors. Every bit that the STIL expects as 0 or 1
  must match. It then injects each fault of the generator's seeded sample
  alone at its pattern, and each must mismatch: 240 DT faults over the
  tiles and the band, up to 40 of them drawn first among the clock gates'
  enable pins and the reset synchronizer's cone, with a parallel load, and
  4 DC faults through the serial chain test, the first three one of each
  kind of the chain test's rule (the scan enable at a flop stuck at its
  capture value, a clock path pin, a scan path pin).
- ``make atpg-bad`` runs six bad inputs, each of which must fail for its
  own reason: one expected bit turned over (found alone, in parallel and
  serially), two chains' data swapped, a data string cut short,
  ``scan_en`` raised in the capture pulse, a fault claimed for a pattern
  that cannot show it, and two cells of a chain exchanged.
- ``make atpg-short-patterns`` runs the generator on the tile's placed
  netlist with a cap of 64 patterns, and ``make atpg-short`` adds the
  simulator's short run on them, a run short enough for CI.
- ``make fault-proof`` has the equivalence checker prove a seeded sample of
  RE and BL faults undetectable on the good and faulty capture cones, and
  ``make fault-proof-bad`` must see a detected fault claimed redundant
  differ (Tools, section Stuck-at fault proofs).
- ``make own-checks``, and so ``make signoff``, runs ``atpg``,
  ``atpg-bars``, ``atpg-bars-bad``, ``atpg-sim``, ``atpg-bad``,
  ``fault-proof`` and ``fault-proof-bad`` at each grade. ``make
  atpg-repeat`` stays a target of its own.

Clock gating
------------

Every clock gate stands behind ``csc_clock_gate`` and clocks one register
group. A gate is open at a rising edge exactly when one of its registers
loads at that edge, as the table below gives. It is also open while the
synchronous reset of its level is asserted (the band's ``reset_n``, or the
tile's registered reset) and while its test enable is high (``scan_en`` or
``test_mode``). In every other cycle it is closed. The three holding and copy
registers of the crossings are the exceptions to the reset rule, as the
table says.

Band gates, on ``clk`` unless the table says otherwise:

==========================================  ================================  ==================================================
gate                                        registers                         open exactly at the edges where
==========================================  ================================  ==================================================
``u_job_port.u_data_gate``                  job input register                a job is accepted at the job port, or taken
                                                                              while ``rst_n`` holds ``job_ready`` low
                                                                              (section Clocks and resets)
``u_fill.u_input_gate``                     fill input register               a fill word is accepted, or taken while
                                                                              ``rst_n`` holds ``fill_ready`` low (section
                                                                              Clocks and resets)
``u_fill.u_stage0_gate``                    staged address and word 0         the input register holds a word 0 (the edge after
                                                                              its acceptance)
``u_fill.u_stage1_gate``                    staged word 1                     the input register holds a word 1 that is staged
                                                                              (section Fills and jobs on one segment)
``u_fill.u_commit_gate``                    commit register                   a word 2 that commits enters the empty commit
                                                                              register, once for each such word, after its
                                                                              acceptance
``u_crossbar.u_dispatch_gate``              dispatch register                 a job waits at the queue head, which is read again
                                                                              at every edge until the job is dispatched
``u_crossbar.u_stage1_gate``                segment register, tail 1          edge 4 of a dispatched job
``u_crossbar.u_stage2_gate``                high half copy, tail 2            edge 5 of a dispatched job
``u_crossbar.u_stage3_gate``                tail 3                            edge 6 of a dispatched job
``u_results.u_fifo<t>.u_entry<k>_gate``     entry k of tile t's result FIFO   a result of tile t arrives while the write pointer
                                                                              is k
``u_control.u_config_cdc.u_holding_gate``   configuration holding register    a configuration round starts (``hclk``, never for
                                                                              a reset)
``u_control.u_counter_cdc.u_holding_gate``  counter holding register          the compute side sees a snapshot request that it
                                                                              has not acknowledged, out of reset (never for a
                                                                              reset)
``u_control.u_counter_cdc.u_copy_gate``     fabric counter copy               the fabric side sees a snapshot round's
                                                                              acknowledge, and during ``hresetn`` and one
                                                                              ``hclk`` cycle after it (``hclk``)
==========================================  ================================  ==================================================

Tile gates, in each of the eight tiles. A job's four control points pass the
front end one a cycle, and its stages advance together, so a point enters a
stage only at an edge where the pipeline advances:

========================================================  ============================  ==============================================
gate                                                      registers                     open exactly at the edges where
========================================================  ============================  ==============================================
``u_input.g_buffer[b].g_gate[k].u_gate``                  beat k of job buffer b        beat k of a job for buffer b is in the beat
                                                                                        input register
``u_front_end.u_interpolate.u_delta_gate``                start values and deltas       a control point is read from the buffer
``u_front_end.u_interpolate.u_time_gate``                 shutter time                  control point 0 is read
``u_front_end.u_interpolate.u_step_gate``                 partial products              a point enters the step stage
``u_front_end.u_interpolate.u_origin_gate``               origin                        point 0 enters the step stage
``u_front_end.u_interpolate.u_offset_gate``               offsets and radius            a point enters the offset stage
``u_front_end.u_project.u_rotation_gate``                 rotation                      point 0 enters the offset stage
``u_front_end.u_project.u_product_gate``                  products                      a point enters the product stage
``u_front_end.u_project.u_point_gate``                    projected point               a point enters the sum stage
``u_front_end.u_tail_gate``                               job tail                      control point 3 is read
``u_front_end.g_slot[k].u_slot_gate``                     root slot k                   point k is collected
``u_front_end.u_root_tail_gate``                          root tail                     point 0 is collected
``u_subdivide.u_read_gate``                               stack read register           a node is read from a stack
``u_subdivide.u_half_gate``                               halving register              the node read at the edge before is halved
``u_subdivide.g_context[c].u_context.g_entry[j].u_gate``  stack entry j of context c    a root is loaded into context c (j = 0), or a
                                                                                        node of depth 0 or 1 of context c, read from
                                                                                        entry j or j - 1, is in its slab test stage
``u_subdivide.g_context[c].u_context.u_job_gate``         tag, t range and padding of   a root that passed the root test is loaded
                                                          context c                     into context c
========================================================  ============================  ==============================================

A node of depth 0 or 1 read from entry i writes its right child into entry i
and its left child into entry i + 1, whether they pass or not, and only the
passing children become valid. A node of depth 2 writes no entry. So each job
opens the band's three stage gates, one result FIFO entry and the beat, time,
origin, rotation, tail and slot gates once, the dispatch gate at least once,
the delta, step, offset, product and point gates four times, the read and
halving gates once a node, and the entry gates as its traversal gives.

The bench checks this rule in the clock gate runs (``make gate-check``), which
bind a monitor to every gate cell and add ``+gate_check``. Sign-off's bench may not reach inside
the design, so its runs cannot see the gates. The job input, fill input and
staging gates are checked at every edge outside a compute reset against the
transfers at the ports. The commit gate never opens ahead of the committing
words 2 and has opened once for each of them when the fill port has been
quiet for 16 cycles. Every
gate behind the queue must be closed at every edge with no job in flight, and
whenever the last job in flight has returned its result, each kind's openings
since the last reset must equal the loads of the returned jobs, from the
reference model's traversal. Each result FIFO must have opened once for each
job of its tile. The configuration holding gate may open at most once for each
write of CTRL or PAD or fabric reset and twice for each compute reset, the
counter holding gate at most once for each snapshot request and compute reset,
and the fabric copy gate at most once for each snapshot request. Counting
starts at the sixth ``clk`` edge after an ``rst_n`` release, the first at
which no synchronous reset holds a gate open.

RTL freeze
----------

The RTL is frozen at commit 93f51ea, the first at which both levels went
through the whole flow and sign-off. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
One change followed: the band's clock gates take ``scan_en`` or
``test_mode`` as test enable, as the tiles' gates do (section Test), since
the two levels captured differently in test mode.

Release 1.2 changes the band's function in two places, for reasons given
in section Clocks and resets: JOB_EN resets to 0, and STATUS reports IDLE,
with a two-cycle tail on STATUS[1]. The change touches ``csc_control`` and
``csc_ahb_slave`` alone. The tile's RTL does not change, since neither the
enable nor the count reaches a tile, so its layout and views stay those of
release 1.1. Its top was built as an ECO on release 1.1's routed layout,
whose band files are kept in their release 1.1 form in
``eco/release-1.1/rtl`` (``runs/``, Top 08).
Synthesis keeps every register of the RTL (``set_register_policy keep`` and
``set_keep_registers`` in the synthesis script), so that equivalence and the
sign-off RTL check pair them by name.

Release 1.5 changes ``csc_ahb_slave`` alone, for a failing test. The
bench test ``drain_zero`` writes CTRL = 0 in mid-traffic and then drains,
as software that stops the block the plain way would. On release 1.4's RTL
the write disables every tile while jobs wait in the queue, so step 3 of
the drain never ends and the test times out (``runs/``, Release 1.5, drain
test). The slave now clears a TILE_EN bit only while the block is drained
(section Tile enables). PAD, SNAP, STATUS, the counters, the error
responses, every behaviour of the compute domain and the tiles are
unchanged. Its top was changed in metal alone (section Change in metal
alone), and ``eco/release-1.4/rtl`` holds release 1.4's form of the changed
file.

Release 1.7 changes ``csc_fill_stage``, ``csc_job_port`` and
``csc_bank_array`` to mend two defects of the band, each shown by a check
that fails on release 1.6's RTL:

- The fill and job ports accepted from their pins, which ``rst_n`` forces
  low at once, so the asynchronous assertion reached register inputs and
  the enables of the input registers' clock gates with no timing relation
  to ``clk``. A runt gated clock could load a mixed word, and the commit
  register could write a mixed segment as the synchronous reset landed.
  ``make reset-reach`` finds six such endpoints on release 1.6's RTL. Both
  ports now accept from their registered ready, and the banks take no
  commit write while the synchronized reset is low (section Clocks and
  resets).
- A committing word 2 held the job at the queue head from the edge that
  accepted it, so a commit to the segment that the head job reads cost two
  dispatch cycles and two bank conflicts. The bench test ``head_commit``
  reads CONFLICTS + 2 on release 1.6's RTL at every phase of the tile
  rotation. A word 2 that waits behind the full commit register now holds
  the head job only once it has waited at two edges, since a job accepted
  at or after the word 2's edge reaches the head no earlier (section Fills
  and jobs on one segment).

The tiles do not change. Both grades' tops are full layouts of the RTL as
it stands, with the spare pool placed on the final layout (section Spare
cells), so ``rtl/`` holds what ships. The stages that built the earlier
layouts from the files in ``eco/``, among them release 1.2's ECO, release
1.4's trial and release 1.5's change in metal alone, run at commit 89ea1d0,
whose Makefile includes them. The present Makefile leaves them out.

900 MHz grade
-------------

The 900 MHz grade is the same design for a core whose compute clock runs at
1.111 ns. It has the 800 MHz grade's function, RTL, outlines, macro
positions, pins and channels, so that it drops into the same die
floorplan, and it is closed at its own clock.

==============================  ===========================================
item                            900 MHz grade
==============================  ===========================================
``clk``                         1,111 ps at SS, 0.63 V, 100 C, 5% OCV;
                                setup uncertainty 40 ps, hold 10 ps
``hclk``, scan shift            2,500 ps and 10,000 ps, as at 800 MHz
top port budgets                job inputs, ``job_ready``, ``res_ready``
                                444 ps (40%), results 498 ps (44.8%), fill
                                556 ps (50%), AHB-Lite 1,125 ps
crossings                       every bound one ``clk`` period, 1,111 ps
tile port budgets               inputs 0 to 811 ps, outputs -25 to 661 ps,
                                ``scan_en`` and ``test_mode`` 0 to 661 ps
tile utilization                at most 65%
SLVT share                      at most 25% of cells at each level
static IR drop                  0.4% tile, 2.6% top, with 3.375 mW a bank
                                macro and 1.125 mW a queue macro
workload power at TT            at most 165.7 mW (167.4 pJ a segment at
                                800 MHz, plus 10%)
==============================  ===========================================

Throughput (1,000 segments per 1,000 cycles), the latency bounds and
``JOBS_PER_TILE`` (3) are those of the 800 MHz grade, counted in cycles. The
figures of section Crossings that depend on the period are given there for
both grades.

The tile's port budgets are derived from the routed 900 MHz top, as the
800 MHz budgets were (section Port budgets), counting from each tile's mean
register clock arrival with each tile as its view. ``make tile-budgets
GRADE=900`` measures the band's figures on the grade's final layouts:

=====================  ==========  ===========  ==============  ===========
ports                  band at SS  budget       band at FF      budget
=====================  ==========  ===========  ==============  ===========
``beat_data``          386 to 783  811          62 to 242       0
other beat inputs,     211 to 571  811          50 to 200       0
``result_credit``,
``rst_n``
``scan_en``,           453 to 644  661          48 to 166       0
``test_mode``
outputs (need after    98 to 619   661          3 to 189        -25
the pin)
=====================  ==========  ===========  ==============  ===========

- Inputs. The beats take up to 782.8 ps (``u_tile4``), so the budget of
  811 ps leaves the band 28 ps, and the tile keeps 260 ps inside, as at
  800 MHz (811 + 260 + 40 = 1,111 ps).
- ``scan_en`` and ``test_mode`` take up to 643.9 ps, 17 ps inside their
  budget of 661 ps. The tile's buffer trees for them fit in the 410 ps
  left inside.
- Outputs. The band needs a result at most 619.1 ps before the next edge
  (``result_valid`` of ``u_tile7``), so the budget of 661 ps leaves it
  42 ps, and the tile keeps 410 ps.
- Hold. The shortest input delay is 50.2 ps at FF, and the band needs the
  outputs held at most 2.5 ps past the tile's mean clock, 27.5 ps inside
  the tile's promise of 25 ps.

The band's figures lie inside the first budgets of the grade with the
margins above, and the tile closes to them, so they stand as derived. The
figures come from the grade's run 3 (commit 1d02aa6), whose layouts release
1.3's release run rebuilt unchanged (equal by the release record).

A grade is a set of files, and ``make ... GRADE=900`` builds it in
``build/900``. Both grades read one set of mode constraints
(``constraints/graded``), which take the compute period, the crossing bound
and the budgets from the grade's values (``constraints/grade_800.sdc`` or
``constraints/grade_900.sdc``). With the 800 MHz values they write back
exactly what release 1.2's own files gave (``make constraints-check``
against ``eco/release-1.2/constraints.txt``). The grade's flow settings
and any script that it changes are files of its own.

If a path class cannot be closed by sizing, Vt and the clock tree, the
grade may change the RTL, with the placed or routed report as the reason.
The change is then a constant in a grade package (``csc_pkg`` for 800 MHz,
and a 900 MHz package that differs from it in that constant alone) listed
in the grade's design descriptions, since the tile is instanced with no
parameter override and the top has no parent. It must keep the latency and
throughput targets and pass the testbench. Neither grade has needed an RTL
change of its own so far, and both build from the same RTL.

Closing figures
~~~~~~~~~~~~~~~

The grade closed with release 1.2's flow settings, the held tile outline and
one added hold padding at the top (the band's ``clk`` scan input, for flat
timing), and no RTL change. The tables give the worst setup slack of each
path class on the final layouts, in func at SS on the flow's own extraction
(``make tile-classes top-classes CLASS_STAGE=final``), for the 800 MHz grade
(release 1.2's layouts, rebuilt at commit d230d7e) and the 900 MHz grade
(run 3, commit 1d02aa6). Every class passes at both grades, and no endpoint
fails.

Tile, ps:

=========================  =======  =======
class                      800 MHz  900 MHz
=========================  =======  =======
loop halving               +21.5    +17.7
loop slab test             +19.6    +19.0
root slab and front end    +32.3    +29.5
projection multipliers     +29.8    +29.8
input ports to registers   +44.0    +32.8
interpolation multipliers  +46.5    +35.0
loop stack and contexts    +107.2   +87.1
registers to output ports  +142.3   +110.1
input buffers              +363.7   +255.3
result register            +386.5   +282.6
test enables               +652.9   +566.2
other                      +1039.4  +937.3
=========================  =======  =======

Top, ps:

================================  =======  =======
class                             800 MHz  900 MHz
================================  =======  =======
job inputs                        +76.6    +19.2
fill inputs                       +23.3    +68.9
crossbar beats into the tiles     +101.1   +75.7
dispatch and crossbar selects     +150.9   +101.9
result ready input                +272.9   +108.1
result merge and result ports     +137.4   +121.3
ready outputs                     +131.3   +127.8
test enables                      +151.0   +130.3
bank and queue macros             +119.7   +133.2
tile outputs into the band        +211.6   +150.7
AHB-Lite, counters and crossings  +160.3   +186.1
other                             +324.1   +306.7
AHB-Lite ports                    +391.3   +312.2
fill staging                      +470.9   +356.6
compute reset                     +500.5   +401.1
job port                          +986.5   +823.1
crossings between clk and hclk    +667.5   +878.3
================================  =======  =======

The loop's classes, which bound the tile at both grades, lost only 1 to
4 ps for the 139 ps shorter period, as the tile's repair took them to
SLVT and larger cells: the tile uses 10.8% SLVT (7.6% at 800 MHz) and 24,104
cells (23,467), 707 of them hold buffers (615). At the top the job inputs
bound the grade. Their share inside fell by 83 ps (710 to 627 ps), and
they carry the hold padding for flat timing. The fill inputs gained 46 ps
although their share inside fell by 70 ps, because the 900 MHz top was a
full layout that placed them afresh, where release 1.2's 800 MHz top kept
release 1.1's placement. The top uses 6.9% SLVT (2.4%) and 1,252 hold
buffers (1,441).

Spare cells
-----------

Release 1.3 holds no spare cell, so any later change of function reaches the
base layers and renews every mask of the level, at the tile those of every
tile of the die. Release 1.4 adds a pool of spare cells to both levels of
both grades, so that a later fix can be made in metal alone. Function, RTL,
outlines, pins, macro positions and the clock trees stay as released.

=====================  ==============================  ==============================
item                   tile (``csc_tile``,             top's own cells
                       ``csc_tile_900``)               (``begonia_csc``,
                                                       ``begonia_csc_900``)
=====================  ==============================  ==============================
groups                 24, on a 4 x 6 grid over the    48, spread over the band's
                       core                            rows in proportion to their
                                                       cell area
coverage               every placed standard cell      within 30 um
                       within 20 um (x plus y) of a
                       group's centre
area                   at most 0.5% of the core        no bar of its own; counted
                                                       in the top's cell area and
                                                       power
=====================  ==============================  ==============================

One group is 13 cells in 5.292 um of row, 1.429 um2:

==========  =====  ===============================  ==========================
function    count  cell                             inputs
==========  =====  ===============================  ==========================
``INV``     2      ``INVx1``, RVT                   1
``NAND``    2      ``NAND2x1``, RVT                 2
``NOR``     2      ``NOR2x1``, RVT                  2
``AOI``     1      ``AOI22x1``, RVT                 4
``OAI``     1      ``OAI22x1``, RVT                 4
``XOR``     1      ``XOR2x1``, RVT                  2
``BUF``     1      ``BUFx2``, RVT                   1
``DFF``     1      ``SDFHx1``, RVT (the scan flop)  4 (CLK, D, SE, SI)
``TIELO``   1      ``TIELOx1``, LVT                 drives the group's 25 inputs
``TIEHI``   1      ``TIEHIx1``, LVT                 none; its output is unloaded
==========  =====  ===============================  ==========================

Each function takes the smallest drive that the level uses, in RVT where the
level uses that drive in RVT and never in SLVT. The top uses no ``AOI22``,
so it takes ``AOI22x1``, the smallest that the flow allows (the ``xp`` sizes
are barred). The tie cells are LVT like the flow's own tie cells, since LVT
comes first in the flow's list.

Cells are named ``spare_gNN_FUNCk`` (``spare_g07_NAND2`` is group 7's second
NAND2) and each group's tie net ``spare_gNN_lo``, at both levels. Every input
of a group, the flip-flop's clock, data, scan input and scan enable too, is
on its tie net, and every output is unloaded. Spares are placed FIXED. The
gates and tie cells carry dont_touch, so that repair neither uses nor
removes them; the flip-flops do not, because a dont_touch register stops the
tree builder in a later full layout, and a change that uses a spare clears
its dont_touch first, since a dont_touch instance cannot be connected. The
spare flip-flops are on no scan chain and no clock net. A change that uses
one connects its clock to the nearest leaf net of its domain and stitches it
into that level's chain.

Count and coverage. At the tile, a grid of c columns and r rows over the
core (67.824 x 102.600 um) leaves every point within (67.824/c + 102.6/r)/2
of a grid point. 4 x 6 gives 17.0 um, which leaves 3 um of the 20 um bar for
the spread of a group's cells about its point; 4 x 5 would leave 1.3 um and
3 x 6 only 0.1 um. The area bar caps the count from above: 24 groups take
34.29 um2, 0.493% of the core's 6,958.7 um2, where 25 would take 0.513%. So
24 is the one count that meets both bars on a regular grid.

At the top, a square grid of pitch p leaves every point within p of a grid
point, so 30 um asks for a pitch of 30 um, about 44 points over the band's
309.7 x 127.4 um. The groups follow the cells instead, by area-weighted
k-means over the placed logic cells, with the weight of each cell beyond
20 um doubled and the points placed again, until the cells all come within
reach (``scripts/spare_grid.py``, which writes each grade's grid file from
its release 1.3 layout). With 48 points every placed logic cell of that
layout lies within 22.0 um of a point at 800 MHz and 21.6 um at 900 MHz,
which leaves 8 um for a group's spread. The points fall in the bus strips,
the logic channels, the centre and the queue area, in proportion to their
cell area; the pool's check gives the final figures from the groups'
centres. The tile's grid is shared by both grades, whose tile outline is
the same.

Area and utilization. The tile's pool adds 34.29 um2 to 4,232.1 um2 of cells
at 800 MHz (utilization 61.3% to 61.8%, bar 62%) and to 4,283.2 um2 at
900 MHz (62.0% to 62.5%, bar 65%), in the flow's final reports of release
1.3 and of the spare stage. The top's 48 groups add 68.58 um2 to 3,415.9 um2
of its own cells at 800 MHz and to 3,462.1 um2 at 900 MHz.

The pool is a stage on each level's final routed layout (``mk/spare.mk``).
At the tile that is release 1.3's layout, which the stage first compares
with release 1.3's record, and at the top the final layout of the RTL as it
stands. The groups are placed into runs of fill and decap cells nearest
their grid points, and the fillers under them removed. Every other cell is
locked while the router routes the tie nets in one incremental session, and
the stage fails if any of them moved. Fill, extraction and the GDS are then
made again. The script that places the pool (``flow/common/spare_pool.tcl``)
takes a layout and a grid file as its settings.

Change in metal alone (release 1.5)
-----------------------------------

Release 1.5 made the tile enable guard (section Tile enables) at the top
of both grades in metal alone, on release 1.4's routed tops with their
spare pools. The tiles kept release 1.4's layouts and views, and every
clock, crossing, outline, pin and macro stayed as released. From release
1.7 the tops are full layouts of the RTL, which holds the guard (section
RTL freeze), and the stage below runs only at commit 89ea1d0.

In gates, each TILE_EN bit's next state takes the written bit when a CTRL
write's data phase ends and either the block is drained or the written bit
is 1, and keeps the bit's value otherwise. The change enters at the
register's select or data input, whichever the netlist offers. The drained
term is formed once from JOB_EN, ``config_busy`` and IDLE and is shared by
the eight bits. The CTRL read path's TILE_EN bits follow the same next state,
so that a read right behind a write shows what the write kept or took.
Synthesis may have merged these selects with JOB_EN's and with the read
mux, so the edit is written from the netlist as it stands, as a list of
spares used, pins cut from their tie nets and pins joined, with gates of
the spare groups nearest the register. A spare is taken only where the
spares of its function that stay unused still cover the top within the bar
of section Spare cells.

- No cell is added, removed, moved or resized, fill included. A gate that
  loses its loads stays in place on its nets.
- Only metal and via masks change. The changed nets route on the metal
  layers alone, on the lowest that close.
- Nothing can be resized or buffered, so the groups are chosen against
  release 1.4's setup slack at SS on the paths into the TILE_EN registers
  and the read data register at both grades, and hold at FF is read on
  every net that is routed again.

The spares used, the nets routed again, the masks that change and the
timing before and after are given in the change's record (``runs/``,
Release 1.5, metal change).
