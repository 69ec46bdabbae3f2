Release 1.5: metal change of the TILE_EN guard
==============================================

Release 1.5 makes a CTRL write clear a TILE_EN bit only while the block is
drained (interface, section AHB-Lite registers; specification, section
Change in metal alone). This record gives the change as it was made on
each grade's spared top, release 1.4's layout, with the top's spare pool:
the gates and spares used, the nets routed, the masks changed, timing
before and after, and what failed on the way. The stage is ``make
top-change`` (``mk/metal.mk``); the figures below come from its run in the
working build with the plan as it stands (commit e742139, which
gives the plan its coverage bar, buffer and AOI22 and OAI22 spares), whose
spared tops equal release 1.4's record (``eco/release-1.4/record.txt``,
``make release-check`` on that build before the change), on a machine of
15 cores shared with other work, at 4 threads. The release run rebuilt the
change from a clean checkout (``runs/``, Release 1.5).

The change in gates
-------------------

``scripts/metal_plan.py`` writes the edit from the spared netlist and DEF
(``build/begonia_csc/changed/edit.txt``, ``plan.rpt``). It finds the
registers by name and each TILE_EN bit's next-state mux by tracing the
register's D input, and stops on any structure that it does not know.

The drained term is built from the registers themselves. Every register is
a scan flop whose one output, QN, is the complement of its value:
``a = NAND2(JOB_EN_n, pending_n)``, ``b = NAND2(request_n,
acknowledge_n)``, ``c = NAND2(tail0_n, tail1_n)``, ``d = NOR2(a, b)``,
``e = NOR2(c, IDLE_n)``, ``busy = NAND2(d, e)`` (not drained),
``drained = INV(busy)`` and ``busy_b = BUF(busy)``, which drives the four
gates below that lie apart, each near its bit's mux. The configuration round's pending, request and
synchronized acknowledge flops and its two-cycle tail make up
``config_busy`` of the slave; IDLE_n is the second stage of IDLE's
synchronizer.

Synthesis made each bit's next state in one AO32 or AO22 mux, in one of
two forms at both grades:

- Bits 0 to 3: the mux gives the complement of the next state,
  ``~hwdata & write & write | ~TILE_EN & ~write``. One of the two write
  pins of the write term moves to ``clear_k = NAND2(TILE_EN_k, busy_b)``,
  which is ``~TILE_EN_k | drained``, so a write gives ``~hwdata &
  (~TILE_EN_k | drained)``. TILE_EN_k is the existing inverter of the
  register's QN. One spare a bit.
- Bits 4 to 7: the mux gives the next state, ``hwdata & write & write |
  ~write & TILE_EN``. The ``~write`` pin of the hold term moves to ``keep =
  NAND2(write, drained)``, which is ``~write | ~drained``. One spare for the
  four bits.

A write then gives ``hwdata | TILE_EN & ~drained``, and no write keeps
TILE_EN. The CTRL read path takes the mux's output, so it follows. No
``hwdata`` pin is touched and ``hwdata`` passes through no new gate, so
its paths keep their cells and only the mux output's load changes.

Thirteen spares at each grade. Every input of a spare used leaves its tie
net: a NAND2 of the plan is a NAND2 of the pool, or an AOI22 with A1 = B1
and A2 = B2, or an OAI22 with A1 = A2 and B1 = B2, each of which then
computes a NAND2 of its two nets. The plan takes the nearest such spare to
the cells that the gate connects, over four rounds that each place the
gates against the spares of the round before, and takes a spare only where
the unused spares of its function still cover every logic cell within the
top's bar of 30 um (less 2 um, since the plan measures between cell
origins and the spare check between centres):

