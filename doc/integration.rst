Begonia-CSC integration notes
=============================

Begonia-CSC culls motion-blurred hair segments for the traversal unit of a
ray-tracing core. It is delivered as one hard block, ``begonia_csc``, in
ASAP7, with eight copies of the tile ``csc_tile`` and 16 memory macros
inside. These notes give what the block needs from the chip and what it
hands over. Behaviour at the ports and registers is in the interface
description (Begonia-CSC interface), and the floorplan, budgets and their
derivations in the specification (Begonia-CSC specification).

The block comes in two grades, at 800 and 900 MHz (section Grades). In
both, the top is a full layout of the RTL as it stands, with the spare pool
placed on its final layout, and the tiles are release 1.4's spared tiles
(section Top layout). The other sections give the 800 MHz grade.

Measured figures in these notes come from the release run of release 1.7
at commit 9b0e87b: the final layouts that ``make signoff`` built from a
clean checkout, sign-off's runs on them, and the views and clock reports
that ``make handoff`` wrote from the same layouts (section Hand-off views).
A figure that the README's targets table holds, such as sign-off's slack,
power, the static drop, test coverage or the tile port budgets' worst
arrivals, is not repeated here: the section names the row. The run record
gives the commands and what was not run (``runs/``, Release 1.7).

Outline and pins
----------------

===============  ===================  ==============================
level            outline (um)         source
===============  ===================  ==============================
``begonia_csc``  309.744 x 339.120    abstract of the final layout
``csc_tile``     69.984 x 104.760     abstract of the final layout
===============  ===================  ==============================

The outline follows the tile's synthesized area (Begonia-CSC
specification, section Floorplan), so it moves when the tile's netlist
changes. The traversal unit lies to the west, L1 to the
east and the fabric to the north.

Pins of the top, by edge, from its abstract:

=====  =====  ====  ===================  ==========================================
edge   layer  pins  span along the edge  ports
=====  =====  ====  ===================  ==========================================
west   M6     346   y 108.0 to 230.5     job link, result link, ``scan_en``,
                                         ``test_mode``, ``scan_in``, ``scan_out``
east   M6     142   y 108.2 to 230.3     fill port
north  M7     86    x 80.7 to 228.1      AHB-Lite, ``hresetn``, ``hclk``,
                                         ``clk``, ``rst_n``
south  none   0
=====  =====  ====  ===================  ==========================================

West and east pins lie within the band's height, and north pins over tiles 1
and 2. The supply pins are the M9 straps, 1.6 um wide and the full height of
the die, 57 for VDD and 57 for VSS, with the bumps on them.

The tile has its 255 signal pins on its south edge on M5 (x 2.0 to 68.0 um).
Its supply pins are 19 VDD and 19 VSS straps on M6 across its width, which
the top joins from M7. The top places the north row in R0 and the south row
in MX, so every tile's pin edge faces the band.

Keep-outs and layers
--------------------

- The top's abstract blocks M1 to M9 over the whole die. Signals route on M2
  to M7 and the supply on M7 to M9, so the chip routes nothing over the block
  and places nothing inside it.
- The abstract blocks M9 too, apart from the supply straps, so the chip
  meets the block on M9 only at the bumps (section Bumps and feed points).
- The abstract carries no halo. The signal pins lie on the die's edge, so
  the chip's wires reach them from outside on the pins' layer (M6 west and
  east, M7 north).
- The tile's abstract blocks M1 to M6. M7 and above are free over a tile,
  and the top uses M7 there for signals and M7 to M9 for its grid.

Bumps and feed points
---------------------

VDD and VSS bumps alternate on a 25 um checkerboard, with 16 um pads on the
M9 straps. The final floorplan holds 12 columns by 13 rows, 156 bumps: 78 on
VDD and 78 on VSS. A bump at column c and row r (counted from 0 at the
south-west) stands at x = 17.372 + 25c um and y = 19.560 + 25r um, and is on
VDD where c + r is even and on VSS where it is odd.

Each bump feeds the M9 straps of its rail under its pad at points 4 um apart:
936 points on VDD and 912 on VSS. Sign-off takes these points as the ideal
supply, so the chip must deliver its supply at every bump. The floorplan
step writes both lists, and the hand-off carries them:

====================================  ==============================================
file                                  contents
====================================  ==============================================
``begonia_csc.bumps.txt``             one line a bump: rail, centre x and y, pad
                                      size, in um
``begonia_csc.power_sources.toml``    the feed points of each rail (layer, x, y),
                                      as sign-off reads them
====================================  ==============================================

Clocks
------

=========  ==============================  ====================  ============
port       func                            shift                 edge
=========  ==============================  ====================  ============
``clk``    800 MHz (1.25 ns)               100 MHz scan clock    north
``hclk``   400 MHz (2.5 ns), asynchronous  100 MHz scan clock    north
           to ``clk``
=========  ==============================  ====================  ============

``clk`` drives the band, the 16 memories and the eight tiles from one tree.
``hclk`` drives only the AHB-Lite block. Port budgets count from the mean
arrival of the clock at the block's port registers, so the chip balances its
own clock tree to that arrival and not to the clock pin.

Insertion delay and skew from the clock port, measured by the project's
clock report on the final layouts with the hand-off SPEF and the func SDC.
Late arrivals at SS and early arrivals at FF, with the SDC's derates (1.05
late, 0.95 early). Skew is the largest less the smallest arrival of the
group.

=========  ============================  =====  ===========================  ===========================
clock      sinks                         count  SS late: min, mean, max      FF early: min, mean, max
                                                (skew), ps                   (skew), ps
