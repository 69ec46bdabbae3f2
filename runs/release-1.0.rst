Release 1.0
===========

Release 1.0 is commit 0f19924. This record gives what was run on it, the
verdicts, the figures and what was not checked. Sign-off report excerpts are
in ``signoff-csc_tile.txt`` and ``signoff-begonia_csc.txt`` beside it, flat
timing in ``flat-timing.txt``, and the recorded figures in ``signoff.csv``.

What was run
------------

A clean checkout of 0f19924 in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

==================================================  ===========  =======================================
command                                             wall time    result
==================================================  ===========  =======================================
``make -j3 signoff SIGNOFF_FLAGS=--record``         42 min 45 s  both levels to GDS; SIGNOFF PASS at each
                                                                 level; every own check passed
``make -j3 handoff``                                31 s         37 files in two folders, with manifests
``make pictures``                                   11 s         both pictures, from the final GDS
``signoff run signoff/csc_tile.toml --release``     7 min 25 s   SIGNOFF PASS, 28 passed
``signoff run signoff/begonia_csc.toml --release``  16 min 1 s   SIGNOFF PASS, 31 passed
==================================================  ===========  =======================================

``make signoff`` builds the tile (synthesis to GDS and its views), then the
top on the tile's views, runs sign-off at the tile and then at the top, and
then the project's own checks: ``latency``, ``gate-check``, ``tile-scan``,
``top-scan`` and ``own-targets`` (flat timing, the tile's port budgets at
the top, utilization, channels and Vt mix). The record runs wrote
``signoff.csv``; the release runs, with the release bars, checked the same
build against it.

Verdicts
--------

=================  =====================================  =====================================
level              ``make signoff`` (``--record``)        ``--release``
=================  =====================================  =====================================
``csc_tile``       SIGNOFF PASS: 27 passed; not           SIGNOFF PASS: 28 passed; not
                   applicable: frozen, macros, antenna,   applicable: frozen, macros, antenna,
                   rebuilt, levels, faults, record        rebuilt, levels, faults
``begonia_csc``    SIGNOFF PASS: 30 passed; not           SIGNOFF PASS: 31 passed; not
                   applicable: frozen, antenna, faults,   applicable: frozen, antenna, faults
                   record
=================  =====================================  =====================================

The record runs wrote their figures and so did not compare them; the
release runs compared the same build with them (``record`` passed, 19
items in the tile and 20 in the top), and compared the project's copies of the locked
limits (``lock`` passed). Both levels are signed off at 0f19924. The
manifests of ``make handoff`` give commit 0f19924 with a clean work tree:
the record runs wrote ``signoff.csv`` equal to the committed one.

Figures
-------

From the sign-off runs of ``make signoff`` (``report.json`` of each level).

=================================  ===================  ===================
figure                             ``csc_tile``         ``begonia_csc``
=================================  ===================  ===================
setup slack, SS, func              +23.6 ps             +116.3 ps
setup slack, SS, shift             +7,243.0 ps          +499.8 ps
hold slack, FF (worst corner)      +10.4 ps             +11.9 ps
hold slack, SS                     +33.6 ps             +29.6 ps
clock latency, SS                  200.8 ps             402.7 ps
clock skew (sign-off figure)       16.9 ps              73.9 ps
port skew (sign-off figure)        7.4 ps               53.5 ps
synthesized cells                  21,230               13,183 (own)
placed cells                       23,657               28,268 (own)
cell area                          4,262.2 um2          3,835.2 um2 (own)
die                                69.984 x 104.760 um  309.744 x 339.120 um
die area (tile goal 7,332 um2)     7,331.5 um2          105,040.4 um2
utilization (sign-off figure)      61.7%                n/a (macros)
wire length                        142,127 um           765,497 um
power, workload at TT              4.46 mW              135.96 mW
static IR drop, worst rail         0.073%               2.067%
DRC violations                     0                    0
mutants caught                     30 of 30, 20 of 20   29 of 30, 18 of 20
                                   controls             controls
=================================  ===================  ===================

The layout as the flow reported it, at SS in mode func unless named:

=======================================  ==========================  ==========================
stage figure                             ``csc_tile``                ``begonia_csc``
=======================================  ==========================  ==========================
hold buffers                             795                         6,200
clock tree cells                         315                         506
global route overflow (router summary)   0                           39 edges by 40 tracks (47
                                                                     by 47 at the first route)
