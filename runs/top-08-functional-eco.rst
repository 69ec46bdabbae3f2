Top 08: the functional ECO of release 1.2
=========================================

Release 1.2 changes the band's function (CTRL.JOB_EN resets to 0, STATUS[3]
reports IDLE, STATUS[1] holds two ``hclk`` cycles after a round) and builds
the change on release 1.1's routed top, the start. These runs built the
ECO's stages (``make top-start-check`` to ``make top-patch-final``) and
decided how they work. All ran at 4 or 6 threads on the start that the top's
stages rebuild from the band files kept in ``eco/release-1.1/rtl``.

The start
---------

The start rebuilt in a working build (2 min 55 s for the top) equalled
release 1.1's clean build in every item of ``eco/release-1.1/start.txt``: the
netlists, DEFs and SPEF of both levels by checksum, the GDS streams by
checksum with their date records zeroed (the streams differ only there),
and the cells, hold buffers, worst slacks and wire length. The start's
synthesized netlist already equals release 1.1's (sha256 ``2eb4f306...``).
``make top-start-check-bad``, with one cell of the top's DEF moved by a
site, failed as it must (``def_sha256 ... DIFFERS``). ``scripts/gds_xor.py``
found the rebuilt tile's stream equal to release 1.1's in every layer.

Cones: structure is not enough
------------------------------

The first comparison of the start's and the new RTL's synthesis by the
structure of each sink's fan-in cone found 2,153 of 8,802 sinks changed and
5,858 gates to copy: synthesis had remapped logic that the RTL does not
change (an AO222 became an AO332 with a repeated input, for example).
``scripts/eco_cones.py`` now compares a cone that differs in structure by
its function (random simulation, exhaustive cuts and decision diagrams) and
counts a sink as changed only where it finds a difference or no proof.
2,150 of the 2,153 were proved equal. Three sinks changed (the D inputs of
``u_control.u_ahb.job_enable`` and of bits 1 and 3 of the read data
register), and 13 registers are new; 93 gates are copied. A register whose
reset value changes takes a new name in synthesis
(``job_enable$_SDFFE_PP1P_`` becomes ``..._PP0P_``); it keeps the start's
cell and name.

Route, repair and a removed cell
--------------------------------

The first routing of the patched and placed database stopped at its own
check, which took the 10 gates that the patch sweeps for moved start cells.
The stages now check the start cells that the patch kept. Routing in the
router's edit session then left 543 violations after its first pass and
none at the end, with hold at -11.7 ps and setup at +9.9 ps (a path from
``scan_en`` to the new IDLE synchronizer's scan enable, timed by the flow's
crossing bound, since the flow leaves ``scan_en`` free). The repair, with
every start cell locked and under dont_touch, added 6 hold buffers and left
hold at +10.0 ps, setup at +9.9 ps, and every start cell where it was.

On a test edit (one buffer in the band) the repair at a hold margin of
14 ps added 268 buffers without moving a start cell, and sign-off's frozen
check passed with the fillers taken out and put back: the fillers keep
their names where nothing new stands, and the check does not count them.

Sign-off's checks on the first patched top
------------------------------------------

``signoff run --only frozen,equiv,rtl,crossings,structure``::

  PASS  structure    7 of 7 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 62 s
          pass registers: 4775 of 4775 registers' next states proved equal to the synthesised netlist
  PASS  crossings    9 of 9 items passed, 65 s
          pass synchroniser/u_control.idle: 1 crossings
  PASS  rtl          6 of 6 items passed, 74 s
  FAIL  frozen       4 of 6 items passed, 84 s
          fail placement: 10 changes: _19212_ (removed), _19213_ (removed), ...
          fail clock_tree: 13 changes: u_control.config_tail[0]$_SDFF_PP0_ (added), ...
  figures: cells_added=112 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=524

The 10 swept gates and the 13 new flops are now named under the frozen
check's except, with the reason, and frozen passes (7 of 7, ``listed``
among them). The layout checks of sign-off (placement to DRC and IR) passed
on the same layout, with setup +29.7 ps at SS and hold +7.4 ps at FF
(release 1.1: +29.6 and +7.6).

The GDS of the patched top against the start's, by ``scripts/gds_xor.py``:
22 of 49 layers differ, the base layers among them, since the new cells
stand where fillers stood (8 min 22 s).

A clean build's order
---------------------

The first release run from a clean checkout (1b011e3) stopped at
``top-views``, which ran before the ECO had written its database: the rule
named the patched final stamp before the make include had set its variable,
so it had no prerequisite. Commit 3ed4710 moves the rule after the ECO's
stages.

==============================  ===========  ===========  ============
figure                          start (1.1)  patched      change
==============================  ===========  ===========  ============
placed cells (own)              23,372       23,474       +112, -10
hold buffers                    1,435        1,441        +6
cell area (own)                 3,403.4 um2  3,415.9 um2  +12.5 um2
setup, func, final report, SS   +20.1 ps     +19.5 ps
hold, func, final report, FF    +10.0 ps     +10.0 ps
chain 16, chain 17              4,477, 283   4,486, 287
==============================  ===========  ===========  ============