=========  ============================  =====  ===========================  ===========================
``clk``    band registers                4,490  385.0, 471.4, 494.7 (109.7)  212.2, 246.0, 276.9 (64.7)
``clk``    bank RAM clock pins           12     411.7, 428.9, 452.1 (40.4)   212.4, 221.8, 230.7 (18.2)
``clk``    queue macro clock pins        8      366.4, 388.4, 408.8 (42.4)   202.6, 210.8, 217.9 (15.3)
``clk``    tile ``clk`` pins             8      254.7, 281.6, 308.0 (53.2)   127.8, 151.9, 179.1 (51.3)
``hclk``   AHB-Lite registers            287    213.2, 218.4, 220.7 (7.5)    105.6, 107.0, 108.6 (3.0)
``clk``    tile registers, tile alone    6,186  210.8, 217.8, 224.5 (13.7)   98.5, 107.5, 113.3 (14.8)
=========  ============================  =====  ===========================  ===========================

- The band's ``clk`` registers are the 4,488 of its scan chain and the two
  of the compute reset synchronizer.
- A queue macro has two clock pins, one for writes and one for reads.
- The tile's own tree is measured on the tile alone, from its ``clk`` pin
  driven as its func SDC drives it (``BUFx4_ASAP7_75t_R``). Inside the top a
  tile's registers are clocked at the arrival at its ``clk`` pin plus its own
  tree, and the top's tree balances that sum against the band's registers.
- The memories' arrivals rest on their typical-only timing views, so they are
  estimates.
- The clock report also lists the worst pairs that the timer's skew report
  finds. These pair a tile's ``clk`` pin, which is not the clock of the
  tile's registers, with a band register, or end at clock gates, whose
  checks differ from a register's, so they are not the skew that the chip
  sees.

Resets
------

=============  ==============================  ================================
reset          the chip drives it              minimum length
=============  ==============================  ================================
``rst_n``      at any time, asynchronously     16 ``clk`` cycles (20 ns), with
                                               both clocks running
``hresetn``    released synchronously to       4 ``hclk`` cycles
               ``hclk``, timed as an AHB-Lite
               input
=============  ==============================  ================================

Both are active low. Either reset may be given alone, and the other domain
keeps working. ``rst_n`` passes through a synchronizer inside the block, so
its release needs no timing from the chip. It loses the jobs and results in
flight, and the bank contents stay. After its release ``job_ready`` and
``fill_ready`` stay low until the compute side holds its configuration, so
the traversal unit and L1 only wait on ready. The effects of each reset are
listed in the specification (section Clocks and resets).

When ``rst_n`` asserts, ``job_ready``, ``fill_ready`` and ``res_valid``
fall at once, with no timing relation to ``clk``. A transfer offered in the
cycle of the assertion therefore has a free outcome at the pin: the source
may or may not see it taken, and the block may have taken it either way.
The reset discards what the block took then. A job gives no result and no
count, and a fill word writes no bank, except that a word 2 taken at the
edge nearest the assertion can still commit its segment whole. The last
bank write comes at most three ``clk`` edges after ``rst_n`` falls, before
the reset lands. The reset also empties the staging register, so L1 sends
every word of an unfinished segment again after the release.

In test mode ``rst_n`` reaches the compute registers directly, without the
synchronizer, so the tester drives it in step with the scan clock. A tile's
``rst_n`` comes from a ``clk`` register of the band and is timed as a tile
input.

CTRL.JOB_EN resets to 0. After power-up the block accepts no job until
software writes JOB_EN = 1, which it does after L1 has filled the segments
that the first jobs read. After ``hresetn`` alone, ``job_ready`` falls within
16 ``clk`` cycles (20 ns, at 800 MHz; the interface note gives each grade's
figure) and the jobs accepted before then are answered. After
``rst_n`` alone, ``job_ready`` follows JOB_EN as software last wrote it
(Begonia-CSC interface, section AHB-Lite registers).

Links
-----

The job, result and fill links are valid/ready. A transfer happens at a
rising ``clk`` edge where both are high, and the source holds valid and data
until then. ``job_ready`` and ``fill_ready`` come from registers.
``res_ready`` is used inside the block without a register, and may change in
any cycle. Results leave in any order across tiles, and the traversal unit
matches them to jobs by their tag.

Fill order
~~~~~~~~~~

L1 must send words 0, 1 and 2 of a segment in consecutive accepted fill
transfers, in that order, with no other fill transfer between them. Words
out of this order are staged, dropped or committed as the staging rules of
the specification say, without a report. A dropped word leaves the bank as
it was. ``fill_word`` 3 is accepted and dropped.

A job sees every segment whose word 2 was accepted at or before the edge
that accepted the job. A job accepted earlier sees the old or the new
segment, wholly. So the chip must let the traversal unit send a job that
needs a new segment only after L1's word 2 has been accepted (Begonia-CSC
specification, section Fills and jobs on one segment).

AHB-Lite
~~~~~~~~

- The block is a slave for 32-bit word transfers at word-aligned addresses,
  with zero wait states. Other sizes, misaligned or unmapped addresses and
  writes to read-only registers get the two-cycle ERROR response.
- ``haddr`` has 8 bits. The fabric's decoder gives the block its ``hsel``
  and the low byte of the address.
- ``hready`` is the bus's ready from the fabric's multiplexor. The block
  takes an address phase only while it is high.