detailed routing violations              0                           0
final setup, SS / hold, FF (flow)        +16.0 / +11.9 ps            +109.5 / +13.4 ps
=======================================  ==========================  ==========================

Own checks
----------

=============================  ======================================================  ======
check                          figure                                                  result
=============================  ======================================================  ======
latency (workload, 9,000       delivery 4 cycles (bound 7), subdivision step 4         pass
jobs)                          (bound 4)
gate-check (12 bench runs)     332 gates seen, every run passed                        pass
tile-scan                      2 chains of 3,093 flops, 0 mismatches                   pass
top-scan                       18 chains (16 of 3,093, 4,477, 283), 0 mismatches       pass
flat timing, func and shift,   worst +23.6 ps setup (SS), +8.0 ps hold (FF); into a    pass
SS and FF                      tile +187.1 / +65.5 ps, out of a tile +289.0 / +48.7
tile-budgets, SS and FF        2,000 pins: inputs up to 878.5 ps (950), scan_en up to  pass
                               790.9 ps (800), outputs required -20.9 to 680.2 ps
                               (-25 to 800)
utilization (tile)             61.73% (62%)                                            pass
channels between tiles         9.936 um (10)                                           pass
SLVT share                     tile 7.6%, top 3.5% (25%)                               pass
=============================  ======================================================  ======

Latencies
---------

``build/latency/workload/check.txt`` of the release run:

::

  delivery_latency distribution (cycles: count): 4: 9000
  subdivision_step distribution (cycles: count): 4: 17680
  delivery_latency_max     4
  delivery_undelivered     0
  subdivision_step_max     4
  subdivision_open         0
  LATENCY CHECK PASS: delivery latency at most 4 cycles (bound 7), subdivision step at most 4 cycles (bound 4)

Every job of the workload run was delivered to its tile 4 cycles after it
was accepted, and every subdivision step took 4 cycles: the histograms have
one bin each.

Hand-off
--------

``make handoff`` wrote ``build/handoff/csc_tile`` (GDS, LEF, netlist, LVS
netlist, SPEF at SS, TT and FF, Liberty at SS, TT and FF, SDC of func and
shift, clock reports at SS and FF, four flat timing logs and the manifest)
and ``build/handoff/begonia_csc`` (the same without Liberty, with the bump
list and feed points). Read back in OpenSTA with the tile's SS Liberty view,
the top's hand-off netlist, SS SPEF and func SDC gave +110.0 ps of setup and
+30.0 ps of hold, against +110.1 ps and +29.9 ps in the hand-off session;
this was done once, on the trial run described below, whose hand-off
netlists, SPEF, SDC and Liberty views have the same checksums as this run's
(the GDS files have the same size and differ in 1,350 bytes in the tile
and 1,668 in the top, which were not traced further, since the format
stores a date with every cell; the flat timing logs differ in the paths they
print).

What failed on the way
----------------------

- The first attempt, on commit 7699dcb, stopped after 90 s: ``make -j3``
  passed its parallelism to the flow's own make, which started the tile's
  filler step beside detailed routing, before the routed database existed.
  Commit 3febd40 runs the flow's make one goal at a time.
- A trial run of 3febd40 from a clean checkout in a folder of its own
  passed everything above (``make signoff``, ``make handoff``, ``make
  pictures`` and both ``--release`` runs gave SIGNOFF PASS), with the same
  figures as this run, but sign-off's lock check had nothing to compare in
  that checkout's place and reported itself not applicable. The release run
  was made from a checkout where the lock is compared.

What was not checked
--------------------

- Sign-off's ``frozen``, ``antenna`` (ASAP7 has no antenna rules) and
  ``faults`` (none configured) were not applicable at either level,
  ``macros`` and ``levels`` at the tile (no macro, no lower level), and
  ``rebuilt`` at the tile (no committed view).
- No stuck-at pattern set was generated; the scan simulations only shift.
- The clock gate check runs on the RTL, not on the netlists.
- The memories' timing and power rest on their typical-only views with a
  10% derate, so every path through a memory, the power and the drop are
  estimates.
- The hand-off files were read back at one corner and mode only (above).
- Sign-off's DRC ran on 36 of the tile's 77 windows (its own sampling) and
  judged no marker of the 11 rules that stock blocks break too.
