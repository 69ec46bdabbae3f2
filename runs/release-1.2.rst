Release 1.2
===========

Release 1.2 is commit 3ed4710. It changes the band's function in two places
(CTRL.JOB_EN resets to 0, and STATUS[3] reports IDLE, with STATUS[1] held two
``hclk`` cycles after a round) and builds the change as an ECO on release
1.1's routed top (run record Top 08). The tile does not change. This record
gives what was run, the verdicts, the start's comparison with release 1.1,
the ECO's figures and what was not checked. Sign-off report excerpts are in
``signoff-1.2-csc_tile.txt`` and ``signoff-1.2-begonia_csc.txt``, flat timing
and budgets in ``flat-timing-1.2.txt``, and the recorded figures in
``signoff.csv``.

What was run
------------

A clean checkout of 3ed4710 in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

==================================================  ===========  ==============================================
command                                             wall time    result
==================================================  ===========  ==============================================
``make -j3 signoff SIGNOFF_FLAGS=--record``         46 min 55 s  the tile, the start and the ECO to GDS; the
                                                                 start equal to release 1.1's record; SIGNOFF
                                                                 PASS at each level; every own check passed
``signoff run signoff/csc_tile.toml --release``     8 min 52 s   SIGNOFF PASS
``signoff run signoff/begonia_csc.toml --release``  17 min 36 s  SIGNOFF PASS
``make -j3 handoff``                                2 min        37 files in two folders, with manifests
``make pictures``                                   17 s         both pictures, from the final GDS
``make top-start-xor START_REFERENCE=...``          2 min        both levels' GDS equal to release 1.1's by XOR
``make top-start-check-bad``                        under 1 min  the moved cell fails the start check, as it
                                                                 must
==================================================  ===========  ==============================================

The ``--release`` runs had their own output folders, so that the record
runs' folders stayed for the own checks and the hand-off. The XOR took
release 1.1's own GDS from a clean build of 97e24f8 kept on the machine.
The hand-off manifests name commit 3ed4710 with one changed file in the
work tree, ``runs/signoff.csv``, which the record runs had just written. It
and the two pictures that ``make pictures`` drew afterwards are committed
after the release commit with this record.

Verdicts
--------

===============  ============================================  ============================
level            ``make signoff`` (``--record``)               ``--release``
===============  ============================================  ============================
``csc_tile``     SIGNOFF PASS: 27 passed; not applicable:      SIGNOFF PASS: 28 passed;
                 frozen, macros, antenna, rebuilt, levels,     record compared
                 faults, record
``begonia_csc``  SIGNOFF PASS: 31 passed, frozen among         SIGNOFF PASS: 32 passed;
                 them; not applicable: antenna, faults,        record compared
                 record
===============  ============================================  ============================

The start
---------

``make top-start-check`` compared the rebuilt tile and start with
``eco/release-1.1/start.txt``, written from a clean build of release 1.1:

::

  START PASS: 18 items equal the record

