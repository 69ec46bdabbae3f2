Release 1.5: metal change of the TILE_EN guard
==============================================

Release 1.5 makes a CTRL write clear a TILE_EN bit only while the block is
drained (interface, section AHB-Lite registers; specification, section
Change in metal alone). This record gives the change as it was made on
each grade's spared top, release 1.4's layout, with the top's spare pool:
the gates and spares used, the nets routed, the masks changed, timing
before and after, and what failed on the way. The stage is ``make
top-change`` (``mk/metal.mk``); its figures below come from the working
build at commit 3911b8a and its successors up to the merge of the change's
checks, whose spared tops equal release 1.4's record
(``eco/release-1.4/record.txt``, ``make release-check`` on that build
before the change), on a machine of 15 cores shared with other work, at 4
threads. The stage repeats exactly at that thread count: its second and
third runs gave the same plan, nets and masks.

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
``e = NOR2(c, IDLE_n)``, ``busy = NAND2(d, e)`` (not drained) and
``drained = INV(busy)``. The configuration round's pending, request and
synchronized acknowledge flops and its two-cycle tail make up
``config_busy`` of the slave; IDLE_n is the second stage of IDLE's
synchronizer.

Synthesis made each bit's next state in one AO32 or AO22 mux, in one of
two forms at both grades:

- Bits 0 to 3: the mux gives the complement of the next state,
  ``~hwdata & write & write | ~TILE_EN & ~write``. One of the two write
  pins of the write term moves to ``clear_k = NAND2(TILE_EN_k, busy)``,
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

Twelve spares at each grade, all NAND2, NOR2 and INV, so that every input
of a spare used leaves its tie net. The plan takes the nearest unused
spare of each function to the cells that the gate connects, in two rounds,
from a group that keeps another spare of that function, so that every
group still holds each function and the pool's coverage stands:

=====================  ======================================  ======================================
gate                   800 MHz (spare, place in um)            900 MHz
=====================  ======================================  ======================================
a (NAND2)              ``spare_g31_NAND1`` (150.5, 209.5)      ``spare_g26_NAND2`` (154.6, 189.0)
b (NAND2)              ``spare_g29_NAND1`` (167.4, 206.8)      ``spare_g28_NAND1`` (151.5, 204.7)
c (NAND2)              ``spare_g43_NAND1`` (159.2, 224.1)      ``spare_g23_NAND1`` (148.7, 166.3)
d (NOR2)               ``spare_g31_NOR2`` (151.3, 210.1)       ``spare_g28_NOR1`` (151.7, 203.9)
e (NOR2)               ``spare_g42_NOR2`` (136.7, 222.8)       ``spare_g26_NOR2`` (156.6, 189.0)
busy (NAND2)           ``spare_g27_NAND1`` (152.2, 193.6)      ``spare_g29_NAND1`` (169.6, 207.1)
drained (INV)          ``spare_g29_INV1`` (167.6, 207.1)       ``spare_g25_INV2`` (177.6, 180.6)
clear0 (NAND2)         ``spare_g42_NAND1`` (136.7, 222.5)      ``spare_g41_NAND1`` (159.0, 223.8)
clear1 (NAND2)         ``spare_g41_NAND2`` (180.3, 222.5)      ``spare_g25_NAND1`` (177.7, 180.9)
clear2 (NAND2)         ``spare_g24_NAND2`` (151.0, 172.0)      ``spare_g38_NAND1`` (141.4, 220.9)
clear3 (NAND2)         ``spare_g26_NAND2`` (177.8, 180.9)      ``spare_g40_NAND2`` (182.1, 221.7)
keep (NAND2)           ``spare_g38_NAND2`` (199.8, 221.1)      ``spare_g22_NAND2`` (175.7, 156.3)
groups                 9: 24, 26, 27, 29, 31, 38, 41, 42, 43   9: 22, 23, 25, 26, 28, 29, 38, 40, 41
pins moved             8 (4 A3, 3 B1, 1 A2 of AO22)            8 (4 A3, 4 B1)
=====================  ======================================  ======================================

The architecture's estimate was some 18 gates; the registers' QN outputs
and the existing inverters of TILE_EN made 12 enough.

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
gate, the groups were chosen by distance alone. After the change
(``slack_after.rpt``): ``hwdata``'s setup moved by -0.3 to -2.3 ps at 800
MHz and -1.0 to -5.4 ps at 900 MHz (821.9 and 869.6 ps at the least), the
moved pins kept 1,117 ps or more at 800 MHz and 1,498 ps or more at 900
MHz, and their hold rose (106.0 and 121.1 ps at the least); the muxes'
outputs kept 45.3 ps of hold or more.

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
fails. The routing step took 9 s at each grade with 0 violations and 0
wiring faults.

Nets and masks
--------------

``rerouted_nets.txt`` lists each net whose DEF wiring differs from the
start's, with its kind:

===========================================  ==========  ==========
kind                                         800 MHz     900 MHz
===========================================  ==========  ==========
new: a net of the change                     12          12
branch: kept its wire, branches added        12          12
cut: lost pins, its wire to them trimmed     11          10
moved: pins kept, moved by the router        41          25
whole: none of its start wiring left         0           0
===========================================  ==========  ==========

No net was routed whole again. The cut nets are the tie nets of the nine
groups used and the write select nets whose pins moved (``_04688_`` and
``net1400`` at 800 MHz, ``_04698_`` at 900 MHz). The moved nets are
neighbours that the router shifted to make way, by 1 to 13 wire pieces
added (of 7 to 246).

The GDS XOR against the spared stream found 0 of 18 base layers
differing. The metal and via layers that differ, the change's masks:

- 800 MHz: 8 layers, M2 to M5 and V1 to V4 (M2 1,215 differing polygons,
  M3 976, M4 402, M5 39; V1 107, V2 410, V3 245, V4 32). M5 and V4 come
  from two nets that gained pins and whose wire already ran on M5
  (``_04693_``, JOB_EN's QN, and ``eco_net_41``, IDLE's synchronizer
  output), which the stage leaves free of the M2 to M4 range, and from 11
  neighbours that the router moved.
- 900 MHz: 10 layers, M2 to M6 and V1 to V5 (M5 26 polygons, M6 4, V4 12,
  V5 4), all of M5 and above on 6 neighbours that the router moved, two of
  them (``net7654``, ``net8375``) on M6.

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
- Third run, the stage as it stands: held only where the wire lies within
  the range. One net with M5 at 800 MHz and one moved neighbour with M5
  and M6 at 900 MHz remain, as above.

These three runs used the stage's scripts with a runner outside the
repository; the stage in ``mk/metal.mk`` is the third.

- The third run's first plan took the nearest spares regardless of what
  their groups kept: four groups at 800 MHz and three at 900 MHz gave up
  both of their NAND2 (and one group both NOR2). The change's spare check
  then failed its coverage bar at 800 MHz: a logic cell stood 41.1 um from
  the nearest unused NAND2 (bar 30 um). The plan now takes a spare only
  from a group that keeps another of the same function, which spreads the
  12 spares over 9 groups at each grade (5 before) and moved more
  neighbours (41 and 25 nets, 5 and 10 before), with the same mask count
  at each grade.

Not checked here
----------------

Sign-off, the change's own checks (spare check with the used spares, XOR
with the tiles' area, hold at FF on every rerouted net) and sign-off's DRC
windows are recorded with the release run (``runs/``, Release 1.5). The
router's detailed route found 0 violations over the whole die at both
grades.
