Release 1.4: metal-only trial
=============================

Release 1.4 adds a pool of spare cells to both levels so that a later fix
can be made in metal alone (specification, section Spare cells). This trial
shows once, at the 800 MHz tile and top, that the pool can be used that
way: at each level the loads of one NAND2 or NOR2 move onto a spare of the
same function, the changed nets are routed again on the metal layers with
every cell locked, and sign-off checks the result against the spared
layout. The trial does not ship. Its stage is the one that a later
metal-only change will use.

The trial's layouts were built by ``make trial-tile trial-top`` with the
stage as it stands at commit 9262c08 (later commits change only make
targets, the window finding and documents, so the stage's stamps still
hold), from the spare stage's 800 MHz layouts. Those equal release 1.4's record
(``eco/release-1.4/record.txt``): the spared DEFs' SHA-256 begin
3e5deb9d2073d8bb (tile) and 404ed60b6760e95f (top), the trial's
3caa405fbb0365a7 and 4dace242bb65e293. Every figure below comes from that
build and the sign-off runs named with it, on a machine of 15 cores shared
with other work, at 4 threads.

Gate and spare
--------------

We took candidates from the spared layouts' final timing (the flow's
extraction, SS): every NAND2 and NOR2 of the level's own logic, the setup
and hold slack at its output, and the nearest spare of its function. At
each level we chose a gate with ample slack, so that a longer wire and the
spare's place cost no margin, whose nearest spare is the same master, so
that no cell delay changes.

======================  =================================  =================================
item                    tile (``csc_tile``)                top (``begonia_csc``)
======================  =================================  =================================
old gate                ``_24795_``, NOR2x1 RVT            ``_20138_``, NAND2x1 RVT
its loads               1 (an input of an OA331 gate)      2
slack at its output     setup 716 ps, hold 180 ps          setup 500 ps, hold 138 ps
spare                   ``spare_g12_NOR1``, NOR2x1 RVT     ``spare_g38_NAND2``, NAND2x1 RVT
distance                2.59 um (group 12)                 4.05 um (group 38)
input nets              ``_07539_`` (A), ``_06290_`` (B)   ``_11767_`` (A), ``_11401_`` (B)
output net              ``_07690_``                        ``_11771_``
======================  =================================  =================================

The top's first choice was ``_20254_`` with ``spare_g26_NAND1``, 3.3 um
away on the spare stage's first layout. The stage's final form moved group
26, which then stood 11 um from the gate, so we chose again.

The stage
---------

``flow/common/metal_change.tcl`` makes the netlist edit with odb commands
alone. It takes the gate and the spare as settings (``METAL_GATE``,
``METAL_SPARE``; left empty, the nearest unused spare of the function),
clears the spare's dont_touch, cuts its inputs from its group's tie net,
joins them to the gate's input nets pin by pin, and hands the gate's output
net with every load on it to the spare's output. The gate stays in place
with its inputs and no load, and dont_touch goes back on the wired spare.
It refuses a spare in use, a spare of another function and a gate of the
pool, and lists the nets whose pins it changed. On the tile, by hand, the
empty setting picked ``spare_g12_NOR1``, and the three refusals gave their
messages.

The routing stage (``tools/``) records and locks every cell, fill, taps and
spares included, makes the edit inside a session of the router's
incremental commands, takes out the wires of the listed nets, holds a cut
tie net to the pool's tie layers (M2 and M3), and routes the nets globally
and in detail with the routing step's options. Its result is the flow
variant's ``6_1_fill.odb``, so the flow's final report and GDS steps make
the final database, the extraction and the GDS, and no filler step runs. At
the top the merged GDS then defines each cell that it shares with the tile
once, as the spare stage's does. The stage fails on a cell added, removed,
moved, turned or given another master, on an unrouted net, on a wiring
fault, on any violation that the router leaves and on a tie wire above M3.
After the GDS, ``scripts/route_diff.py`` compares the trial's DEF with the
spared one (every component, port and supply wire equal, at least one net
changed) and ``scripts/gds_xor.py`` compares the GDS streams, where only
the metal and via layers M1 to M9 and V1 to V9 may differ.

On the first build the tie nets that the change cut came back with pieces
on M4 (``spare_g12_lo`` at the tile, ``spare_g38_lo`` at the top), since
the router took the flow's layer range for them. The stage now gives those
nets the tie layers before routing and fails on a tie wire above them; the
final build keeps both on M2 and M3.

``make trial-tile-bad`` ran each guard on a bad input (2 min 48 s), and
each failed as it must:

