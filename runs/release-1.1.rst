Release 1.1
===========

Release 1.1 is commit 97e24f8. It recovers the top's area and power in hold
repair (run record Top 07) with the RTL, the constraints and every target of
release 1.0. This record gives what was run on it, the verdicts, the
figures and what was not checked. Sign-off report excerpts are in
``signoff-csc_tile.txt`` and ``signoff-begonia_csc.txt`` beside it, flat
timing and budgets in ``flat-timing.txt``, and the recorded figures in
``signoff.csv``.

What was run
------------

A clean checkout of 97e24f8 in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

===========================================  ===========  ======================================================================
command                                      wall time    result
===========================================  ===========  ======================================================================
``make -j3 signoff SIGNOFF_FLAGS=--record``  40 min 40 s  both levels to GDS; SIGNOFF PASS at each level; every own check passed
``make -j3 handoff``                         41 s         52 files in two folders, with manifests
``make pictures``                            15 s         both pictures, from the final GDS
===========================================  ===========  ======================================================================

The ``--release`` runs of release 1.0 were not repeated for this release:
the record runs wrote ``signoff.csv`` and so did not compare their figures
with it; the lock was compared by ``lock`` in the record runs (passed at
both levels). The hand-off manifests name commit 97e24f8 with one changed
file in the work tree, ``runs/signoff.csv``, which the record runs had just
written; it is committed after the release commit with this record.

Verdicts
--------

===============  =================================================================================================
level            ``make signoff`` (``--record``)
===============  =================================================================================================
``csc_tile``     SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
``begonia_csc``  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, faults, record
===============  =================================================================================================

Figures
-------

From the sign-off runs of ``make signoff`` (``report.json`` of each level),
with release 1.0 beside them.

==============================  ============  ================  =================  ===================
figure                          ``csc_tile``  ``csc_tile`` 1.0  ``begonia_csc``    ``begonia_csc`` 1.0
==============================  ============  ================  =================  ===================
setup slack, SS, func           +28.7 ps      +23.6 ps          +29.6 ps           +116.3 ps
hold slack, FF (worst corner)   +8.6 ps       +10.4 ps          +7.6 ps            +11.9 ps
hold slack, SS                  +27.4 ps      +33.6 ps          +29.3 ps           +29.6 ps
clock skew (sign-off figure)    16.9 ps       16.9 ps           59.8 ps            73.9 ps
port skew (sign-off figure)     7.2 ps        7.4 ps            40.5 ps            53.5 ps
synthesized cells               21,230        21,230            13,164 (own)       13,183 (own)
placed cells                    23,467        23,657            23,372 (own)       28,268 (own)
hold buffers (flow)             615           795               1,435              6,200
cell area                       4,232.1 um2   4,262.2 um2       3,403.4 um2 (own)  3,835.2 um2 (own)
die area (tile goal 7,332 um2)  7,331.5 um2   7,331.5 um2       105,040.4 um2      105,040.4 um2
wire length                     141,513 um    142,127 um        733,507 um         765,497 um
power, workload at TT           4.40 mW       4.46 mW           133.84 mW          135.96 mW
power of the level's own cells  4.40 mW       4.46 mW           12.69 mW           14.30 mW
static IR drop, worst rail      0.072%        0.073%            2.054%             2.067%
DRC violations                  0             0                 0                  0
==============================  ============  ================  =================  ===================

The top's own power is its power less that of its macros (tiles and
memories), as sign-off's power check splits it.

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
flat timing, func and shift,   worst +28.6 ps setup (SS), +6.1 ps hold (SS), +6.8 ps   pass
SS and FF                      hold (FF); into a tile +136.9 / +61.4 ps (setup SS /
                               hold FF), out of a tile +370.5 / +47.0 ps
tile-budgets, SS and FF        2,000 pins: inputs up to 922.9 ps (950), scan_en up to  pass
                               747.1 ps (800), outputs required 3.4 to 658.7 ps
                               (-25 to 800)
utilization (tile)             61.30% (62%)                                            pass
channels between tiles         9.936 um (10)                                           pass
SLVT share                     tile 7.6%, top 2.4% (25%)                               pass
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

What was not checked
--------------------

- ``--release`` was not run on this build (above).
- Sign-off's ``frozen``, ``antenna`` (ASAP7 has no antenna rules) and
  ``faults`` (none configured) were not applicable at either level,
  ``macros`` and ``levels`` at the tile (no macro, no lower level), and
  ``rebuilt`` at the tile (no committed view).
- No stuck-at pattern set was generated; the scan simulations only shift.
- The clock gate check runs on the RTL, not on the netlists.
- The memories' timing and power rest on their typical-only views with a
  10% derate, so every path through a memory, the power and the drop are
  estimates.
- The hand-off files were not read back on this build.

What failed on the way
----------------------

A first release run from a clean checkout of 228082d gave SIGNOFF PASS at
both levels and passed flat timing, but ``make tile-budgets`` failed at FF:
the band needed tile 1's results up to 56.4 ps after its reference against
the 25 ps of the tile's output budget. Commit 97e24f8 holds the band to the
budget in the top's ECO stage (run record Top 07, runs 12 to 14).
