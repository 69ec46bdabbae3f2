Release 1.5
===========

Release 1.5 makes a CTRL write clear a TILE_EN bit only while the block is
drained, and makes that change in metal alone at the top of both grades
with the top's spare pool (specification, sections Tile enables and Change
in metal alone). The tiles are release 1.4's. Its release run is commit
f6f2fcb. This record gives what was run, the verdicts, the figures against
release 1.4's, the change's own checks, the records that later changes are
held to, and what was not checked. Sign-off report excerpts are in
``signoff-1.5-NAME.txt`` for the four configurations, flat timing, budgets
and targets in ``flat-timing-1.5.txt`` (800 MHz) and
``flat-timing-1.5-900.txt``, and the recorded figures in ``signoff.csv``.
The drain test on release 1.4's RTL is in ``release-1.5-01-drain-test.rst``
and the change's plan, routing and first runs in
``release-1.5-02-metal-change.rst``.

What was run
------------

A clean checkout of f6f2fcb in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

============================================  ================  ==============================================
command                                       wall time         result
============================================  ================  ==============================================
``make -j2 signoff``                          87 min 8 s        both grades' release 1.3 layouts rebuilt and
``SIGNOFF_FLAGS=--record``                                      compared with release 1.3's record, the pool
                                                                inserted, the spared tops compared with
                                                                release 1.4's record, the new RTL synthesized
                                                                and the change made at both tops; SIGNOFF
                                                                PASS at the four configurations; every own
                                                                check of both grades passed
``make -j4 handoff``, with ``GRADE=900``      under 1 min each  both levels' views of each grade, the top's
                                                                from the changed top, with manifests
``make handoff-readback``, with               about 5 min each  16 of 16 loads passed at each grade
``GRADE=900``
``signoff run`` ``signoff/NAME.toml``         598 s, 806 s,     SIGNOFF PASS at ``csc_tile``, ``begonia_csc``,
``--release``, each configuration in a        497 s, 805 s      ``csc_tile_900``, ``begonia_csc_900``
folder of its own
``make release-record``, each grade;          under 1 min       ``eco/release-1.5/record.txt`` written, 18
``make release-check``, each grade                              items a grade; each grade's build equal to it
``make release-check-bad``, each grade        under 1 min       the moved cell caught at both grades
``make release-check-start``, each grade      under 1 min       the spared tile and top equal release 1.4's
                                                                record at both grades
``make change-start-check-bad``               under 1 min       the moved cell caught
``make change-windows``, each grade           under 1 min       sign-off's DRC windows against the change's
                                                                new polygons (below)
``make pictures``, with ``GRADE=900``         under 1 min       the four pictures, from the changed tops
============================================  ================  ==============================================

``make -j2 signoff`` built both grades' layouts side by side (each flow at
its fixed 6 threads, the change's stage at 4), then ran the sign-off
command at the two 800 MHz configurations and the 800 MHz own checks,
then the same at 900 MHz. The own checks are those of release 1.4 with the
change's checks in place of the top's spare check: the spare check with
the change's list of used spares, the XOR against the spared top and hold
through every rerouted net. The ``--record`` runs wrote their figures to
``runs/signoff.csv``; their record check is N/A for that reason, and the
``--release`` runs compared their figures with those rows. Sign-off's lock
check was N/A in the clean checkout, which has no locked folder beside it;
``signoff lock`` in the working checkout passed, and CI runs it. The
working build of the change (commit e742139's stage) equals the record at
both grades (``make release-check``).

Verdicts
--------

====================  ========================================  ========================================
configuration         record run (``--record``)                 release run (``--release``)
====================  ========================================  ========================================
``csc_tile``          SIGNOFF PASS, 27 passed (frozen among     SIGNOFF PASS, 28 passed (record 20 of
                      them); N/A lock, macros, antenna,         20); N/A lock, macros, antenna,
                      rebuilt, levels, faults, record           rebuilt, levels, faults
``begonia_csc``       SIGNOFF PASS, 30 passed (frozen, equiv,   SIGNOFF PASS, 31 passed (record 21 of
                      rtl, levels and goals among them); N/A    21); N/A lock, antenna, faults
                      lock, antenna, faults, record
``csc_tile_900``      SIGNOFF PASS, 27 passed (frozen and       SIGNOFF PASS, 28 passed (record 20 of
                      goals among them); N/A lock, macros,      20); N/A lock, macros, antenna,
                      antenna, rebuilt, levels, faults, record  rebuilt, levels, faults
``begonia_csc_900``   SIGNOFF PASS, 30 passed (frozen, equiv,   SIGNOFF PASS, 31 passed (record 21 of
                      rtl, levels and goals among them, power   21); N/A lock, antenna, faults
                      149.21 mW against 165.7 mW); N/A lock,
                      antenna, faults, record
====================  ========================================  ========================================

Frozen: the tiles are release 1.4's spared tiles, whose frozen check
compares them with release 1.3's (288 cells added, the pool less its
flip-flops; 0 removed, resized or moved; 97 and 124 nets rerouted, as in
release 1.4). Each top is compared with its grade's spared top, keeping
base layers, ports, pins, pin order, outline and clock tree: 0 cells
added, removed, resized or moved, and 43 nets rerouted at 800 MHz and 31
at 900 MHz, the change's nets (13 new, 12 that gained branches, 8 and 5
that lost pins) and the neighbours that the router moved (10 and 1).
Equivalence compared each changed top with the synthesis of the new RTL
(13,220 and 13,195 cells), and the rtl check with the new RTL; both
passed.

