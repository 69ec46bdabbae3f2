Release 1.3
===========

Release 1.3 holds both grades of the block: the 800 MHz grade, which is
release 1.2's design and layouts unchanged, and the 900 MHz grade, closed
afresh from the same RTL (specification, section 900 MHz grade). Its release
run is commit 43fb1e4. This record gives what was run, the verdicts, the
comparison with release 1.2, the records that later changes are held to,
and what was not checked. Sign-off report excerpts are in
``signoff-1.3-NAME.txt`` for the four configurations, flat timing, budgets
and targets in ``flat-timing-1.3.txt`` (800 MHz) and
``flat-timing-1.3-900.txt``, and the recorded figures in ``signoff.csv``.

What was run
------------

A clean checkout of 43fb1e4 in a new folder, with ``build`` linked to an
empty folder, on a machine of 15 cores:

============================================  ================  ==============================================
command                                       wall time         result
============================================  ================  ==============================================
``make -j2 signoff``                          79 min 45 s       both grades to GDS (the 800 MHz start equal to
``SIGNOFF_FLAGS=--record``                                      release 1.1's record); SIGNOFF PASS at the
                                                                four configurations; every own check of both
                                                                grades passed
``make -j4 handoff``, with ``GRADE=900``      31 s, 32 s        both levels' views of each grade, with
                                                                manifests
``make handoff-readback``, with               3 min 52 s, 4     16 of 16 loads passed at each grade
``GRADE=900``                                 min 3 s
``make pictures``, with ``GRADE=900``         under 1 min       the four pictures from the final GDS
``signoff run`` ``signoff/NAME.toml``         9 min 13 s, 19    SIGNOFF PASS at ``csc_tile``, ``begonia_csc``,
``--release``, each configuration             min 5 s, 9 min    ``csc_tile_900``, ``begonia_csc_900``
                                              12 s, 19 min 9 s
``make release-check``,                       2 min             the 800 MHz grade equal to release 1.2 (18
``make release-xor``, against release 1.2                       items) and its GDS by XOR
``make release-record``,                      under 1 min       ``eco/release-1.3/record.txt`` written, 18
``make release-check``, each grade                              items a grade; each grade's build equal to it
``make release-check-bad`` ``GRADE=900``,     under 1 min       the moved cell caught; the 800 MHz constraints
``make constraints-check``                                      equal to release 1.2's
============================================  ================  ==============================================

``make -j2 signoff`` built both grades' layouts side by side (each flow at
its fixed 6 threads), then ran the sign-off command at the two 800 MHz
configurations and the 800 MHz own checks, then the same at 900 MHz. The
``--record`` runs write their figures to ``runs/signoff.csv``; their record
check is N/A for that reason, and the ``--release`` runs, each in an output
folder of its own, compared their figures with those rows (record among the
passed checks). Sign-off's lock check was N/A in the clean checkout, which
has no locked folder beside it; ``signoff lock`` in the working checkout
passed (10 locked files unchanged) and CI runs it.

Verdicts
--------

====================  ========================================  ========================================
configuration         record run (``--record``)                 release run (``--release``)
====================  ========================================  ========================================
``csc_tile``          SIGNOFF PASS, 26 passed; N/A lock,        SIGNOFF PASS, 27 passed (record 20 of
                      frozen, macros, antenna, rebuilt,         20); N/A lock, frozen, macros, antenna,
                      levels, faults, record                    rebuilt, levels, faults
``begonia_csc``       SIGNOFF PASS, 30 passed (frozen, levels   SIGNOFF PASS, 31 passed (record 21 of
                      and goals among them); N/A lock,          21); N/A lock, antenna, faults
                      antenna, faults, record
``csc_tile_900``      SIGNOFF PASS, 26 passed (goals among      SIGNOFF PASS, 27 passed (record 20 of
                      them); N/A lock, frozen, macros,          20); N/A lock, frozen, macros, antenna,
                      antenna, rebuilt, levels, faults, record  rebuilt, levels, faults