.. code-block:: text

   [ERROR FLW-0202] Cells changed by the edit: _24795_ NOR2x1_ASAP7_75t_R 63396 44280 R0 -> NOR2x1_ASAP7_75t_R 63450 44280 R0
   [ERROR FLW-0202] Cells changed by the edit: metal_bad_buffer added (BUFx2_ASAP7_75t_R 63396 44280 R0)
   [ERROR FLW-0202] Cells changed by the edit: FILLER_0_2 removed
   [ERROR FLW-0206] Detailed routing left 3 violations.
   [ERROR FLW-0207] Tie wires above M2-M2: spare_g12_lo M3
   ROUTE DIFF FAIL component FILLER_0_100 ('DECAPx1_ASAP7_75t_R', ('PLACED', '6480', '1080', 'N')) -> ('DECAPx1_ASAP7_75t_R', ('PLACED', '6534', '1080', 'N'))
   XOR csc_tile: 17 layers outside the metal list, 8 differ
   DRC WINDOWS FAIL: no window stream in build/trial-bad/no-windows

The bad changes are ``tests/cases/metal_change_*.tcl``: the gate moved by
one site, a buffer added, a filler removed, routing blockages over the
spare so that its pins cannot be reached, and the plain change with the tie
layers narrowed to M2. The XOR's bad input is the spared tile against
release 1.3's tile, whose base layers lack the pool. ``make
trial-slack-tile`` ends by timing the old gate's output on the trial's
tile, which drives nothing, and fails as it must (``SLACK bad.SS _24795_/Y
FAIL: on no timed path``).

What was run
------------

===========================================  ==============  ==============================================
command                                      wall time       result
===========================================  ==============  ==============================================
``make trial-tile``                          2 min 4 s       route 8.1 s, final report 5.5 s, GDS 7.4 s;
                                                             DEF comparison and XOR passed
``make trial-top``                           4 min 57 s      route 10.6 s, final report 12.1 s, GDS
                                                             16.7 s; DEF comparison and XOR passed
``make trial-tile-bad``                      2 min 48 s      every bad input failed as it must
seven sign-off checks of ``csc_tile_trial``  21 min 15 s     PASS each (below)
seven sign-off checks of                     43 min 18 s     PASS each (below)
``begonia_csc_trial``
sign-off's timing check of the spared        5 min 16 s,     the timing before the change
layouts, tile and top                        5 min 25 s
window finding, both levels                  27 s            below
``make trial-slack-tile trial-slack-top``    3 min 12 s      below
===========================================  ==============  ==============================================

The sign-off checks ran one at a time with ``-j 4``, each with its own
``--out`` folder, as ``make trial-signoff-tile`` and ``trial-signoff-top``
run them. On the spare stage's earlier layouts, two builds of each level
from the same inputs gave byte-equal DEFs.

Verdicts
--------

Each check of sign-off (version 1.6d) that the trial must pass, with its
verdict line and output folder. Every run ends ``SIGNOFF PARTIAL``, since
``--only`` leaves the other checks out.

==============  ==================================================  ==========================================
check           tile (``csc_tile_trial``)                           ``--out``
==============  ==================================================  ==========================================
frozen          ``PASS  frozen       4 of 4 items passed, 45 s``    ``build/signoff-trial/csc_tile/frozen``
equiv           ``PASS  equiv        5 of 5 items passed, 21 s``    ``build/signoff-trial/csc_tile/equiv``
rtl             ``PASS  rtl          6 of 6 items passed, 284 s``   ``build/signoff-trial/csc_tile/rtl``
drc             ``PASS  drc          3 of 3 items passed, 415 s``   ``build/signoff-trial/csc_tile/drc``
lvs             ``PASS  lvs          7 of 7 items passed, 36 s``    ``build/signoff-trial/csc_tile/lvs``
timing          ``PASS  slack        30 of 30 items passed``, and   ``build/signoff-trial/csc_tile/timing``
                corners, parasitics, electrical, clocks, sdc,
                constrained, exceptions: 8 passed
routing         ``PASS  routing      6 of 6 items passed, 165 s``   ``build/signoff-trial/csc_tile/routing``
==============  ==================================================  ==========================================

