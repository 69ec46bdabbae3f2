Begonia-CSC integration notes
=============================

Begonia-CSC culls motion-blurred hair segments for the traversal unit of a
ray-tracing core. It is delivered as one hard block, ``begonia_csc``, in
ASAP7, with eight copies of the tile ``csc_tile`` and 16 memory macros
inside. These notes give what the block needs from the chip and what it
hands over. Behaviour at the ports and registers is in the interface
description (Begonia-CSC interface), and the floorplan, budgets and their
derivations in the specification (Begonia-CSC specification).

Measured figures in these notes come from the final layouts of commit
07ddcc7, read by ``make handoff`` and its clock report (section Hand-off
views). These are the layouts that sign-off passed in its runs of commits
738cff5 (tile) and 3176578 (top), whose records give the same GDS hashes.
Sign-off figures name those runs.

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
clock report on the final layouts of commit 07ddcc7, with the hand-off SPEF
and the func SDC. Late arrivals at SS and early arrivals at FF, with the
SDC's derates (1.05 late, 0.95 early). Skew is the largest less the
smallest arrival of the group.

=========  ============================  =====  ===========================  ===========================
clock      sinks                         count  SS late: min, mean, max      FF early: min, mean, max
                                                (skew), ps                   (skew), ps
=========  ============================  =====  ===========================  ===========================
``clk``    band registers                4,479  405.0, 417.3, 440.1 (35.0)   207.1, 216.9, 239.1 (32.0)
``clk``    bank RAM clock pins           12     379.9, 404.6, 431.9 (52.0)   196.1, 211.1, 229.2 (33.1)
``clk``    queue macro clock pins        8      401.2, 416.1, 431.5 (30.3)   206.4, 219.1, 232.3 (25.8)
``clk``    tile ``clk`` pins             8      227.1, 238.6, 247.8 (20.7)   119.6, 127.5, 135.1 (15.5)
``hclk``   AHB-Lite registers            283    202.7, 204.4, 206.4 (3.7)    99.4, 100.9, 102.2 (2.7)
``clk``    tile registers, tile alone    6,186  213.2, 219.9, 228.3 (15.1)   98.9, 107.4, 113.5 (14.7)
=========  ============================  =====  ===========================  ===========================

- A queue macro has two clock pins, one for writes and one for reads.
- The tile's own tree is measured on the tile alone, from its ``clk`` pin
  driven as its func SDC drives it (``BUFx4_ASAP7_75t_R``). Inside the top a
  tile's registers are clocked at the arrival at its ``clk`` pin plus its own
  tree, and the top's tree balances that sum against the band's registers.
- The memories' arrivals rest on their typical-only timing views, so they are
  estimates.
- The clock report also lists the worst pairs that the timer's skew report
  finds. These end at clock gates, whose checks differ from a register's, and
  are not the skew that the chip sees.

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

In test mode ``rst_n`` reaches the compute registers directly, without the
synchronizer, so the tester drives it in step with the scan clock. A tile's
``rst_n`` comes from a ``clk`` register of the band and is timed as a tile
input.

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
transfers, in that order, with no other fill transfer between them. A
sequence that breaks this rule is dropped without a report and leaves the
segment in the bank as it was. ``fill_word`` 3 is accepted and dropped.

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
they concern the chip only where it reuses the tile on its own.

Timing with the hand-off views, the router's extraction in the sessions of
``make handoff``, on the layouts of commit 07ddcc7:

=====  =====  ===========  ==========  ===========  ==========
level  mode   setup at SS  hold at SS  setup at FF  hold at FF
=====  =====  ===========  ==========  ===========  ==========
top    func   +136.0 ps    +44.2 ps    +351.3 ps    +14.8 ps
tile   func   +25.4 ps     +34.9 ps    +299.7 ps    +13.1 ps
=====  =====  ===========  ==========  ===========  ==========

Sign-off extracts the same layouts itself. It read +34.0 ps of setup at SS
and +13.5 ps of hold at FF in the tile (commit 738cff5), and +152.7 ps and
+14.8 ps in the top (commit 3176578), so the router's extraction in the
hand-off is the more pessimistic of the two at setup. Flat timing across the tile edge, on sign-off's netlists and
parasitics, passes in both modes at SS and FF. Its logs in the hand-off show
the worst paths into and out of a tile at each corner. The hand-off views
time flat as well. With both levels' netlists, each tile's SPEF read at its
instance and the top's func SDC, OpenSTA read at SS +26.2 ps of setup
inside a tile, +134.9 ps on the worst path into a tile and +34.9 ps of
hold.

Power and IR drop
-----------------

