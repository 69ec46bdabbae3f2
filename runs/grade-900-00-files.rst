900 MHz grade, its files and the 800 MHz grade unchanged
========================================================

The 900 MHz grade was added as a set of files (commits 93c658b to 03259ba):
release 1.2's record, graded constraints, the grade's design descriptions,
sign-off configurations, flow settings and make include. These runs check
that the 800 MHz grade did not move and that the grade's files are wired as
the design review asks (SG-2, SG-3, SG-5).

Release 1.2's record
--------------------

``eco/release-1.2/record.txt`` was written by ``scripts/release_check.py
--write`` from the clean build of commit 3ed4710 that gave release 1.2's
sign-off. It holds 18 items; the tile's are equal to release 1.1's, since
release 1.2 left the tile as it was.

A clean checkout of commit 03259ba with an empty build folder then built the
800 MHz grade (``make tile-final tile-views``, ``make top-start-check
top-patch-final``, 9 min 17 s with ``release-check`` and ``release-xor``):

.. code-block:: text

   START PASS: 18 items equal the record
   RELEASE PASS: 18 items equal eco/release-1.2/record.txt
   XOR csc_tile: 34 layers, 7394545 polygons in the built stream, 0 layers differ
   XOR begonia_csc: 49 layers, 138076525 polygons in the built stream, 0 layers differ

``make release-check-bad`` moves one cell of the top's DEF by a site and
fails as it must:

.. code-block:: text

   RELEASE begonia_csc def_sha256: recorded d15c46bc16ddb506, built 8f67bce6ef524751, DIFFERS
   RELEASE FAIL: 1 items differ from eco/release-1.2/record.txt

With checkouts of commits 03259ba and 52fcecd linked to release 1.2's own
build folder, ``make -q`` found every 800 MHz stage up to date (tile and top synthesis,
the tile's final layout and views, the start, the start check, the ECO's
synthesis and final layout), and ``make -n`` had nothing to do. The stage
values that make computes for that folder (13 stamps and the constraint
lists) were the same before and after the grade's make changes.

Constraints at 800 MHz
----------------------

Release 1.2's constraint files stay in use at 800 MHz. ``make
constraints-check`` reads each of its seven mode files, and the graded file
with ``constraints/grade_800.sdc``, on the level's synthesized design and
compares what the timer writes back:

.. code-block:: text

   constraints csc_tile: 985 lines equal
   constraints csc_tile_func: 987 lines equal
   constraints csc_tile_shift: 987 lines equal
   constraints csc_tile_views: 783 lines equal
   constraints begonia_csc: 2235 lines equal
   constraints begonia_csc_func: 2237 lines equal
   constraints begonia_csc_shift: 2237 lines equal

``make constraints-check-bad`` (a compute period of 1,251 ps) fails as it
must, at the first file (``constraints csc_tile: DIFFER``).

The tile's report at the top
----------------------------

The 900 MHz top's macro entry names ``csc_tile_900``'s sign-off report and
the 900 MHz build's LEF, GDS and Liberty. With the top routed and no
``csc_tile_900`` sign-off run yet, sign-off's levels check fails on the
missing report:

.. code-block:: text

   signoff 1.6d: begonia_csc_900 (block, asap7); logs in /var/cache/so900/levels-missing
   ERROR levels       0 of 1 items passed, 4 s
           error run: macro.report: there is no file build/signoff/csc_tile_900/report.json
   SIGNOFF FAIL begonia_csc_900 (not signed off): 0 passed; failed: levels; ...

The testbench at both grades
----------------------------

Before the change, the release 1.2 bench failed three of its twelve runs at
``+period_ns=1.111`` on the IDLE check (IDLE read 6.11 ns after the last
result against a least lag of 6.25 ns), and the control unit bench failed
all 36 of its runs at 1,111 ps. The benches now compute every bound from the
run's periods and the crossing bound, as the specification derives them
(section Crossings); the job port's bound after ``hresetn`` is counted in
the specified fabric period, since ten runs detune ``hclk`` to 2.506 ns.
Each half period of ``clk`` is now a whole number of picoseconds, so a
1.111 ns run runs at exactly 1.111 ns (it ran at 1.112 ns before).

Sign-off's bench (``--only design,bench``, each grade with its own
``--out``): all twelve runs pass at both grades. At 800 MHz every run's
FIGURE lines equal release 1.2's:

=====================================  ==============================  ==============================
run                                    800 MHz (release 1.2 and now)   900 MHz
=====================================  ==============================  ==============================
``workload``, seed 1                   1,000 a kcycle, latency 45,     1,000 a kcycle, latency 45,
                                       10,122 cycles                   10,134 cycles
``counters,drain``, seed 9             STATUS[1] clear 21,310 ps,      17,825 ps, 26,347 cycles
                                       26,134 cycles
``edges,drain``, seed 10, hclk 2.5 ns  21,250 ps, 38,715 cycles        20,011 ps, 38,956 cycles
``reset_config,reset_enable``, seed 7  20,958 cycles                   21,997 cycles
``reset_snapshot``, seed 8             21,754 cycles                   23,152 cycles
``config``, seed 5                     11,968 cycles                   12,915 cycles
=====================================  ==============================  ==============================

The other six runs' cycle counts are equal at 800 MHz as well. At 900 MHz
the earliest STATUS[1] clear is 17.825 ns against the bound of 17.222 ns
(17.258 ns at the run's hclk of 2.506 ns), 0.57 ns of room, where 800 MHz
has 3.8 ns.

The bad copy of ``csc_control`` that feeds the IDLE synchronizer from the
count's next value (``.d(in_flight_next == 8'd0)`` for ``.d(idle)``), which
moves both edges of IDLE one ``clk`` cycle earlier, fails the top bench in
all four runs of ``make -f tests/control/Makefile top-bench-bad``
(``edges,drain`` and ``counters,drain`` at 1.25 and 1.111 ns, "reads IDLE
with 1 to 6 jobs in flight", and at 1.111 ns also "does not read IDLE with
no job in flight" after power-up), and the control unit bench at both
clocks (``bench-bad``, ``idle-early``).

The top bench holds IDLE after ``rst_n`` to the ordinary lag (12.5 and
12.22 ns), which is stricter than the specification's 15 and 14.44 ns and
holds only because the simulation has no crossing delay; no check of its
own covers the longer figure.

Sign-off's function checks at 900 MHz
-------------------------------------

``signoff run --only design,bench,coverage,mutants`` at both 900 MHz
configurations, each with its own ``--out`` (commit 5badd22's bench):

.. code-block:: text

   csc_tile_900     PASS design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
                    mutants 30 of 30 caught (1 other proved equivalent), control 20 of 20
   begonia_csc_900  PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
                    mutants 29 of 30 caught (1 other proved equivalent), control 17 of 20
                    survivors 25 (all), 94, 96 and 99 (control), release 1.2's four
   figures: bench_segments_per_kcycle=1000 bench_result_latency_max=45 bench_cycles=10134
            bench_drain_config_clear_min_ps=17825