``begonia_csc_900``   SIGNOFF PASS, 29 passed (levels and       SIGNOFF PASS, 30 passed (record 21 of
                      goals among them, power 149.23 mW         21); N/A lock, frozen, antenna, faults
                      against the goal of 165.7 mW); N/A lock,
                      frozen, antenna, faults, record
====================  ========================================  ========================================

The tile's levels check is N/A at both grades, since the tile holds no
hardened block; the top's reads the tile's report of its own grade.

.. code-block:: text

   SIGNOFF PASS csc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS begonia_csc: 31 passed; not applicable: lock, antenna, faults
   SIGNOFF PASS csc_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS begonia_csc_900: 30 passed; not applicable: lock, frozen, antenna, faults
   PASS  levels       1 of 1 items passed, 0 s      (begonia_csc_900: build/signoff/csc_tile_900/report.json says PASS)
   PASS  goals        2 of 2 items passed, 0 s      (begonia_csc_900: power_mw 149.23, at most 165.7)
   PASS  record       21 of 21 items passed, 0 s    (begonia_csc_900)

Own checks, each grade on its own layouts and sign-off runs (``make
own-checks``):

===============================  ==============================  ==============================
check                            800 MHz                         900 MHz
===============================  ==============================  ==============================
latency (workload, 9,006 jobs)   delivery 4 cycles (bound 7),    delivery 4, step 4; clk
                                 step 4 (bound 4); 18,618 nodes  1.111 ns; 18,725 nodes
clock gate check                 12 runs passed, 332 gates       12 runs passed at 1.111 ns
four-state reset simulation      3 runs passed                   3 runs passed at 1.111 ns
scan shift, tile                 2 chains of 3,093 flops,        the same
                                 0 mismatches
scan shift, top                  18 chains, 0 mismatches         18 chains, 0 mismatches
flat timing, func and shift      PASS at SS and FF: setup        PASS at SS and FF: setup
                                 +28.6 ps, hold +5.8 ps (SS),    +24.1 ps, hold +19.8 ps (SS),
                                 +6.6 ps (FF)                    +5.5 ps (FF)
tile budgets                     PASS: 922.8, 747.4, 667.5 ps    PASS: 782.8, 643.9, 619.1 ps
                                 (950, 800, 800)                 (811, 661, 661)
targets                          utilization 61.30% (62%),       utilization 62.03% (65%),
                                 SLVT 7.6% and 2.4%, channels    SLVT 10.8% and 6.9%, channels
                                 9.936 um                        9.936 um, hold buffers 1,252
                                                                 (1,500)
===============================  ==============================  ==============================

Figures
-------

===============================  ==========================  ==========================
figure (sign-off, record runs)   800 MHz                     900 MHz
===============================  ==========================  ==========================
setup, tile and top (SS)         +28.7 ps, +29.7 ps          +24.1 ps, +33.8 ps
hold, tile and top (FF)          +8.6 ps, +7.4 ps            +9.7 ps, +5.5 ps
static IR drop, tile and top     0.072%, 2.05%               0.059%, 2.31%
power at the workload (TT)       133.94 mW, tile 4.43 mW     149.23 mW, tile 4.86 mW
                                                             (goal 165.7 mW)
top own power                    12.54 mW                    13.80 mW
placed cells, tile and top       23,467, 23,474              24,104, 23,644
hold buffers, tile and top       615, 1,441                  707, 1,252
cell area, tile and top          4,232.1 um2, 3,415.9 um2    4,283.2 um2, 3,462.1 um2
wire length, tile and top        141,513 um, 735,966 um      139,826 um, 727,309 um
drain, STATUS[1] clear earliest  21.25 ns (17.5 ns)          17.825 ns (17.22 ns)
===============================  ==========================  ==========================