- The block has no ``hburst``, ``hprot`` or ``hmastlock`` ports. It serves a
  burst as single transfers and does not read ``htrans[0]`` or
  ``hwdata[31:16]``.
- Counter reads return the last snapshot. Software writes SNAP and waits for
  STATUS bit 2 to clear before it reads them (Begonia-CSC interface, section
  AHB-Lite registers).
- STATUS[3] is IDLE, 1 when every accepted job has had its result
  transferred, and STATUS[1] stays set for two ``hclk`` cycles after each
  configuration round (section Resets gives CTRL.JOB_EN's reset value).
- A CTRL write sets every TILE_EN bit that it writes as 1, always, and
  clears a bit that it writes as 0 only while the block is drained at the
  ``hclk`` edge that ends its data phase: JOB_EN 0, no configuration round
  pending, in transfer or in its two-cycle tail, and IDLE 1. Otherwise the
  bit keeps its value, the write still gets OKAY and starts a round, and
  nothing says that the clear was refused (Begonia-CSC interface, section
  AHB-Lite registers).

Before a compute reset, a change of PAD, a clear of TILE_EN bits, or a fill
of segments that jobs may read, software drains the block:

1. Read CTRL and write it back with JOB_EN = 0 and TILE_EN unchanged.
2. Read STATUS until bit 1 reads 0.
3. Read STATUS until bit 3 reads 1.

From the read that ends step 3 no job is accepted and none is in flight,
whatever the phase between ``clk`` and ``hclk``. The traversal unit must
also take the results, since a result held by ``res_ready`` low keeps IDLE
at 0. Step 1 stays a read-modify-write. A write of CTRL = 0 in
mid-traffic does not hang step 3: its clear of TILE_EN is refused and the
queued jobs finish. On a block that is already drained (a drain run twice,
or before the first fill) the same write disables every tile, so the
restart writes the TILE_EN bits that it wants together with JOB_EN = 1
rather than reading CTRL back.

To disable tiles, software drains the block, reads STATUS until one read
shows bit 1 = 0 and bit 3 = 1, writes CTRL with the new TILE_EN and no
other CTRL or PAD write in between, and reads CTRL back. A bit written as 0
that reads 1 was refused: the write came inside a round, after a reset,
with JOB_EN 1 or with a job in flight, and software drains and tries again
(Begonia-CSC interface, section Clearing tile enables). Setting bits needs
no drain.

Port timing
-----------

The chip must meet the budgets of the top ports (Begonia-CSC specification,
section Port budgets). A budget is the delay allowed outside the block,
counted from the mean clock arrival at the block's port registers. The
minimum delay outside is 0 ps for every port, so an input may change at the
mean clock arrival but not before it. The block's timing assumes that every
input is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives
5 fF. ``rst_n`` has no budget, since it is asynchronous.

The hand-off SDC of each mode holds these budgets as numbers, with the
clock register that stands nearest the mean arrival as the reference pin of
every port delay. The tile's port budgets are in the same section of the
specification. They split each cycle between the band and the tile, and
they concern the chip only where it reuses the tile on its own. The tile's
Liberty views are written with them, and ``make tile-budgets`` reads the
band's arrival at every tile input pin and the required time at every tile
output pin from the routed top, counted from the tile's mean clock
arrival. The README's targets table (tile port budgets at the top) gives
the band's latest arrival at the tile inputs and test enables and the
range of the required times at the outputs. Their pins, and the earliest
arrivals at FF:

==================================  ==========  ============================  ====================================
tile pins                           budget      worst pin at SS               band at FF, earliest
==================================  ==========  ============================  ====================================
inputs (beats, credits, ``rst_n``)  0 to 950    ``u_tile4/beat_data[144]``    22.6 ps (``u_tile2/beat_valid``)
``scan_en``, ``test_mode``          0 to 800    ``u_tile3/test_mode``         11.6 ps (``u_tile4/scan_en``)
outputs, required time              -25 to 800  ``u_tile4/node_done``         ``u_tile5/result_data[21]``
==================================  ==========  ============================  ====================================

Timing with the hand-off views, the router's extraction in the sessions of
``make handoff`` (SS) and its clock reports (FF):

=====  =====  ===========  ==========  ===========  ==========
level  mode   setup at SS  hold at SS  setup at FF  hold at FF
=====  =====  ===========  ==========  ===========  ==========
top    func   +89.0 ps     +35.6 ps    +316.9 ps    +9.9 ps
tile   func   +19.6 ps     +28.4 ps    +155.2 ps    +9.0 ps
=====  =====  ===========  ==========  ===========  ==========

Sign-off extracts the same layouts itself, and its slacks stand in the
README's targets table (compute clock at SS, hold). The router's extraction
in the hand-off is the more pessimistic of the two at setup and the less at
hold, at both levels and both grades. Flat timing across the tile edge
(``make own-targets``), on sign-off's netlists and parasitics with each
tile's SPEF read at its instance, passes in both modes at SS and FF. Its
worst slacks in mode func are in the README's targets table (flat timing
across tile edges); setup at FF reads +315.2 ps, and mode shift reads
+455.0 ps of setup at SS and +804.1 ps at FF with the same hold as func.
The worst paths across the tile edge, in mode func:

=====================  ===========  ==========  ===========  ==========
path                   setup at SS  hold at SS  setup at FF  hold at FF
=====================  ===========  ==========  ===========  ==========
into a tile            +187.0 ps    +123.1 ps   +680.6 ps    +40.9 ps
out of a tile          +296.5 ps    +133.6 ps   +737.1 ps    +48.5 ps
=====================  ===========  ==========  ===========  ==========

