Release 1.4
===========

Release 1.4 holds both grades of the block with a pool of spare cells at
both levels (specification, section Spare cells), added as an ECO stage on
release 1.3's routed layouts. Its release run is commit 6cf7551. This
record gives what was run, the verdicts, the figures against release 1.3's,
the pool's figures, the records that later changes are held to, and what
was not checked. Sign-off report excerpts are in ``signoff-1.4-NAME.txt``
for the four configurations, flat timing, budgets and targets in
``flat-timing-1.4.txt`` (800 MHz) and ``flat-timing-1.4-900.txt``, and the
recorded figures in ``signoff.csv``. The spare stage's first runs are in
``release-1.4-01-spare-stage.rst`` and the trial of a metal-only change in
``release-1.4-trial.rst``.

What was run
------------

A clean checkout of 6cf7551 in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

============================================  ================  ==============================================
command                                       wall time         result
============================================  ================  ==============================================
``make -j2 signoff``                          83 min 32 s       both grades' release 1.3 layouts rebuilt and
``SIGNOFF_FLAGS=--record``                                      compared with release 1.3's record (the
                                                                800 MHz top's start with release 1.1's too),
                                                                the pool inserted at the four levels;
                                                                SIGNOFF PASS at the four configurations;
                                                                every own check of both grades passed
``make -j4 handoff``, with ``GRADE=900``      under 1 min each  both levels' views of each grade, from the
                                                                spared layouts, with manifests
``make handoff-readback``, with               about 4 min each  16 of 16 loads passed at each grade
``GRADE=900``
``signoff run`` ``signoff/NAME.toml``         665 s, 1,143 s,   SIGNOFF PASS at ``csc_tile``, ``begonia_csc``,
``--release``, each configuration in a        643 s, 1,235 s    ``csc_tile_900``, ``begonia_csc_900``
folder of its own
``make release-record``, each grade;          under 1 min       ``eco/release-1.4/record.txt`` written, 18
``make release-check``, each grade                              items a grade; each grade's build equal to it
``make release-check-bad``, each grade        under 1 min       the moved cell caught at both grades
``make release-check-start``, each grade,     under 1 min       the starts equal release 1.3's record at
and at 800 MHz with release 1.2's record                        both grades and release 1.2's at 800 MHz
``make spare-start-check-bad``                under 1 min       the moved cell caught
``make pictures``, with ``GRADE=900``         under 1 min       the four pictures, with the spare groups
                                                                marked
============================================  ================  ==============================================

``make -j2 signoff`` built both grades' layouts side by side (each flow at
its fixed 6 threads): each level's release 1.3 layout, its start check
against release 1.3's record, the spare stage and the spared tile's views,
then the sign-off command at the two 800 MHz configurations and the 800 MHz
own checks (the spare check among them), then the same at 900 MHz. The
``--record`` runs write their figures to ``runs/signoff.csv``; their record
check is N/A for that reason, and the ``--release`` runs compared their
figures with those rows. Sign-off's lock check was N/A in the clean
checkout, which has no locked folder beside it; ``signoff lock`` in the
working checkout passed, and CI runs it. The folder
``eco/release-1.4`` did not exist in the clean checkout, so the first
``make release-record`` stopped on it; the folder was made by hand, the
record written and every check run again, and the make rule now makes it
(commit after the release run). The first ``release-check-bad`` runs, with
no record, had passed on the missing file; they were run again on the
record and caught the moved cell, and the rule now asks for a difference.

Verdicts
--------

====================  ========================================  ========================================
configuration         record run (``--record``)                 release run (``--release``)
====================  ========================================  ========================================
``csc_tile``          SIGNOFF PASS, 27 passed (frozen among     SIGNOFF PASS, 28 passed (record 20 of
                      them); N/A lock, macros, antenna,         20); N/A lock, macros, antenna,
                      rebuilt, levels, faults, record           rebuilt, levels, faults
``begonia_csc``       SIGNOFF PASS, 30 passed (frozen, levels   SIGNOFF PASS, 31 passed (record 21 of
                      and goals among them); N/A lock,          21); N/A lock, antenna, faults
                      antenna, faults, record