=====================  ======================================  ======================================
gate                   800 MHz (spare, place in um)            900 MHz
=====================  ======================================  ======================================
a (NAND2)              ``spare_g31_OAI1`` (150.7, 210.3)       ``spare_g26_NAND2`` (154.6, 189.0)
b (NAND2)              ``spare_g31_AOI1`` (151.0, 209.5)       ``spare_g26_OAI1`` (154.9, 187.4)
c (NAND2)              ``spare_g31_NAND1`` (150.5, 209.5)      ``spare_g26_AOI1`` (154.4, 188.5)
d (NOR2)               ``spare_g31_NOR1`` (151.5, 209.8)       ``spare_g26_NOR1`` (155.3, 187.1)
e (NOR2)               ``spare_g31_NOR2`` (151.3, 210.1)       ``spare_g26_NOR2`` (156.6, 189.0)
busy (NAND2)           ``spare_g31_NAND2`` (150.8, 209.0)      ``spare_g26_NAND1`` (155.3, 189.0)
drained (INV)          ``spare_g29_INV1`` (167.6, 207.1)       ``spare_g26_INV1`` (154.3, 188.2)
busy_b (BUF)           ``spare_g31_BUF1`` (151.5, 209.5)       ``spare_g28_BUF1`` (152.2, 204.1)
clear0 (NAND2)         ``spare_g43_NAND1`` (159.2, 224.1)      ``spare_g28_NAND1`` (151.5, 204.7)
clear1 (NAND2)         ``spare_g29_NAND1`` (167.4, 206.8)      ``spare_g29_AOI1`` (168.5, 207.4)
clear2 (NAND2)         ``spare_g27_NAND1`` (152.2, 193.6)      ``spare_g29_NAND1`` (169.6, 207.1)
clear3 (NAND2)         ``spare_g42_NAND1`` (136.7, 222.5)      ``spare_g29_NAND2`` (169.2, 207.9)
keep (NAND2)           ``spare_g41_NAND2`` (180.3, 222.5)      ``spare_g23_NAND1`` (148.7, 166.3)
groups                 6: 27, 29, 31, 41, 42, 43               4: 23, 26, 28, 29
pins moved             8 (4 A3, 3 B1, 1 A2 of AO22)            8 (4 A3, 4 B1)
=====================  ======================================  ======================================

The architecture's estimate was some 18 gates; the registers' QN outputs
and the existing inverters of TILE_EN made 13 enough. The plan's coverage
after the change, between origins: NAND2 23.7 um, OAI22 23.0, AOI22 22.3,
NOR2 21.8, INV 22.0, BUF 23.3 at 800 MHz; 26.0, 25.9, 25.8, 25.9, 20.9 and
23.4 um at 900 MHz.

Slack read first
----------------

Before the plan was carried out, ``flow/common/metal_slack.tcl`` read the
spared top's final database (the flow's extraction, both modes' flow
constraints) through the pins that the change touches: each mux's
``hwdata`` pin, the pin that moves, and the mux's output. ``hwdata``'s
paths into the TILE_EN registers had 823.6 to 913.4 ps of setup at SS at
800 MHz and 870.6 to 907.1 ps at 900 MHz (its budget outside the block is
1,125 ps of the 2.5 ns ``hclk`` period); the pins that move had about 2 ns;
hold at FF was 46 ps or more at every pin. Since ``hwdata`` enters no new
gate, the groups were chosen by distance and coverage alone. After the
change (``slack_after.rpt``): ``hwdata``'s setup moved by 0.0 to -1.0 ps
at 800 MHz and -0.1 to -1.7 ps at 900 MHz (822.9 and 870.5 ps at the
least), the moved pins kept 1,650 ps or more at 800 MHz and 1,797 ps or
more at 900 MHz, and their hold rose (80.4 and 85.7 ps at the least); the
muxes' outputs kept 45.2 ps of hold or more.

The stage
---------

``flow/common/metal_edit.tcl`` carries out the edit with odb commands
alone: it creates the new nets, clears dont_touch on each spare used,
moves each listed pin to its new net, and sets dont_touch again. It
refuses a spare in use, of another function or used twice, a pin of a
dont_touch cell, and a net that exists already, and it fails unless every
spare used is off its tie on every input and drives a load, and every
changed net keeps one driver. The routing stage (``tools/``) locks every
cell, fill included, makes the edit inside the router's session of
incremental edits and, with ``METAL_KEEP_WIRES=1``, takes out no wire: the
router keeps the wires of the changed nets, trims the wire that led to a
pin that left a net, and adds the branches to pins that joined one. New
nets keep to M2 to M4, and so does a net that gained pins where its wire
lies within those layers. The stage then makes the final database,
extraction and GDS, compares the DEF with the spared one
(``scripts/route_diff.py``: every component, port and supply wire equal)
and XORs the GDS with the spared stream, where a base layer that differs
fails. The routing step took 7 s at 800 MHz and 6 s at 900 MHz, with 0
violations and 0 wiring faults.