The items are, at each level, the netlist, DEF and SPEF checksums (the
SPEF's date line left out), the GDS stream's checksum with its date records
zeroed, the cells, hold buffers, worst setup and hold of the flow's final
report and the routed wire length (tile 141,512.6 um, top 733,506.7 um).
The XOR of the GDS streams with release 1.1's own::

  XOR csc_tile: 34 layers, 7394545 polygons in the built stream, 0 layers differ
  XOR begonia_csc: 49 layers, 138040484 polygons in the built stream, 0 layers differ

The ECO
-------

From the logs of the ECO's stages and sign-off's frozen check:

===============================================  ===============================================
step                                             figure
===============================================  ===============================================
cones compared (new synthesis against start's)   8,802 sinks; 2,153 differ in structure, 2,150 of
                                                 them proved equal
changed sinks, new registers, gates copied       3, 13, 93
netlist patch                                    106 cells added, 10 swept
placement                                        106 cells placed, 122 fillers under them taken
                                                 out; 30,500 start cells locked, none moved
scan                                             chain 16 4,477 to 4,486 flops, chain 17 283 to 287
routing                                          187 changed nets, 0 violations, 0 wiring faults;
                                                 hold -17.0 ps, setup +9.9 ps (flow's SDC)
repair on extracted wires                        6 hold buffers added; hold +10.0 ps, no start
                                                 cell moved or resized
sign-off frozen (ports, placement, clock tree,   pass: cells_added 112, cells_removed 10,
pins, pin order, outline)                        cells_resized 0, cells_moved 0, nets_rerouted 524
===============================================  ===============================================

The new cells stand where fillers stood, so the change reaches the base
layers of the top. Against the start, ``scripts/gds_xor.py`` found 22 of the
top's 49 layers changed on the first patched layout (run record Top 08).

Figures
-------

From the sign-off runs of ``make signoff`` (``report.json`` of each level),
with release 1.1 beside them.

==============================  ============  ================  =================  ===================
figure                          ``csc_tile``  ``csc_tile`` 1.1  ``begonia_csc``    ``begonia_csc`` 1.1
==============================  ============  ================  =================  ===================
setup slack, SS, func           +28.7 ps      +28.7 ps          +29.7 ps           +29.6 ps
hold slack, FF (worst corner)   +8.6 ps       +8.6 ps           +7.4 ps            +7.6 ps
hold slack, SS                  +27.4 ps      +27.4 ps          +29.1 ps           +29.3 ps
clock skew (sign-off figure)    16.9 ps       16.9 ps           59.8 ps            59.8 ps
port skew (sign-off figure)     7.2 ps        7.2 ps            40.6 ps            40.5 ps
synthesized cells               21,230        21,230            13,223 (own)       13,164 (own)
placed cells                    23,467        23,467            23,474 (own)       23,372 (own)
hold buffers (flow)             615           615               1,441              1,435
cell area                       4,232.1 um2   4,232.1 um2       3,415.9 um2 (own)  3,403.4 um2 (own)
wire length                     141,513 um    141,513 um        735,966 um         733,507 um
power, workload at TT           4.43 mW       4.40 mW           133.94 mW          133.84 mW
power of the level's own cells  4.43 mW       4.40 mW           12.54 mW           12.69 mW
static IR drop, worst rail      0.072%        0.072%            2.054%             2.054%
DRC violations                  0             0                 0                  0
==============================  ============  ================  =================  ===================

The tile's layout is release 1.1's; its power moved because the workload
now writes JOB_EN before its first job, which changes its activity. The
top's own power is its power less that of its macros (121.40 mW for the
tiles and memories), as sign-off's power check splits it, and came out
0.15 mW lower than release 1.1's for the same reason, although the ECO
added 12.5 um2 of cells.

Own checks
----------

=============================  ======================================================  ======
check                          figure                                                  result
=============================  ======================================================  ======
latency (workload, 9,000       delivery 4 cycles (bound 7), subdivision step 4         pass
jobs)                          (bound 4), 18,618 nodes
gate-check (12 bench runs)     332 gates seen, every run passed                        pass
tile-scan                      2 chains of 3,093 flops, 0 mismatches                   pass
top-scan                       18 chains (16 of 3,093, 4,486, 287), 0 mismatches       pass
flat timing, func and shift,   worst +28.6 ps setup (SS), +5.8 ps hold (SS), +6.6 ps   pass
SS and FF                      hold (FF); into a tile +136.9 / +61.6 ps (setup SS /
                               hold FF), out of a tile +361.7 / +46.8 ps
tile-budgets, SS and FF        2,000 pins: inputs up to 922.8 ps (950), scan_en up to  pass
                               747.4 ps (800), outputs required 3.4 to 667.5 ps
                               (-25 to 800)
utilization (tile)             61.30% (62%)                                            pass
channels between tiles         9.936 um (10)                                           pass
SLVT share                     tile 7.6%, top 2.4% (25%)                               pass
=============================  ======================================================  ======

The bench runs of sign-off include the new tests (``reset_enable``,
``idle``, ``drain``); the throughput held at 1,000 segments in 1,000 cycles
with ``job_ready`` never low, and the earliest STATUS[1] clear after JOB_EN
= 0 took effect was 21.31 ns (bound 17.5 ns). The mutant survivors are
release 1.1's four; none lies in the new logic.

What was not checked
--------------------

- Sign-off's ``antenna`` (ASAP7 has no antenna rules) and ``faults`` (none
  configured) were not applicable at either level, ``frozen``, ``macros``,
  ``rebuilt`` and ``levels`` at the tile.
- Sign-off's mutants drew one mutant in the new logic (the STATUS[1] tail's
  reset), which it proved equivalent. The in-flight count, the idle
  flip-flop, STATUS[3] and JOB_EN's reset were mutated by hand, 34 mutants
  once, outside the repository's checks: the bench caught 31; the tail's
  reset is equivalent, IDLE one cycle later is within the specified lag,
  and a one-cycle tail is caught only by the control unit bench.
- No stuck-at pattern set was generated; the scan simulations only shift.
- The memories' timing and power rest on their typical-only views with a
  10% derate, so every path through a memory, the power and the drop are
  estimates.
- The hand-off files were not read back on this build.

What failed on the way
----------------------

A first release run from a clean checkout of 1b011e3 stopped at
``top-views`` before the ECO had built its database (run record Top 08).
Commit 3ed4710 is the one change after it.