Flat timing counts the input budgets from the mean clock arrival over all
registers, the tiles' among them, where the hand-off SDC counts them from
the top's own. The top's last repair stage (``top-eco``, on extracted
wires) therefore pads the hold of the job, fill and result-ready inputs and
of the band's ``clk`` scan input (``scan_in[16]``) by 25 ps beyond the
SDC's (run record Top 07). The flat timing logs in the hand-off give the
worst paths into and out of a tile at each corner and mode.

Power and IR drop
-----------------

The block is designed for a static drop of at most 3% a rail, shared as
0.4% inside the tile and 2.6% in the top's grid (Begonia-CSC specification,
section Power and IR drop).

The block's power at the workload, each tile's, and the worst rail's static
drop at each level are in the README's targets table (power, static IR
drop). Sign-off's power and IR runs also give:

====================================  ==========================  ==========================
figure                                800 MHz                     900 MHz
====================================  ==========================  ==========================
macros: tiles and memories            121.38 mW                   135.36 mW
the top's own cells                   12.58 mW                    14.33 mW
static drop, top, VSS                 1.94%                       2.18%
static drop, tile, VSS                0.059%                      0.058%
====================================  ==========================  ==========================

The top's own cells are the block's power less that of its macros. VDD is
the worse rail at both levels. The top's largest drops lie at the queue
macros on the west edge (``u_queue.u_rf1`` on VDD, ``u_queue.u_rf0`` on
VSS), and the tile's at buffers of its clock tree.

The power and the drop are estimates. The memories have only a typical
Liberty view, and sign-off counts their power from that view and the locked
figures of 3 mW a bank RAM and 1 mW a queue macro. The workload's activity
comes from a simulation without cell delays, so glitch power is left out.
The drop assumes an ideal supply at every feed point, so the chip's own
drop to the bumps comes on top.

Modes and scan
--------------

=======  ===========  =============  ============================================
mode     ``scan_en``  ``test_mode``  clocks
=======  ===========  =============  ============================================
func     0            0              ``clk`` 800 MHz, ``hclk`` 400 MHz
shift    1            1              100 MHz scan clock on both clock ports
capture  0            0              one pulse on ``clk`` or ``hclk``, never both
=======  ===========  =============  ============================================

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, on
the west edge. Each hop in a chain inverts the shifted data, since the scan
flops have only an inverted output. Scan inputs and outputs take a quarter
of the clock period outside the block. Lengths are those of the final
layouts, the same at both grades, as the scan shift simulation counts them:

===========  =====  ==========================  ========
chain        clock  contents                    flops
===========  =====  ==========================  ========
2i, 2i + 1   clk    chains 0 and 1 of tile i    3,093
16           clk    the band's ``clk`` flops    4,488
17           hclk   the band's ``hclk`` flops   287
===========  =====  ==========================  ========

Chain 16 is the longest and sets the time to load a pattern, 44.9 us at
100 MHz. The two flops of the compute reset synchronizer have an
asynchronous reset and stay off the chains.

At both levels every clock gate's test enable is ``scan_en`` or
``test_mode`` (Begonia-CSC specification, section Test), so every gate is
open in shift. The block's pattern set captures with both at 0, so that
each gate follows its own enable and the patterns test the enable logic. A
capture with ``test_mode`` at 1 would open every gate and leave that logic
to the testbench alone (``make gate-check``). A pattern generator that
reuses the tile alone sees the same rule at the tile's own ``scan_en`` and
``test_mode``.

The block ships a stuck-at pattern set for the top (section Stuck-at
patterns). The scan shift simulations flush all 18 chains of the final
netlists with no mismatch at both grades.

Stuck-at patterns
-----------------

The block comes with a stuck-at pattern set for its top, written as STIL
(IEEE 1450) by the project's own generator (Begonia-CSC specification,
section Test). It tests the eight tiles and the band in one pass through
the top's 18 chains. It is generated from each grade's final netlists, so
every new layout has a set of its own. ``make handoff`` puts the set in the
top's test folder (``build/handoff/begonia_csc/test/``, and under
``build/900/handoff`` for the 900 MHz grade):

==================================  =========================================
file                                contents
==================================  =========================================
``begonia_csc.stil``,               the pattern set
``begonia_csc_900.stil``
``protocol.stil``                   the STIL's signals, timing, chains and
                                    procedures, without the cell lists and
                                    the patterns
``coverage.txt``                    the generator's coverage report: classes
                                    by region, test and fault coverage,
                                    pattern count and test cycles
==================================  =========================================