Figures against release 1.4
---------------------------

===============================  ========================  ========================  ========================  ========================
figure (sign-off record runs)    800 MHz, 1.4              800 MHz, 1.5              900 MHz, 1.4              900 MHz, 1.5
===============================  ========================  ========================  ========================  ========================
setup, tile and top (SS)         +28.6, +30.6 ps           +28.6, +27.7 ps           +24.1, +35.9 ps           +24.1, +35.8 ps
hold, tile and top (FF)          +8.6, +7.5 ps             +8.6, +7.5 ps             +9.7, +5.5 ps             +9.7, +5.5 ps
flat timing, setup (SS)          +28.6 ps                  +28.6 ps                  +24.1 ps                  +24.1 ps
flat timing, hold (SS, FF)       +6.4, +7.3 ps             +6.4, +7.3 ps             +19.7, +5.5 ps            +19.7, +5.5 ps
tile utilization                 61.79%                    61.79%                    62.52%                    62.52%
SLVT, tile and top               7.5%, 2.3%                7.5%, 2.3%                10.6%, 6.7%               10.6%, 6.7%
static IR drop, tile and top     0.072%, 2.05%             0.072%, 2.05%             0.059%, 2.31%             0.059%, 2.31%
power at the workload (TT)       133.95 mW, tile 4.43 mW   133.92 mW, tile 4.43 mW   149.23 mW, tile 4.87 mW   149.21 mW, tile 4.86 mW
top own power                    12.55 mW                  12.54 mW                  13.81 mW                  13.80 mW
placed cells, tile and top       23,779, 24,098            23,779, 24,098            24,416, 24,268            24,416, 24,268
hold buffers, tile and top       615, 1,441                615, 1,441                707, 1,252                707, 1,252
wire length, top                 736,333 um                736,760 um                727,720 um                728,094 um
tile budgets, SS worst           923.0, 744.5, 667.5 ps    923.0, 743.9, 667.6 ps    782.8, 643.9, 619.3 ps    782.8, 644.0, 619.3 ps
(input, test input, output)
===============================  ========================  ========================  ========================  ========================