The top's levels check at 900 MHz read ``build/signoff/csc_tile_900``'s
report, and its power counts the eight tiles at ``csc_tile_900``'s 4.86 mW:
the macros' share, 135.42 mW, less eight tiles leaves 96.51 mW for the
memories, 1.12 times their 85.97 mW at 800 MHz (clock ratio 1.125), so the
900 MHz top was not powered with the 800 MHz tile (design review SG-3).

The 800 MHz grade against release 1.2
-------------------------------------

The clean build's 800 MHz grade, built from the graded constraint files,
equals release 1.2 by every item of its record and by XOR of both GDS
streams:

.. code-block:: text

   START PASS: 18 items equal the record
   RELEASE PASS: 18 items equal eco/release-1.2/record.txt
   XOR csc_tile: 34 layers, 7394545 polygons in the built stream, 0 layers differ
   XOR begonia_csc: 49 layers, 138076525 polygons in the built stream, 0 layers differ
   constraints equal: constraints/begonia_csc_func.sdc 8348fc2fe13dfe61... 2237

The sign-off figures of both 800 MHz configurations equal release 1.2's
(setup +28.7 and +29.7 ps, hold +8.6 and +7.4 ps, 133.94 mW), as do the
flat timing, budget and target lines.

The records
-----------

``eco/release-1.3/record.txt`` was written by ``make release-record`` for
each grade from this build (18 items a grade, keyed by sign-off name), and
``make release-check`` compares a build of either grade with it:

.. code-block:: text

   RELEASE record written: 18 items of begonia_csc, csc_tile
   RELEASE record written: 18 items of begonia_csc_900, csc_tile_900
   RELEASE PASS: 18 items equal eco/release-1.3/record.txt      (GRADE=800)
   RELEASE PASS: 18 items equal eco/release-1.3/record.txt      (GRADE=900)
   RELEASE begonia_csc_900 def_sha256: recorded ae864c9c4faf0390, built d81d309bccb223f8, DIFFERS
   RELEASE FAIL: 1 items differ from eco/release-1.3/record.txt
   release check: the moved cell fails as it must               (release-check-bad, GRADE=900)

The 900 MHz build of the working checkout (run 3, commit 1d02aa6) also
equals the record, so the grade's layouts did not move between run 3 and
the release run.

Hand-off and read-back
----------------------

``make handoff`` wrote each grade's views, the 900 MHz grade's in
``build/900/handoff`` from its full top layout and its own constraints. ``make handoff-readback`` loaded every view once at each
grade:

.. code-block:: text

   hand-off read-back, grade 800: 16 of 16 loads passed, 0 failed
   hand-off read-back, grade 900: 16 of 16 loads passed, 0 failed
   READBACK link begonia_csc: 23668 instances of 208 masters, 0 unresolved    (900 MHz)
   READBACK gds begonia_csc.gds: top cell begonia_csc, 309.744 x 339.120 um equal to the die and the LEF, 49 layers
   READBACK timing SS: clocks clk hclk, setup slack 16.6 ps (TNS 0.0), hold slack 23.4 ps (TNS 0.0)   (900 MHz top)
   READBACK supplies begonia_csc.pg.v against begonia_csc.v: EQUIVALENT (exit 0), register by register

Of the 800 MHz hand-off, 25 view files are byte-equal to release 1.2's
(LEF, netlists, SPEF, SDC, Liberty and clock reports). The GDS copies
differ only in their dates (the record compares them with the dates
zeroed), and the flat timing and session logs in their run times.

``make pictures`` and ``make pictures GRADE=900`` drew the four pictures
from the final GDS streams.

Not checked
-----------

- Sign-off's DRC ran on the windows that its default seed draws (36 of the
  tile's 77 windows, 211 of the top's 1,054); other windows were not drawn.
- The four survivors of the top's mutants (25, 94, 96, 99) are release
  1.2's, at both grades (README, known weaknesses).
- The hand-off files' content was compared with release 1.2's only for the
  800 MHz grade; the 900 MHz views have no earlier release to compare with.
- No stuck-at pattern set was generated at either grade.