``make handoff-readback`` reads the STIL back against ``coverage.txt``.
The classed list of every fault stays in the build (``faults.txt`` of the
generator's folder).

The tester reaches these pins and no others:

===================  =========  ===============================================
pin                  direction  during the test
===================  =========  ===============================================
``clk``, ``hclk``    in         the 100 MHz scan clock on both in shift; one
                                pulse on one of them in capture
``scan_en``          in         1 in shift, 0 in capture
``test_mode``        in         1 in shift, 0 in capture
``rst_n``,           in         one value a pattern, held through its load and
``hresetn``                     capture (1 in most patterns)
``scan_in[17:0]``    in         chain data
``scan_out[17:0]``   out        chain data, strobed
===================  =========  ===============================================

The functional ports are not in the STIL. The patterns take every
functional input as unknown and never look at a functional output, so the
core may hold the inputs at any value during the test, and the outputs
toggle while the chains shift.

Timing. Every vector is 10 ns. A pulsed clock rises at 5 ns and falls at
8 ns, the inputs change at 0 ns, and ``scan_out`` is strobed at 3 ns. The
STIL holds one waveform table and three procedures:

- ``load_unload``: one vector with both clocks low and ``scan_en`` =
  ``test_mode`` = 1, then one shift vector for each flop of chain 16,
  the longest, that pulses both clocks. A chain of L flops takes its L
  scan-in bits in the last L shifts and gives its L scan-out bits in the
  first L.
- ``capture_clk`` and ``capture_hclk``: one vector with both clocks low and
  ``scan_en`` = ``test_mode`` = 0, one that pulses ``clk`` or ``hclk``, and
  one with both clocks low and both enables back at 1. The enables thus
  change only with the clocks low, 15 ns before the capture edge and 12 ns
  after it.

Each pattern sets ``rst_n`` and ``hresetn`` in a vector of its own, then
calls ``load_unload``, which also unloads the pattern before it, then one
capture procedure. The set opens with the chain test (0011 repeated into
every chain, unloaded with no capture) and ends with a last
``load_unload``. The chains' cells are listed from ``scan_in`` in the
STIL's scan structures, each with the ``!`` that marks an inverting hop,
and the data strings are port values with every inversion counted.

Each grade's set is the release run's, made at seed 1 on 8 threads. Its
pattern count, test time and test coverage by region stand in the README's
targets table (stuck-at coverage, stuck-at patterns), and the generator's
report (``coverage.txt``) gives every region and class. The set holds:

====================================  ==================  ==================
figure                                800 MHz             900 MHz
====================================  ==================  ==================
the chain test                        1                   1
captures on ``clk``                   1,901               1,737
captures on ``hclk``                  21                  24
vectors                               8,644,526           7,921,153
fault coverage, top, collapsed        94.692%             94.379%
fault coverage, top, uncollapsed      92.259%             91.902%
====================================  ==================  ==================

Coverage is on collapsed faults (specification, section Test). The band
and the pattern count meet their bars at both grades; the tiles and the
whole top miss theirs and stand among the open items. Every capture pattern
was simulated on the grade's final netlist from the STIL with no mismatch,
and the chain test and patterns 1 to 10 through all 18 chains with the
file's own vectors. Of a sample of 244 detected faults, injected one at a
time, all 244 were caught at 800 MHz and 243 at 900 MHz. The one missed
is ``u_crossbar.segment_q[119]``'s scan enable stuck at 0, which the
generator counts as detected by the chain test's rule: in the chain test's
simulation that flop loads its data input during the shift, which comes
from the memories' outputs, and the simulation, which holds those unknown,
ended with chain 16 unknown rather than different (section Open items).

What the patterns do not cover, with the counts of the shipped sets:

- The memory arrays. The 16 macros are black boxes, their outputs unknown
  and their inputs unobserved. Their arrays need a memory test, a BIST with
  its repair or a test through AHB-Lite, which is not in this block. The
  logic that only the macros drive or observe (the memories' shadow,
  17,085 collapsed faults at 800 MHz and 17,092 at 900 MHz, with the
  write data and addresses that several macros share) is mostly untested
  too, at 38.2% test coverage at both grades.
- The functional ports' cones. The functional inputs are unknown and the
  functional outputs unobserved, so the logic between the ports and their
  registers, and the logic that reads a pin directly (``res_ready``'s load
  enables, the AHB-Lite address phase and ``hwdata``), is mostly untested:
  7,051 collapsed faults at 800 MHz and 7,058 at 900 MHz, at 64.7% test
  coverage at both grades. A test that drives and observes these ports
  from the core's side reaches them.
- The blocked faults, 388 at 800 MHz and 389 at 900 MHz. Nearly all are
  the clock gates' test enables stuck at 0 (36 in each tile and 43 in the
  band, at both grades) and the logic before them, which only a capture
  with ``scan_en`` or ``test_mode`` at 1 could show. A shift with a gate's
  enable low shows most of them, but the patterns do not count that.
- The TILE_EN guard. Its drained term changes a TILE_EN bit only when the
  written bit is 0, and ``hwdata`` is unknown in every capture, so a fault
  that changes the guard alone has no test. The guard's own faults were not
  counted on the shipped tops, whose netlists keep no boundary around the
  guard's logic. The testbench's guard tests (``drain_zero``,
  ``tile_guard``, ``guard_resets`` and the guard assertion) stand for them
  at the core level.
- The faults that the chain test detects by rule: every fault on a scan
  path or on a scan flop's or clock gate's clock path, and the scan enable
  tree stuck at its capture value. No capture pattern detects them
  (280,923 collapsed faults at 800 MHz and 280,217 at 900 MHz), and the
  generator does not simulate the shift, so they count only if the chain
  test and the patterns run as given, every load and unload included.
- The aborted faults (12,857 at 800 MHz and 18,732 at 900 MHz, of which
  12,733 and 18,581 lie in the tiles, mostly in their adder, majority and
  and-or cells), for which the generator found no test within its limits.
- The redundant faults (28,620 and 28,414 collapsed), which have no test.
  Most are an input of an AO32, OA332 or AO332 on the same net as
  another input of that cell, which synthesis leaves behind. A stuck-at
  there changes nothing at the cell's output.

Hand-off views
--------------

``make handoff`` writes one folder a level under ``build/handoff``
(``BUILD``), ``build/handoff/begonia_csc/`` and ``build/handoff/csc_tile/``.
It needs the stages through ``top-spare`` and ``tile-spare-views`` (both
levels with the spare pool), and runs any of them that is not up to date.
A missing input of its own, such as a view or a flat timing log, fails it.
It does not run the flat timing again. ``make handoff-tile`` and ``make
handoff-top`` build one level.