The block is designed for a static drop of at most 3% a rail, shared as
0.4% inside the tile and 2.6% in the top's grid (Begonia-CSC specification,
section Power and IR drop).

================================  ===============  ================================
figure                            value            run
================================  ===============  ================================
block power, workload at TT       135.1 mW         sign-off of commit 3176578
macros: tiles and memories        121.5 mW         sign-off of commit 3176578
each tile                         4.44 mW          sign-off of commit 738cff5
static drop, top, VDD             2.07%            sign-off of commit 3176578
static drop, top, VSS             1.95%            sign-off of commit 3176578
static drop, tile                 0.06%            sign-off of commit 738cff5
================================  ===============  ================================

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
capture  0            1              a capture pulse on the chain's clock
=======  ===========  =============  ============================================

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, on
the west edge. Each hop in a chain inverts the shifted data, since the scan
flops have only an inverted output. Scan inputs and outputs take a quarter
of the clock period outside the block. Lengths are those of the final
layouts of commit 07ddcc7:

===========  =====  ==========================  ========
chain        clock  contents                    flops
===========  =====  ==========================  ========
2i, 2i + 1   clk    chains 0 and 1 of tile i    3,093
16           clk    the band's ``clk`` flops    4,477
17           hclk   the band's ``hclk`` flops   283
===========  =====  ==========================  ========

Chain 16 is the longest and sets the time to load a pattern, 44.8 us at
100 MHz. The two flops of the compute reset synchronizer have an
asynchronous reset and stay off the chains.

At both levels every clock gate's test enable is ``scan_en`` or
``test_mode``. In capture (``test_mode`` 1, ``scan_en`` 0) every gate is
therefore open, and every scan flop captures at each capture pulse, so a
pattern generator can treat the block as plain full scan. The cost is that
scan does not observe the gates' enable logic, which the testbench checks
instead. In the layout of commit 07ddcc7, from which the figures here come,
the band's gates still take ``scan_en`` alone, so in that layout they follow
their enables in capture.

No stuck-at pattern set is delivered. The scan shift simulations flush all
18 chains of the final netlists.

Hand-off views
--------------

``make handoff`` writes one folder a level under ``build/handoff``
(``BUILD``), ``build/handoff/begonia_csc/`` and ``build/handoff/csc_tile/``.
It needs the stages through ``top-final`` and ``tile-views``, and runs any
of them that is not up to date. A missing input of its own, such as a view
or a flat timing log, fails it. It does not run the flat timing again. ``make handoff-tile`` and ``make handoff-top`` build
one level.

==================  =====  ======================================  ==============================
view                level  file in the level's folder              from
==================  =====  ======================================  ==============================
merged GDS          both   ``LEVEL.gds``                           ``tile-final``, ``top-final``
LEF abstract        both   ``LEVEL.lef``                           tile: ``tile-views``, top: the
                                                                   script of ``top-views``
final netlist       both   ``LEVEL.v``                             the final database
LVS netlist         both   ``LEVEL.pg.v``                          the final database
SPEF                both   ``LEVEL_SS.spef``, ``_TT``, ``_FF``     one extraction a corner
SDC                 both   ``LEVEL_func.sdc``, ``_shift``          the timer, one session a mode
Liberty             tile   ``csc_tile_SS.lib``, ``_TT``, ``_FF``   ``tile-views``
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
  out by the timer with every sourced file and helper resolved. Port delays
  name a register clock pin as reference, and the clocks are propagated.
  The top's SDC keeps the 10% derate of the two memories. The files read
  back in OpenSTA with the hand-off netlist and SPEF give the same slack to
  within 1 ps.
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

The SDC files in ``constraints/`` are the sources. The functional mode reads
``begonia_csc_func.sdc`` and the shift mode ``begonia_csc_shift.sdc``, which
set ``scan_en`` and ``test_mode`` by case analysis. ``begonia_csc.sdc``
leaves both free and is for the flow only.

Open items
----------

- No stuck-at pattern set is generated (section Modes and scan).
- In the measured layout of commit 07ddcc7 the band's clock gates take
  ``scan_en`` alone as test enable (section Modes and scan).
- The band delivers beat data to the tile pins later than the tile's own
  input budget allows. The top meets setup at those pins and flat timing
  passes. The budget split between the levels is to move, with the tile
  signed off again (Begonia-CSC specification, section Port budgets).
- Global routing of the top leaves a few tracks of overflow on single gcell
  edges, each with free tracks. Detailed routing is clean.
- Flat timing found a few repair buffers without loads, which the back end
  leaves behind. They do not change timing.
- Power, IR drop and every path through a memory rest on the memories'
  typical-only views, so they are estimates.

The other open items, which do not concern integration, stand in the
README (section Status).