Nets and masks
--------------

``rerouted_nets.txt`` lists each net whose DEF wiring differs from the
start's, with its kind:

===========================================  ==========  ==========
kind                                         800 MHz     900 MHz
===========================================  ==========  ==========
new: a net of the change                     13          13
branch: kept its wire, branches added        12          12
cut: lost pins, its wire to them trimmed     8           5
moved: pins kept, moved by the router        10          1
whole: none of its start wiring left         0           0
===========================================  ==========  ==========

No net was routed whole again. The cut nets are the tie nets of the groups
used and the write select nets whose pins moved (``_04688_`` and
``net1400`` at 800 MHz, ``_04698_`` at 900 MHz). The moved nets are
neighbours that the router shifted to make way, by 3 to 11 wire pieces
added (of 11 to 215).

The GDS XOR against the spared stream found 0 of 18 base layers
differing. The metal and via layers that differ, the change's masks:

- 800 MHz: 10 layers, M2 to M6 and V1 to V5 (M2 408 differing polygons,
  M3 482, M4 173, M5 17, M6 2; V1 71, V2 228, V3 108, V4 8, V5 2). M5 and
  V4 come from ``eco_net_41`` (IDLE's synchronizer output), a net that
  gained a pin and whose wire already ran on M5, which the stage leaves
  free of the M2 to M4 range, and from three neighbours that the router
  moved; M6 and V5 from one of those, ``_10367_``.
- 900 MHz: 8 layers, M2 to M5 and V1 to V4 (V4 2 polygons, M5 3), M5 and
  V4 on one moved neighbour, ``_10901_``.

The plan's aim was M1 to M4 and V1 to V3 (7 masks).

What failed on the way
----------------------

- Release 1.4's trial stage takes out each changed net's wire and routes it
  whole. Run on the trial's change at the tile with the wires kept
  instead, the router changed 0 to 9 wire pieces of each of the four nets,
  where taking the wires out had replaced 9 to 33, and trimmed the tie
  net's wire to the spare's pins (4 pieces removed).
- First run of the top's change with the wires kept and only the new nets
  held to M2 to M4: the new branches of nets that gained pins took M5 and
  M6 freely (9 nets with M5 pieces and 2 with M6 at 800 MHz; 8 and 3 at
  900 MHz).
- Second run, every net that gained pins held to M2 to M4: a net whose
  wire ran above M4 was taken out in large part (``_04693_``, 15 of 26
  pieces; ``eco_net_41``, 36 of 46), which changes its upper layers anyway.
- Third run: held only where the wire lies within the range, as the stage
  does now. One net with M5 at 800 MHz and one moved neighbour with M5 and
  M6 at 900 MHz remained on the plan of that run.

These three runs used the stage's scripts with a runner outside the
repository; the stage in ``mk/metal.mk`` is the third.

- The third run's first plan took the nearest NAND2, NOR2 and INV spares
  regardless of the pool left behind: four groups at 800 MHz and three at
  900 MHz gave up both of their NAND2. The change's spare check then failed
  its coverage bar at 800 MHz: a logic cell stood 41.1 um from the nearest
  unused NAND2 (bar 30 um).
- A second plan took a spare only from a group that kept another of the
  same function. It spread the 12 spares over 9 groups at each grade, and
  at 800 MHz the NAND2 that forms ``busy`` then drove its five loads over
  some 60 um: sign-off's electrical check found 0.38 to 0.39 ns of slew at
  those five pins, over the limit of 0.32 ns (the flow's final report
  counted the same 5 violations). It also moved 41 and 25 neighbours.
- The plan as it stands keeps the coverage bar itself, takes AOI22 and
  OAI22 spares as NAND2, and drives the four clear gates from a buffer of
  ``busy``; the stage now fails on any slew, capacitance or fanout
  violation in the final report. It gave 0 violations at both grades.

Not checked here
----------------

Sign-off, the change's own checks (spare check with the used spares, XOR
with the tiles' area, hold at FF on every rerouted net) and sign-off's DRC
windows are recorded with the release run (``runs/``, Release 1.5). The
router's detailed route found 0 violations over the whole die at both
grades.