The change moves no path of the clock domain: hold, flat timing and the
tiles' budgets stay within 0.6 ps. The 800 MHz top's setup reads 2.9 ps
less on the same path (``fill_valid`` to the fill input's clock gate),
whose cells and wires are untouched: sign-off counts the port's budget
from a register at the mean clock arrival, the change's wires added
0.01 fF to the extracted clock root, and sign-off took a register 2.9 ps
later as the reference (``u_results.u_fifo6.entry2_q[15]`` at 517.5 ps in
place of ``u_crossbar.segment_q[207]`` at 514.6 ps). Power and wire
length rise by the 13 spares' switching and the change's wires. The
workload and the bench's other figures changed with the bench: its twelve
runs now carry the three new tests, so ``bench_cycles`` counts 10,128 and
10,141 cycles (10,122 and 10,134 before); throughput, latency (9,006 jobs,
delivery 4 cycles, step 4 cycles over 18,618 and 18,725 nodes), the clock
gate check (12 runs at each grade), the four-state reset run, scan shift
(the top's chains are the spared top's, 0 mismatches) and the targets
passed at both grades.

The change's checks
-------------------

``make change-checks`` at both grades (the own checks of the run):

============================================  =========================  =========================
figure                                        800 MHz                    900 MHz
============================================  =========================  =========================
spares used, groups                           13, 6                      13, 4
used spares FIXED, dont_touch, off their      13 of 13                   13 of 13
ties, loaded
unused spares checked as the pool             611, 48 flip-flops among   611, 48 flip-flops among
                                              them                       them
coverage, worst function (bar 30 um)          23.6 um (NAND2)            26.1 um (NAND2)
coverage to a group centre                    21.9 um                    21.8 um
base layers differing (of 18)                 0                          0
polygons differing inside the tiles           0                          0
masks (metal and via layers that differ)      V1, M2, V2, M3, V3, M4,    V1, M2, V2, M3, V3, M4,
                                              V4, M5, V5, M6             V4, M5
nets rerouted (new, branch, cut, moved,       43 (13, 12, 8, 10, 0)      31 (13, 12, 5, 1, 0)
whole)
hold at FF through a rerouted net, least      +17.4 ps (``net8314``,     +17.8 ps (``_04640_``,
                                              moved; +17.4 before)       branch; +15.5 before)
setup at SS through a rerouted net, least     +164.3 ps                  +727.0 ps
============================================  =========================  =========================

The hold and setup through each rerouted net come from the flow's
extraction of each corner, in both modes, beside the spared top's; a net
that the mode's case analysis holds constant (the scan enable tree in mode
``func``) is judged in mode ``shift``. ``make change-checks-bad`` (working
build, 800 MHz, the same change) saw each of its seven bad inputs fail for
its own reason: a used spare left off the list, an unused spare listed, a
polygon on a base layer, a metal polygon inside a tile, a net that the
design does not hold, a hold bar above the slack, and an unreadable line.

Sign-off's DRC reads seeded windows only. ``make change-windows`` compared
the change's new polygons with the windows of the record runs: they held
626 of 626 at 800 MHz and 484 of 521 at 900 MHz (481 wholly), so 37 new
polygons at 900 MHz were checked only by the router's own rules, which
found 0 violations over the whole die at both grades.

The records
-----------

``eco/release-1.5/record.txt`` was written by ``make release-record`` for
each grade from this build (18 items a grade, keyed by sign-off name; the
tiles' items equal release 1.4's), and ``make release-check`` compares a
build of either grade with it:

.. code-block:: text

   RELEASE record written: 18 items of begonia_csc, csc_tile
   RELEASE record written: 18 items of begonia_csc_900, csc_tile_900
   RELEASE PASS: 18 items equal eco/release-1.5/record.txt      (GRADE=800)
   RELEASE PASS: 18 items equal eco/release-1.5/record.txt      (GRADE=900)
   RELEASE begonia_csc def_sha256: recorded 78616560bdec3c7e, built 3a74e53e2a27c96a, DIFFERS
   RELEASE FAIL: 1 items differ from eco/release-1.5/record.txt
   release check: the moved cell fails as it must               (release-check-bad, both grades)
   RELEASE PASS: 18 items equal eco/release-1.4/record.txt      (release-check-start, both grades)
   change start check: the moved cell fails as it must          (change-start-check-bad)

Hand-off and read-back
----------------------

``make handoff`` wrote each grade's views, the top's from the changed top
and the tile's from release 1.4's spared tile. ``make handoff-readback``
loaded every view once at each grade:

.. code-block:: text

   hand-off read-back, grade 800: 16 of 16 loads passed, 0 failed
   hand-off read-back, grade 900: 16 of 16 loads passed, 0 failed
   READBACK timing SS: clocks clk hclk, setup slack 19.5 ps (TNS 0.0), hold slack 29.1 ps (TNS 0.0)   (800 MHz top)
   READBACK timing FF: clocks clk hclk, setup slack 266.3 ps (TNS 0.0), hold slack 10.0 ps (TNS 0.0)  (800 MHz top)
   READBACK timing SS: clocks clk hclk, setup slack 18.4 ps (TNS 0.0), hold slack 23.7 ps (TNS 0.0)   (900 MHz top)
   READBACK timing FF: clocks clk hclk, setup slack 258.6 ps (TNS 0.0), hold slack 10.1 ps (TNS 0.0)  (900 MHz top)

Not checked
-----------

- Sign-off's DRC read its seeded windows only, as in every release; 37 of
  the change's new polygons at 900 MHz lie outside them.
- The change's runs before the stage's final form (``runs/``, Release 1.5,
  metal change) used a runner outside the repository.
- No stuck-at pattern set was generated.
- The 900 MHz grade's latency, clock gate and reset runs ran in the
  release run's own checks, not in CI.
- The drain test ran on release 1.4's RTL once, at 800 MHz.