``csc_tile_900``      SIGNOFF PASS, 27 passed (frozen and       SIGNOFF PASS, 28 passed (record 20 of
                      goals among them); N/A lock, macros,      20); N/A lock, macros, antenna,
                      antenna, rebuilt, levels, faults, record  rebuilt, levels, faults
``begonia_csc_900``   SIGNOFF PASS, 30 passed (frozen, levels   SIGNOFF PASS, 31 passed (record 21 of
                      and goals among them, power 149.23 mW     21); N/A lock, antenna, faults
                      against 165.7 mW); N/A lock, antenna,
                      faults, record
====================  ========================================  ========================================

Frozen, at each configuration against its start (release 1.3's layout of
the level; at the 800 MHz top, release 1.3's patched top), keeping ports,
placement, clock tree, pins, pin order and outline:

====================  ===========  =============  =============  ===========  =============
configuration         cells added  cells removed  cells resized  cells moved  nets rerouted
====================  ===========  =============  =============  ===========  =============
``csc_tile``          288          0              0              0            97
``begonia_csc``       576          0              0              0            503
``csc_tile_900``      288          0              0              0            124
``begonia_csc_900``   576          0              0              0            577
====================  ===========  =============  =============  ===========  =============

Cells added is the pool less its flip-flops, which each frozen entry lists
under except (``spare_g*_DFF*``, 24 at a tile, 48 at a top), since the
check takes every cell with a clock pin for a clock tree sink: 312 less 24
and 624 less 48. The rerouted nets are the tie nets and the neighbours that
the router moved to make way for them.

Figures against release 1.3
---------------------------

===============================  ========================  ========================  ========================  ========================
figure (sign-off record runs)    800 MHz, 1.3              800 MHz, 1.4              900 MHz, 1.3              900 MHz, 1.4
===============================  ========================  ========================  ========================  ========================
setup, tile and top (SS)         +28.7, +29.7 ps           +28.6, +30.6 ps           +24.1, +33.8 ps           +24.1, +35.9 ps
hold, tile and top (FF)          +8.6, +7.4 ps             +8.6, +7.5 ps             +9.7, +5.5 ps             +9.7, +5.5 ps
flat timing, setup (SS)          +28.6 ps                  +28.6 ps                  +24.1 ps                  +24.1 ps
flat timing, hold (SS, FF)       +5.8, +6.6 ps             +6.4, +7.3 ps             +19.8, +5.5 ps            +19.7, +5.5 ps
tile utilization                 61.30%                    61.79%                    62.03%                    62.52%
SLVT, tile and top               7.6%, 2.4%                7.5%, 2.3%                10.8%, 6.9%               10.6%, 6.7%
static IR drop, tile and top     0.072%, 2.05%             0.072%, 2.05%             0.059%, 2.31%             0.059%, 2.31%
power at the workload (TT)       133.94 mW, tile 4.43 mW   133.95 mW, tile 4.43 mW   149.23 mW, tile 4.86 mW   149.23 mW, tile 4.87 mW
top own power                    12.54 mW                  12.55 mW                  13.80 mW                  13.81 mW
placed cells, tile and top       23,467, 23,474            23,779, 24,098            24,104, 23,644            24,416, 24,268
hold buffers, tile and top       615, 1,441                615, 1,441                707, 1,252                707, 1,252
cell area, tile and top          4,232.1, 3,415.9 um2      4,266.4, 3,484.5 um2      4,283.2, 3,462.1 um2      4,317.5, 3,530.7 um2
wire length, tile and top        141,513, 735,966 um       141,684, 736,333 um       139,826, 727,309 um       140,017, 727,720 um
tile budgets, SS worst           922.8, 747.4, 667.5 ps    923.0, 744.5, 667.5 ps    782.8, 643.9, 619.1 ps    782.8, 643.9, 619.3 ps
(input, test input, output)
===============================  ========================  ========================  ========================  ========================

The pool changes no path: setup, hold and flat timing move by at most
2.1 ps, and the worst test input at the tiles by 2.9 ps (800 MHz), from
the neighbours that the tie routing moved and the fill placed again. The
spared tile's views give release 1.3's register count and mean clock
latency (6,186 ``clk`` registers, 159.2 ps at SS at 800 MHz), the pool's
flops counted apart. Latency (9,006 jobs, delivery 4 cycles, step 4
cycles over 18,618 and 18,725 nodes), the clock gate check (12 runs at each
grade), the four-state reset run (3 runs, each printing the grade's clock
period), scan shift (2 tile chains of 3,093 flops and the top's 18 chains,
0 mismatches, with 24 and 48 unused spare flops counted apart) and the
targets passed at both grades.

The pool
--------

``make spare-check`` at both grades (the own checks of the run):

============================  ============  ============  ============  ============
figure                        tile 800      top 800       tile 900      top 900
============================  ============  ============  ============  ============
groups, cells                 24, 312       48, 624       24, 312       48, 624
area, share of the core       34.29 um2,    68.58 um2,    34.29 um2,    68.58 um2,
                              0.493%        0.344%        0.493%        0.344%
coverage to a group centre    16.9 um       21.9 um       17.2 um       21.8 um
coverage, worst function      17.7 um       22.8 um       17.9 um       22.4 um
bar                           20 um         30 um         20 um         30 um
tie nets on M1 to M3          24 of 24      48 of 48      24 of 24      48 of 48
leakage at SS                 322.9 nW      645.9 nW      322.9 nW      645.9 nW
============================  ============  ============  ============  ============

Every spare check passed: groups against the grid, cells and masters by
function, every input on its group's tie net, every output unloaded,
FIXED, dont_touch on the gates and tie cells and not on the flip-flops, no
spare on a clock net or a scan chain, and the unclocked registers equal to
the pool's flip-flops.

The records
-----------

``eco/release-1.4/record.txt`` was written by ``make release-record`` for
each grade from this build (18 items a grade, keyed by sign-off name), and
``make release-check`` compares a build of either grade with it:

.. code-block:: text

   RELEASE record written: 18 items of begonia_csc, csc_tile
   RELEASE record written: 18 items of begonia_csc_900, csc_tile_900
   RELEASE PASS: 18 items equal eco/release-1.4/record.txt      (GRADE=800)
   RELEASE PASS: 18 items equal eco/release-1.4/record.txt      (GRADE=900)
   RELEASE begonia_csc def_sha256: recorded 404ed60b6760e95f, built 131da7b7fb5b433f, DIFFERS
   RELEASE FAIL: 1 items differ from eco/release-1.4/record.txt
   release check: the moved cell fails as it must               (release-check-bad)
   RELEASE PASS: 18 items equal eco/release-1.3/record.txt      (release-check-start, both grades)
   RELEASE PASS: 18 items equal eco/release-1.2/record.txt      (release-check-start, 800 MHz)

The working build of the spare stage (commit 6cf7551's layouts) also
equals the record.

Hand-off and read-back
----------------------

``make handoff`` wrote each grade's views from the spared layouts and the
spared tile's views. ``make handoff-readback`` loaded every view once at
each grade:

.. code-block:: text

   hand-off read-back, grade 800: 16 of 16 loads passed, 0 failed
   hand-off read-back, grade 900: 16 of 16 loads passed, 0 failed
   READBACK timing SS: clocks clk hclk, setup slack 19.5 ps (TNS 0.0), hold slack 29.1 ps (TNS 0.0)   (800 MHz top)
   READBACK timing FF: clocks clk hclk, setup slack 266.3 ps (TNS 0.0), hold slack 10.0 ps (TNS 0.0)  (800 MHz top)
   READBACK timing SS: clocks clk hclk, setup slack 16.6 ps (TNS 0.0), hold slack 23.7 ps (TNS 0.0)   (900 MHz top)
   READBACK timing FF: clocks clk hclk, setup slack 259.8 ps (TNS 0.0), hold slack 10.1 ps (TNS 0.0)  (900 MHz top)

The top's merged GDS defines each cell that it shares with the tile once
(224 cells merged at 800 MHz by ``scripts/gds_single_cells.py``), and the
read-back's GDS load, DRC and LVS passed on it.

Not checked
-----------

- The trial of a metal-only change is not part of the release run; it ran
  on the working build's spared layouts (``release-1.4-trial.rst``).
- Sign-off's DRC read its seeded windows only, as in every release.
- No stuck-at pattern set was generated.
- The 900 MHz grade's latency, clock gate and reset runs ran in the
  release run's own checks, not in CI.