==============  ==================================================  ==========================================
check           top (``begonia_csc_trial``)                         ``--out``
==============  ==================================================  ==========================================
frozen          ``PASS  frozen       4 of 4 items passed, 63 s``    ``build/signoff-trial/begonia_csc/frozen``
equiv           ``PASS  equiv        6 of 6 items passed, 21 s``    ``build/signoff-trial/begonia_csc/equiv``
rtl             ``PASS  rtl          6 of 6 items passed, 26 s``    ``build/signoff-trial/begonia_csc/rtl``
drc             ``PASS  drc          3 of 3 items passed, 1706 s``  ``build/signoff-trial/begonia_csc/drc``
lvs             ``PASS  lvs          7 of 7 items passed, 189 s``   ``build/signoff-trial/begonia_csc/lvs``
timing          ``PASS  slack        42 of 42 items passed``, and   ``build/signoff-trial/begonia_csc/timing``
                corners, parasitics, electrical, clocks, sdc,
                constrained, exceptions: 8 passed
routing         ``PASS  routing      6 of 6 items passed, 216 s``   ``build/signoff-trial/begonia_csc/routing``
==============  ==================================================  ==========================================

The routing check is not one that the trial must pass. We ran it so that
the router's checker sees the whole die, where the DRC deck reads only its
windows. Lines from the reports:

.. code-block:: text

   csc_tile_trial equiv: 6186 of 6186 registers' next states proved equal to the synthesised netlist
   csc_tile_trial rtl: not a full proof: 653 of 18636 compare points rest on 20000 random cycles
   csc_tile_trial drc: the deck ran on 36 of the die's 77 windows; drc_violations 0, drc_stock_markers 39166
   csc_tile_trial lvs: 0 of 25885 nets open; 0 shorts
   csc_tile_trial routing: 0 of 25883 signal nets open; 0 violations; router_violations 0
   begonia_csc_trial equiv: 4775 of 4775 registers' next states proved equal to the synthesised netlist
   begonia_csc_trial drc: the deck ran on 211 of the die's 1054 windows; drc_violations 0, drc_stock_markers 262092
   begonia_csc_trial lvs: 0 of 26225 nets open; 0 shorts
   begonia_csc_trial routing: 0 of 26223 signal nets open; 0 violations; router_violations 0

The frozen check keeps ``base_layers``, ``ports``, ``pins`` and
``outline`` against the spared DEF, and needs no ``except`` entry:

=================  ====  ====
figure             tile  top
=================  ====  ====
cells_added        0     0
cells_removed      0     0
cells_resized      0     0
cells_moved        0     0
nets_rerouted      5     4
=================  ====  ====

Nets rerouted
-------------

Sign-off's ``nets_rerouted`` equals the DEF comparison's count at both
levels. Four nets at each level had their pins changed: the gate's two
input nets, its output net and the spare's tie net. The router moved one
neighbour at the tile to make way (``_07689_``) and none at the top. Each
changed net is routed anew as a whole.

.. code-block:: text

   csc_tile
   net _06290_ pins changed added 33 removed 22 layers M2,M3,M4,VIA12,VIA23,VIA34 box_um 61.479 43.929 66.753 47.732
   net _07539_ pins changed added 21 removed 12 layers M2,M3,M4,VIA12,VIA23,VIA34 box_um 61.371 43.929 63.342 50.004
   net _07689_ pins kept added 13 removed 9 layers M2,M3,VIA12,VIA23 box_um 66.694 46.593 66.825 48.213
   net _07690_ pins changed added 14 removed 10 layers M2,M3,M4,M5,VIA12,VIA23,VIA34,VIA45 box_um 61.641 41.382 63.945 44.397
   net spare_g12_lo pins changed added 15 removed 22 layers M2,M3,VIA12,VIA23 box_um 59.481 43.281 61.479 44.127
   nets 25883, rerouted 5
   begonia_csc
   net _11401_ pins changed added 16 removed 3 layers M2,M3,VIA12,VIA23 box_um 198.729 218.583 200.043 221.211
   net _11767_ pins changed added 15 removed 5 layers M2,M3,VIA12,VIA23 box_um 198.595 218.781 199.827 221.211
   net _11771_ pins changed added 13 removed 8 layers M2,M3,VIA12,VIA23 box_um 198.747 218.619 200.097 221.175
   net spare_g38_lo pins changed added 63 removed 59 layers M2,M3,VIA12,VIA23 box_um 198.909 219.969 201.069 222.633
   nets 26223, rerouted 4

Layers changed
--------------

The XOR of each trial GDS with its spared GDS (``scripts/gds_xor.py
--metal``) finds differences on metal and via layers only. The base layers,
17 at the tile (well, fin, gate, gate cut, active, selects, LIG, LISD, V0,
SDT, the Vt layers and the boundaries) and 18 at the top, show 0 differing
polygons. M1 and the layers above M5 (tile) or M3 (top) are unchanged, so
the change would renew 8 masks at the tile and 4 at the top.

