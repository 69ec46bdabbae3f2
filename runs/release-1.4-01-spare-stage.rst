Release 1.4, the spare stage's first runs
==========================================

The spare stage (``mk/spare.mk``) adds the pool of spare cells
(specification, section Spare cells) to release 1.3's routed layout of each
level and grade. These are its runs in the working build, whose release 1.3
layouts are those of release 1.3's release run (clean build of commit
43fb1e4), and what each run found. The release run of release 1.4 repeats
the final form from a clean checkout (``runs/``, Release 1.4).

Start
-----

Before each stage, ``tile-spare-start`` and ``top-spare-start`` compare the
start's netlist, DEF, SPEF, GDS (dates zeroed) and figures with release
1.3's record (``eco/release-1.3/record.txt``): 9 items equal at each of the
four levels. ``make spare-start-check-bad`` (the tile's DEF with one cell
moved by a site) fails as it must at both grades::

   RELEASE csc_tile def_sha256: recorded 38ae22f86e016b79, built cf11de5751dca5f5, DIFFERS
   RELEASE FAIL: 1 items differ from eco/release-1.3/record.txt
   spare start check: the moved cell fails as it must

Runs
----

=====  =======  ===============================================================  ==========================================
run    commit   change                                                           finding
=====  =======  ===============================================================  ==========================================
1      8908a01  first form: groups into runs of fill and decap cells, tie nets   the tile signed off (29 checks passed,
                routed in one session of the router with every other cell        frozen among them); the spare check found
                locked                                                           groups of the top up to 42.6 um from their
                                                                                 points (top coverage 50.4 um at 800 MHz,
                                                                                 51.1 um at 900 MHz, bar 30 um) and tie
                                                                                 wires on M4 at every level (15 of 24,
                                                                                 15 of 24, 15 of 48, 18 of 48 nets)
2      none     every row segment of a height kept (the band's rows are cut      the placement check refused a flip-flop
                into nine segments at each height, and the script kept the       of the 800 MHz top under a hard placement
                last); routing layers M2-M3 for the whole session                blockage, which the fill ignores
3      none     hard placement blockages kept free                               with M2-M3 as the router's own range, the
                                                                                 900 MHz top's detailed routing diverged
                                                                                 (267 violations after the first pass,
                                                                                 62,570 after the sixth, 34,715 left): the
                                                                                 router routes anew every net with wire
                                                                                 above its top layer. Holding only the tie
                                                                                 nets' global routes to M2-M3, or routing
                                                                                 them first, left the same lifts (15 of 24
                                                                                 at the tile)
4      none     the router keeps its own layers; each lift of a tie wire onto    three of the four levels converged in 3
                M4 gets a routing obstruction 0.1 um larger than the lift, and   or 4 rounds; the 900 MHz top kept one net
                the tie nets that lifted are routed again, up to four rounds     on M4 after four
5      1ddfe74  up to eight rounds, the obstructions of each round kept          every level converged (rounds: tile 3 and
                                                                                 4, top 4 and 7), 0 routing violations
6      6cf7551  the top's merged GDS rewritten with each cell that it shares     224 cells merged at 800 MHz, each copy
                with the tile defined once (``scripts/gds_single_cells.py``)     equal to its one definition
=====  =======  ===============================================================  ==========================================

Runs 2 to 4 were not committed; run 5's scripts are those of commit
65489c1 (placement) and 1ddfe74 (routing).

Stage figures (run 5)
---------------------

From the stage's logs and the flow's final reports of the start and of the
spare stage (``reports/final_summary.rpt``, ``reports/spare_final_summary.rpt``):

============================  ============  ============  ============  ============
figure                        tile 800      top 800       tile 900      top 900
============================  ============  ============  ============  ============
groups, cells                 24, 312       48, 624       24, 312       48, 624
pool area                     34.29 um2     68.58 um2     34.29 um2     68.58 um2
fill and decap cells removed  338           598           399           573
cells locked                  24,609        30,612        25,246        30,782
rounds of tie routing         3             4             4             7
tie wire                      168.6 um      281.9 um      183.2 um      292.1 um
tile utilization              61.3, 61.8%   no bar        62.0, 62.5%   no bar
flow setup at SS (func)       19.6, 19.6    19.5, 19.5    17.7, 17.7    18.2, 18.2
flow hold at FF (func)        9.0, 9.0      10.0, 10.0    9.8, 9.8      10.2, 10.2
============================  ============  ============  ============  ============

The slack rows give the start's figure and the spared layout's, in ps, from
the flow's own extraction; the pool changes no path.

Spare check (run 6 layouts, ``make spare-check``, both grades)
----------------------------------------------------------------

Both parts passed at all four levels. The figures:

============================  ============  ============  ============  ============
figure                        tile 800      top 800       tile 900      top 900
============================  ============  ============  ============  ============
group centres from points     0.6 um        4.0 um        0.6 um        4.0 um
coverage, group centre        16.9 um       21.9 um       17.2 um       21.8 um
coverage, worst function      17.7 um       22.8 um       17.9 um       22.4 um
                              (OAI)         (BUF)         (OAI)         (TIEHI)
bar                           20 um         30 um         20 um         30 um
area share of the core        0.493%        0.344%        0.493%        0.344%
tie nets on M1 to M3 only     24 of 24      48 of 48      24 of 24      48 of 48
pool leakage, SS              322.9 nW      645.9 nW      322.9 nW      645.9 nW
============================  ============  ============  ============  ============

The top's area share is of its rows (19,941.3 um2); it has no bar. No group
stands in one of the band's 6 um memory channels: the groups follow the
cells, and the cells in the channels lie within 21.9 um of a group in the
bus strips or the centre (``runs/layout-begonia_csc.png`` marks the groups).

Sign-off on the run 5 layouts
-----------------------------

``signoff run`` at each configuration, whole, on the working build (the
top's GDS before run 6's rewrite, which changes no shape):

=================  =========================================================  ===========================
configuration      verdict                                                    frozen
=================  =========================================================  ===========================
csc_tile           SIGNOFF PASS, 29 passed                                    288 added, 0 removed,
                                                                              0 resized, 0 moved
begonia_csc        SIGNOFF FAIL, 31 passed, record failed: cell area 3,484.5  576 added, 0 removed,
                   um2 against release 1.3's recorded 3,415.9 um2 (within     0 resized, 0 moved
                   68.3), which the pool's 68.58 um2 exceeds
csc_tile_900       SIGNOFF PASS, 29 passed                                    288 added, 0 removed,
                                                                              0 resized, 0 moved
begonia_csc_900    SIGNOFF PASS, 32 passed                                    576 added, 0 removed,
                                                                              0 resized, 0 moved
=================  =========================================================  ===========================

``cells_added`` counts the pool less its flip-flops, which the frozen
entry's except lists (``spare_g*_DFF*``): 312 less 24 at a tile, 624 less 48
at a top. The record check compares with the figures that the last
``--record`` run wrote, which were release 1.3's; the release run records
release 1.4's. Sign-off's frozen check counted 97, 503, 124 and 577 rerouted
nets: the tie nets and the neighbours that the router moved
to make way for them and round the obstructions.

Not checked here
----------------

- Whether a spare can be used: the trial of a metal-only change does that
  (``runs/``, Release 1.4 trial).
- The own checks other than the spare check ran on these layouts only in
  the release run.