==================  =====  ======================================  ==============================
view                level  file in the level's folder              from
==================  =====  ======================================  ==============================
merged GDS          both   ``LEVEL.gds``                           ``tile-spare``,
                                                                   ``top-spare``
LEF abstract        both   ``LEVEL.lef``                           tile: ``tile-spare-views``, top:
                                                                   the script of ``top-views``
final netlist       both   ``LEVEL.v``                             the final database
LVS netlist         both   ``LEVEL.pg.v``                          the final database
SPEF                both   ``LEVEL_SS.spef``, ``_TT``, ``_FF``     one extraction a corner
SDC                 both   ``LEVEL_func.sdc``, ``_shift``          the timer, one session a mode
Liberty             tile   ``csc_tile_SS.lib``, ``_TT``, ``_FF``   ``tile-spare-views``
clock report        both   ``LEVEL_clocks_SS.rpt``, ``_FF``        the clock report
flat timing         both   ``flat/MODE.CORNER.log``                ``flat-timing``, copied
bump list           top    ``begonia_csc.bumps.txt``               ``top-floorplan``
feed points         top    ``begonia_csc.power_sources.toml``      ``top-floorplan``
manifest            both   ``MANIFEST.txt``                        ``make handoff``
==================  =====  ======================================  ==============================

- The netlists, SPEF and SDC come from sessions of the router on the final
  database, one corner or one mode a session, each with that corner's
  Liberty alone. The final netlist leaves out the physical-only cells and
  equals the flow's own. The LVS netlist keeps the fill, decap and tap cells
  (ASAP7 has no antenna cell) and adds the supply connections.
- ASAP7 has one set of extraction rules, so the three SPEF files differ only
  slightly. They keep the coupling capacitances by pairs of nets.
- Each SDC is read after the clock tree, as sign-off reads it, and written
  out by the timer with every sourced file and procedure resolved. Port delays
  name a register clock pin as reference, and the clocks are propagated.
  The top's SDC keeps the 10% derate of the two memories.
- The top's timing views are left to the chip, which times the final
  netlist with its SPEF and the SDC of each mode. The tile enters that
  timing by its Liberty view of the corner, or flat by its own netlist and
  SPEF.
- The flat timing logs come from the sign-off runs' netlists and
  parasitics, which sign-off extracts itself. ``make handoff`` copies a
  log only if it holds its PASS line.
- The manifest gives the commit, whether the work tree had changes, the
  stamps of the stages read, and the size and sha256 of each file.
- ``make clock-report-bad`` runs the clock report with its parasitics
  missing, which must fail.

``make handoff-readback`` loads each view once with the tool that an
integrator would use, and writes each load's result to
``handoff/readback/record.txt``; any failed load fails it, and
``handoff-readback-bad`` shows each load failing on a damaged copy:

- each level's LEF, the tile's Liberty at SS, TT and FF, the netlist, SPEF
  and func SDC in a timing run of that level at each corner, which must
  link with no unresolved cell, with the LEF's pins equal to the Liberty
  cell's (tile) or the netlist's ports (top);
- each GDS in KLayout: one top cell whose box equals the DEF's die and the
  LEF's size, and the tile cell inside the top equal to the tile's own GDS;
- each mode's SDC read by the timer against the netlist, with no warning;
- each final netlist elaborated by the simulator with the kit's cell
  models, and each LVS netlist proved equal to it by the equivalence
  checker;
- the top's STIL: its blocks close, its chains are those of its signals,
  every scan string has its chain's length, and its pattern count equals
  the coverage report's.

That makes 17 loads a grade, and the README's targets table (hand-off
views read back) gives the release run's result. The timing loads read the
written SDC and the SPEF in the timer, not the router's sessions of
section Port timing, and read:

===============  =======  ===========  ==========  ==========
level            grade    setup at SS  hold at SS  hold at FF
===============  =======  ===========  ==========  ==========
``begonia_csc``  800 MHz  +89.0 ps     +35.6 ps    +8.0 ps
``csc_tile``     800 MHz  +21.6 ps     +28.4 ps    +9.0 ps
``begonia_csc``  900 MHz  +62.1 ps     +12.9 ps    +10.0 ps
``csc_tile``     900 MHz  +18.2 ps     +29.5 ps    +9.8 ps
===============  =======  ===========  ==========  ==========

The manifests of the 900 MHz views list one changed file in the work tree,
``runs/signoff.csv``, which a ``--record`` run of sign-off had rewritten
before that hand-off; no view reads it. ``make handoff GRADE=900`` writes
the 900 MHz grade's views, from its own layouts and mode constraints, into
``build/900/handoff``.

The SDC files in ``constraints/`` are the sources. The functional mode reads
``begonia_csc_func.sdc`` and the shift mode ``begonia_csc_shift.sdc``, which
set ``scan_en`` and ``test_mode`` by case analysis. ``begonia_csc.sdc``
leaves both free and is for the flow only.

Top layout
----------

The top of each grade is a full layout of the RTL as it stands (``make
top-final``), with the spare pool placed on its final layout (``make
top-spare``, section Spare cells). It reads the spared tile's views and
GDS, as the tile ships. The tiles are release 1.4's spared tiles,
unchanged, so the top is a layout of its own on every layer around
unchanged tiles.

Spare cells
-----------