===========  ======================  ======================
layer        tile, polygons          top, polygons
===========  ======================  ======================
M2 (20/0)    71                      98
V1 (21/0)    12                      25
V2 (25/0)    40                      49
M3 (30/0)    87                      76
V3 (35/0)    16                      0
M4 (40/0)    27                      0
V4 (45/0)    2                       0
M5 (50/0)    3                       0
base layers  0 of 17 layers differ   0 of 18 layers differ
===========  ======================  ======================

.. code-block:: text

   XOR csc_tile: 34 layers, 7412325 polygons in the built stream, 8 layers differ
   XOR csc_tile: 17 layers outside the metal list, 0 differ
   XOR begonia_csc: 49 layers, 75556321 polygons in the built stream, 4 layers differ
   XOR begonia_csc: 18 layers outside the metal list, 0 differ

Timing before and after
-----------------------

Sign-off's timing check on the spared layouts (the levels' own
configurations, ``--out build/signoff-before/LEVEL/timing``) and on the
trial's gave the same worst slack in every mode and corner, to the last
digit that the reports give:

=====================  ================  ================
worst slack            tile, ps          top, ps
=====================  ================  ================
setup, func, SS        +28.6             +30.6
setup, func, TT        +119.5            +184.2
setup, func, FF        +155.9            +271.9
hold, func, SS         +27.4             +29.2
hold, func, TT         +15.1             +19.7
hold, func, FF         +8.6              +7.5
setup, shift, SS       +7,175.5          +500.3
hold, shift, FF        +8.6              +7.5
=====================  ================  ================

The change's own paths lie far from the worst ones. ``make
trial-slack-tile trial-slack-top`` times them on the same runs' netlists
and parasitics (``scripts/trial_slack.tcl``, mode ``func``), through the
old gate's output on the spared layout and through the spare's output on
the trial's:

=============================  ============  ===========  ============  ===========
pin                            setup SS, ps  hold SS, ps  setup FF, ps  hold FF, ps
=============================  ============  ===========  ============  ===========
tile, ``_24795_/Y``            722.1         199.2        968.0         87.7
tile, ``spare_g12_NOR1/Y``     711.1         210.6        962.3         92.5
top, ``_20138_/Y``             509.2         135.1        847.4         61.5
top, ``spare_g38_NAND2/Y``     493.4         149.9        840.0         68.5
=============================  ============  ===========  ============  ===========

The longer wires cost 11 ps of setup at the tile and 16 ps at the top at
SS, and add 11 and 15 ps of hold there.

DRC windows
-----------

On ASAP7 sign-off's DRC reads seeded windows of 10 um only, 36 of the
tile's 77 windows and 211 of the top's 1,054. ``scripts/drc_windows.py``
compares the new wiring (the polygons that the trial's stream holds and the
spared one lacks, from the XOR, merged) with the window streams in the DRC
check's folder. A window's extent below is that of its clipped via shapes.

.. code-block:: text

   csc_tile: new polygons 75 on 8 layers, box_um 59.855 41.377 66.839 50.009
   window3.gds extent_um 49.374 37.488 60.600 48.222 holds 7 touches 8 new polygons
   window17.gds extent_um 59.373 37.488 68.925 48.222 holds 72 touches 73 new polygons
   windows 36; new polygons held wholly by a window: 72, touched: 73, of 75
   begonia_csc: new polygons 76 on 4 layers, box_um 198.595 218.605 201.083 222.647
   window26.gds extent_um 199.224 208.832 210.438 220.014 holds 8 touches 11 new polygons
   window28.gds extent_um 189.225 218.816 200.439 230.004 holds 61 touches 65 new polygons
   window40.gds extent_um 189.225 208.884 200.439 220.014 holds 17 touches 19 new polygons
   windows 211; new polygons held wholly by a window: 74, touched: 75, of 76

So the windows of these runs held nearly all of the change, but not all of
it. At the tile an M3 wire at x = 62.8 um runs north out of window 17 (from
y = 48.2 um to 50.0 um), and the M2 piece and V2 via at its end lie in no
window. At the top an M2 wire at y = 220.6 um runs east out of window 28
(from x = 200.4 um to 201.1 um), and the V1 via at its end lies in no
window. The windows fell where they did by the run's seed, not by the
change.