Both levels of both grades carry a pool of spare cells, so that a later fix
can be made in metal alone (specification, section Spare cells). At the
tile the pool was added as an ECO on release 1.3's routed layout, whose
placed cells are unchanged, and at the top the same stage places it on the
final layout. The pool's cells stand where fill and decap cells stood.

==================  ===========================  ===========================
item                tile                         top's own cells
==================  ===========================  ===========================
groups              24, a 4 x 6 grid             48, in the bus strips, the
                                                 centre, the queue and fill
                                                 areas
cells               312                          624
area                34.29 um2 (0.49% of the      68.58 um2 (0.34% of the
                    core)                        core)
reach (bar)         every logic cell within      every logic cell within
                    20 um of each function       30 um of each function
leakage at SS       0.32 uW                      0.65 uW
==================  ===========================  ===========================

The README's targets table (spare pool) gives each level's reach at each
grade, as the spare check measures it.

A group is two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``,
an ``OAI22x1``, an ``XOR2x1``, a ``BUFx2`` and an ``SDFHx1`` in RVT, a
``TIELOx1`` that drives all 25 of the group's inputs on net
``spare_gNN_lo``, and an unloaded ``TIEHIx1``. Cells are named
``spare_gNN_FUNCk`` (FUNC is ``INV``, ``NAND``, ``NOR``, ``AOI``, ``OAI``,
``XOR``, ``BUF``, ``DFF``, ``TIELO`` or ``TIEHI``). The spares are FIXED;
gates and tie cells carry dont_touch, the flip-flops do not. The tie wires
run on M1 to M3 only. The spare flip-flops are on no chain and no clock
net: an unused one is a register without a clock, which a chip-level check
that counts registers or chains must take apart (by its clock pin on a
``spare_g*_lo`` net), as the block's own scan, flat timing and targets
checks do. Each tile view's report counts them apart from the 6,186
``clk`` registers over which the mean clock latency is taken.

``make spare-check`` (``GRADE=900`` too) reads each level's final database,
DEF, netlist and chains and checks all of the above; the tile's spare stage
compares its start with release 1.3's record before it runs. Every spare is
unused.

A later change in metal alone cuts spares off their tie nets, joins them to
the nets that the new logic needs and routes the changed nets on metal
only. The stages for such a change (``mk/trial.mk``, ``mk/metal.mk``)
stay in the tree outside the build; they run at commit 89ea1d0, and their
run records give the steps.

Grades
------

The block comes in two grades with the same function, RTL, pins, outline
and macro positions, so either drops into the same die floorplan. They
differ in the compute clock, the port budgets that scale with it, and their
layouts. Each grade is a set of files and builds into a folder of its own:

============================  ==============================================  ==============================================
item                          800 MHz grade                                   900 MHz grade
============================  ==============================================  ==============================================
make variable                 none (``GRADE=800``)                            ``GRADE=900``
build folder                  ``build/``                                      ``build/900/``
views (``make handoff``)      ``build/handoff/LEVEL/``                        ``build/900/handoff/LEVEL/``
top layout                    a full layout of the RTL, with the spare pool   the same, at its own clock
sign-off configurations       ``csc_tile``, ``begonia_csc``                   ``csc_tile_900``, ``begonia_csc_900``
mode constraints              ``constraints/begonia_csc_func.sdc``,           ``constraints/begonia_csc_900_func.sdc``,
                              ``_shift``                                      ``_shift``
``clk``                       1.25 ns                                         1.111 ns
``hclk``, scan shift          2.5 ns, 10 ns                                   2.5 ns, 10 ns
============================  ==============================================  ==============================================

Both grades read the mode files in ``constraints/graded``, with the period,
the crossing bound and the budgets from ``constraints/grade_800.sdc`` or
``constraints/grade_900.sdc``. ``make signoff`` builds and signs off both
grades; ``make signoff GRADE=900`` (or ``GRADE=800``) one of them, and
``make handoff GRADE=900`` writes the 900 MHz views. Every other section of
these notes gives the 800 MHz grade's figures; this section gives the
900 MHz grade's, from the same release run. A view of one grade never
mixes with the other's: the 900 MHz top is timed and powered with
``csc_tile_900``'s views.

900 MHz port budgets
~~~~~~~~~~~~~~~~~~~~

Each compute port keeps its share of the period, since the traversal unit
and L1 run on the same core's clock. The minimum delay outside stays 0 ps.

==========================================  ========  ========
ports                                       800 MHz   900 MHz
==========================================  ========  ========
``job_valid``, ``job_data``, ``job_ready``  500 ps    444 ps
``res_valid``, ``res_data``                 560 ps    498 ps
``res_ready``                               500 ps    444 ps
fill inputs, ``fill_ready``                 625 ps    556 ps
AHB-Lite, ``hresetn``                       1,125 ps  1,125 ps
scan ports, ``scan_en``, ``test_mode``      25%       25%
tile inputs                                 0 to 950  0 to 811
tile ``scan_en``, ``test_mode``             0 to 800  0 to 661
tile outputs, required time                 -25 to    -25 to
                                            800       661
==========================================  ========  ========

On the grade's final layouts ``make tile-budgets GRADE=900`` counts the
band's figures at the tile pins from each tile's mean clock arrival. The
README's targets table (tile port budgets at the top) gives the latest
arrivals and the range of the required times; their pins, and the earliest
arrivals at FF:

==================================  ==========  ============================  ====================================
tile pins                           budget      worst pin at SS               band at FF, earliest
==================================  ==========  ============================  ====================================
inputs (beats, credits, ``rst_n``)  0 to 811    ``u_tile0/beat_data[137]``    41.4 ps (``u_tile6/beat_index[0]``)
``scan_en``, ``test_mode``          0 to 661    ``u_tile3/test_mode``         18.1 ps (``u_tile4/test_mode``)
outputs, required time              -25 to 661  ``u_tile4/node_done``         ``u_tile5/result_data[46]``
==================================  ==========  ============================  ====================================

900 MHz clocks
~~~~~~~~~~~~~~

Insertion delay and skew from the clock port on the grade's final layouts,
measured as in section Clocks (hand-off SPEF, func SDC):

=========  ============================  =====  ===========================  ===========================
clock      sinks                         count  SS late: min, mean, max      FF early: min, mean, max
                                                (skew), ps                   (skew), ps
=========  ============================  =====  ===========================  ===========================
``clk``    band registers                4,490  404.0, 443.3, 470.1 (66.1)   205.0, 224.9, 240.8 (35.8)
``clk``    bank RAM clock pins           12     373.6, 401.0, 420.4 (46.9)   190.6, 200.0, 208.8 (18.2)
``clk``    queue macro clock pins        8      323.6, 342.8, 359.3 (35.7)   173.3, 180.8, 185.4 (12.1)
``clk``    tile ``clk`` pins             8      248.9, 258.2, 269.6 (20.7)   130.4, 138.2, 149.8 (19.4)
``hclk``   AHB-Lite registers            287    194.3, 197.4, 199.5 (5.2)    92.0, 95.3, 97.3 (5.3)
``clk``    tile registers, tile alone    6,186  202.3, 211.4, 221.1 (18.8)   97.7, 105.0, 111.3 (13.6)
=========  ============================  =====  ===========================  ===========================

900 MHz timing
~~~~~~~~~~~~~~

Timing with the hand-off views (the router's extraction, as in section Port
timing), and flat timing's worst paths across the tile edge on sign-off's
netlists and parasitics:

==========================  ===========  ==========  ===========  ==========
run                         setup at SS  hold at SS  setup at FF  hold at FF
==========================  ===========  ==========  ===========  ==========
top, hand-off views, func   +62.0 ps     +13.0 ps    +284.4 ps    +10.0 ps
tile, hand-off views, func  +17.7 ps     +29.5 ps    +149.6 ps    +9.8 ps
flat, into a tile, func     +128.9 ps    +191.1 ps   +583.4 ps    +69.7 ps
flat, out of a tile, func   +273.9 ps    +119.5 ps   +666.4 ps    +52.2 ps
==========================  ===========  ==========  ===========  ==========

Flat timing's worst slacks in mode func are in the README's targets table
(flat timing across tile edges); setup at FF reads +275.6 ps, and mode
shift reads +433.8 ps of setup at SS and +721.7 ps at FF with the same hold
as func.

The top pads the same inputs for hold as at 800 MHz (section Port
timing).

900 MHz crossings and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures that depend on the period (Begonia-CSC interface, section
Draining the block, and the specification, section Crossings):

==========================================  ========  ========
figure                                      800 MHz   900 MHz
==========================================  ========  ========
IDLE lag, least                             6.25 ns   6.11 ns
IDLE lag, greatest                          12.50 ns  12.22 ns
IDLE shows ``rst_n``, read ending after     15.00 ns  14.44 ns
``job_ready`` low after ``hresetn`` alone   20.00 ns  19.17 ns
last job of a drain accepted                1.25 ns   1.11 ns
that job in IDLE, latest                    13.75 ns  13.33 ns
STATUS[1] reads 0, earliest                 17.50 ns  17.22 ns
drain margin                                3.75 ns   3.89 ns
``rst_n`` low, minimum                      16 clk    16 clk
==========================================  ========  ========

The testbench's phase-swept drain, which sign-off's bench runs at each
grade, gives the earliest STATUS[1] clear after JOB_EN = 0 takes effect in
the README's targets table (drain).

Open items
----------

- The stuck-at patterns miss two coverage bars at both grades: each
  tile's (99.0%) and the whole top's (98.0%), with the figures in the
  README's targets table (stuck-at coverage) and what the patterns do not
  cover in section Stuck-at patterns. The band and the pattern count meet
  theirs. The memory arrays need a test outside the block.
- At 900 MHz the pattern simulation caught 243 of its 244 injected faults
  (section Stuck-at patterns). The one missed counts as detected by the
  chain test's rule, which holds on a tester only where the memories' data
  reaching that flop differs from the chain test's sequence.
- Global routing of the tops ends with gcell edges over their adjusted
  capacity by one track each, 41 at 800 MHz and 22 at 900 MHz, each with
  free tracks, and detailed routing is clean.
- The hold of the job, fill and result-ready inputs and of the band's
  ``clk`` scan input is padded by 25 ps beyond the SDC's (section Port
  timing), and the fill inputs carry that delay inside their 625 ps
  budget.
- Two margins are thin: the top's hold at FF, and at 900 MHz
  ``test_mode``'s arrival at ``u_tile3``, 4.9 ps inside the tile's budget
  of 661 ps (README, targets table).
- Flat timing found a few repair buffers without loads, which the back end
  leaves behind. They do not change timing.
- A later change of function uses the spare pool in metal alone (section
  Spare cells); a change that needs more cells than a group holds nearby,
  or a new register on a chain, reaches the base layers again.
- Power, IR drop and every path through a memory rest on the memories'
  typical-only views, so they are estimates.

The other open items, which do not concern integration, stand in the
README (section Open items).