The router's own count covers the rest: the change's detailed routing left
0 violations at both levels (``router_drc.rpt`` empty), and sign-off's
routing check, which runs the router's checker afresh over the whole die
with the technology LEF's rules, found 0 violations, opens and shorts. The
deck's own rules, which are not the LEF's, did not see the two wire ends
outside the windows. A change that ships needs the deck over its whole box,
for instance a DRC run whose seed draws windows over it.

Not checked
-----------

- Only the checks above ran on the trial's layouts. Bench, gate-level
  simulation, crossings, power, IR drop, placement, the spare check, scan
  shift, flat timing, the tile budgets and the targets did not.
  Equivalence and the RTL check prove the function, and the DEF comparison
  shows every cell and supply wire as in the spared layout. The spare check
  as it stands would fail on the trial, since one spare of each level is no
  longer on its tie net; it has no notion of a used spare yet.
- The guard against a cell moved by routing (FLW-0203) was not seen to
  fail, since no bad input makes the router move a locked cell. It uses the
  same comparison as the guard after the edit, which was seen to fail.
- The stage routes each changed net anew as a whole, where a mask change
  needs only a cut next to the spare's pins and short new wires. The tile's
  change thus reaches M4 and M5 through the gate's input and output nets,
  and the top's tie net ``spare_g38_lo`` was routed anew nearly entirely
  (59 pieces out, 63 in), on M2 and M3.
- The DRC windows' exact boxes are not given in the check's folder; the
  extents above come from each window's clipped via shapes, and a polygon
  counts as held where the windows' shapes on its layer cover it.
- The old gates stay in the netlist with no load and without dont_touch. A
  later repair or clean-up may remove them, which would change the base
  layers; a change that ships should put them under dont_touch.
- The tile's rtl check leaves 653 of 18,636 compare points to random
  cycles, as on release 1.3; equiv proved every point.
- The trial's layouts come from the spare stage's layouts of the working
  build, equal to release 1.4's record by DEF, not from a clean checkout.

Using the stage for a later change
----------------------------------

This section is written for the integration notes.

A later change in metal alone runs the same stage on the level's released
spared layout. ``mk/trial.mk`` takes the gate and the spare at each level
(``TRIAL_TILE_GATE``, ``TRIAL_TILE_SPARE``, ``TRIAL_TOP_GATE``,
``TRIAL_TOP_SPARE``) and the change script (``TRIAL_CHANGE_TCL``). The
routing stage sources whatever script it is given inside its session and
routes the nets that the script lists in ``::metal_changed_nets``, so a
change of more than one gate is a script of its own in odb commands.

1. Cut. Clear dont_touch on each spare used (a dont_touch instance cannot
   be connected), and take its inputs off its group's tie net
   (``spare_gNN_lo``). The stage routes the tie net again on M2 and M3.
2. Connect. Join the spare's inputs to the nets that the new logic needs,
   and hand the old driver's output net to the spare's output. Leave the
   old cell in place with no load, and set dont_touch on it and on the used
   spare, so that no later step removes or resizes them.
3. Flops. A spare flop (``spare_gNN_DFF1``, the level's scan flop, without
   dont_touch) takes its clock from the nearest leaf net of its domain's
   tree, and joins that level's scan chain between two chained flops: its
   SI takes the net of the flop ahead, the next flop's SI moves to the
   spare's output, and SE joins the scan enable tree. The release 1.2 ECO's
   placement step did both for its new flops (section Release 1.2 ECO).
   The level's chain report must then list the flop and the scan shift
   simulation must pass; the flop no longer counts among the pool's unused
   flops, which the scan, flat timing and spare checks take apart.
4. Route. ``make trial-tile`` or ``trial-top`` (for a shipped change, a
   flow variant and make targets of its own) routes the listed nets with
   every cell locked, writes ``6_1_fill.odb`` so that fill stays, and makes
   the final database, extraction and GDS. It fails on any cell that moved,
   was added or removed, on any open, violation or tie wire above M3, and
   the XOR fails on any base layer that differs.
5. Sign off with a configuration of the change's own: the level's limits,
   design description, modes and macros, and a ``[frozen]`` table with the
   spared DEF as ``start`` and ``keep = ["base_layers", "ports", "pins",
   "outline"]``, naming the spares used in its reason. A flop hung on the
   clock tree changes no base layer; a table that also keeps
   ``clock_tree`` lists it under ``except``. Run equiv against the new
   synthesis, and rtl, drc, lvs, timing and routing, then compare the new
   wiring with the DRC windows (``scripts/drc_windows.py``), since the
   deck reads only its windows.
