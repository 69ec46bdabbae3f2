Release 1.6
===========

Release 1.6 adds the stuck-at pattern set of each grade's released top
(release 1.5's changed top with its eight tiles, flat), its fault
coverage, its protocol and its validation, and hands them off
(specification, section Test). The RTL, the netlists and the layouts are
release 1.5's. Its release run is commits 0f36538 and f6403ce (below). This record gives what
was run, the verdicts, the patterns' figures at both grades, the
validation, the records that later changes are held to, and what was not
checked. Sign-off report excerpts are in ``signoff-1.6-NAME.txt`` for the
four configurations, flat timing, budgets and targets in
``flat-timing-1.6.txt`` and ``flat-timing-1.6-900.txt``, the recorded
figures in ``signoff.csv``, and the first pattern runs and the approaches
that were tried in ``release-1.6-01-first-patterns.rst``.

What was run
------------

A clean checkout in a new folder, with ``build`` linked to an empty
folder, on a machine of 15 cores. The run was made in two parts in that
folder, since the first stopped on a fault of one own check's bad input:

============================================  ================  ==============================================
command                                       wall time         result
============================================  ================  ==============================================
``make -j2 signoff``                          68 min 24 s       both grades' layouts rebuilt (release 1.3's
``SIGNOFF_FLAGS=--record``, commit 0f36538                      layouts equal to its record, the spared tops
                                                                to release 1.4's, the change made again);
                                                                SIGNOFF PASS at ``csc_tile`` and
                                                                ``begonia_csc``; every 800 MHz own check
                                                                passed but ``atpg-bars-bad``; stopped there
``make atpg-bars-bad``, commit f6403ce        under 1 min       the report copy at 2,001 patterns fails the
                                                                pattern bar, as it must
``make -j2 grade-signoff GRADE=900``          47 min 20 s       every 900 MHz stage up to date; SIGNOFF PASS
``SIGNOFF_FLAGS=--record``, commit f6403ce                      at ``csc_tile_900`` and ``begonia_csc_900``;
                                                                every 900 MHz own check passed
``signoff run`` ``signoff/NAME.toml``         471 s, 774 s,     SIGNOFF PASS at ``csc_tile``, ``begonia_csc``,
``--release``, each configuration in a        491 s, 735 s      ``csc_tile_900``, ``begonia_csc_900``
folder of its own (``csc_tile``'s second
try)
``make release-check``, each grade            under 1 min       layouts (18 items) and patterns (10 items)
                                                                equal ``eco/release-1.6/record.txt``
``make release-check-previous``, each grade   under 1 min       the layouts equal release 1.5's record
``make release-check-bad``,                   under 1 min       the moved cell and the changed STIL caught at
``release-check-bad-patterns``, each grade                      both grades
``make -j4 handoff``, each grade              under 1 min       both levels' views and the top's test folder
                                                                (STIL, protocol, coverage, guard gates)
``make handoff-readback``, each grade         about 1 min       17 of 17 loads passed at each grade, the STIL
                                                                among them
``make handoff-readback-stil-bad``, each      under 1 min       the cut STIL fails its read-back at both
grade, commit cff9839                                           grades
============================================  ================  ==============================================

The first part, ``make -j2 signoff SIGNOFF_FLAGS=--record`` at commit
0f36538, rebuilt both grades' layouts side by side (release 1.3's layouts
compared with release 1.3's record, the pool inserted, the spared tops
compared with release 1.4's record, the change made at both tops), signed
off ``csc_tile`` and ``begonia_csc`` and ran the 800 MHz own checks. Every
own check passed but the bars' bad input (``atpg-bars-bad``): its copy of
the report counted one pattern more than the run's own 1,957, which stays
under the cap of 2,000, so the copy passed where it had to fail, and
``make signoff`` stopped before the 900 MHz grade (68 min 24 s). Commit
f6403ce makes the copy count 2,001 patterns; it changes only
``scripts/atpg_bars.py``, ``mk/atpg.mk`` and the wording of a pending row,
none of which is an input of a stage. In the same folder, at f6403ce,
``make atpg-bars-bad`` then passed at 800 MHz, and ``make -j2
grade-signoff GRADE=900 SIGNOFF_FLAGS=--record`` found every 900 MHz stage
up to date, signed off ``csc_tile_900`` and ``begonia_csc_900`` and ran
the 900 MHz own checks. So the release's sign-off and own checks ran in one
clean build folder, but not in one ``make signoff`` call.

The own checks are release 1.5's with the patterns' checks after them, one
at a time: the generator (``make atpg``), its bars against
``signoff/pending`` (``atpg-bars``) and their bad input, the simulation of
every pattern (``atpg-sim``: the STIL's chains against the netlists, every
capture pattern with a parallel load, the chain test and patterns 1 to 10
shifted serially, and the injection sample) and its six bad inputs
(``atpg-bad``), and the proofs of 20 redundant and 20 blocked faults with
their bad input (``fault-proof``, ``fault-proof-bad``).

Two more things failed on the way. The first ``signoff run --release`` of
``csc_tile`` refused its ``--out`` folder: a sign-off process of an earlier
attempt, stopped when that attempt's folder was deleted, had left
tracebacks under the same path; the folder was emptied and the run made
again. The first ``make handoff-readback-stil-bad`` saw the cut STIL fail
its read-back, for its own reasons (a scan string cut, two blocks left
open, 964 patterns against the summary's 1,957), but looked for a word
that the read-back's record does not keep; commit cff9839 judges it by the
failed exit, as the GDS's bad input is judged, and both grades then
passed.

Verdicts
--------

====================  ========================================  ========================================
configuration         record run (``--record``)                 release run (``--release``)
====================  ========================================  ========================================
``csc_tile``          SIGNOFF PASS, 27 passed; N/A lock,        SIGNOFF PASS, 28 passed (record 20 of
                      macros, antenna, rebuilt, levels,         20); N/A lock, macros, antenna,
                      faults, record                            rebuilt, levels, faults
``begonia_csc``       SIGNOFF PASS, 30 passed; N/A lock,        SIGNOFF PASS, 31 passed (record 21 of
                      antenna, faults, record                   21); N/A lock, antenna, faults
``csc_tile_900``      SIGNOFF PASS, 27 passed; N/A lock,        SIGNOFF PASS, 28 passed (record 20 of
                      macros, antenna, rebuilt, levels,         20); N/A lock, macros, antenna,
                      faults, record                            rebuilt, levels, faults
``begonia_csc_900``   SIGNOFF PASS, 30 passed; N/A lock,        SIGNOFF PASS, 31 passed (record 21 of
                      antenna, faults, record                   21); N/A lock, antenna, faults
====================  ========================================  ========================================

The ``--record`` runs left ``runs/signoff.csv`` as release 1.5 wrote it:
every recorded figure equals release 1.5's, as the layouts do. Sign-off's
figures, flat timing, tile budgets and targets are therefore release
1.5's (``flat-timing-1.6.txt``, ``flat-timing-1.6-900.txt``): setup
+28.6 / +27.7 ps (tile / top) at 800 MHz and +24.1 / +35.8 ps at 900 MHz,
flat setup +28.6 and +24.1 ps, flat hold +6.4 ps (SS) and +7.3 ps (FF) at
800 MHz and +19.7 and +5.5 ps at 900 MHz.

Patterns
--------

The generator ran at seed 1 on 8 threads at both grades, on the flat top
(214,346 cells at 800 MHz, 219,612 at 900 MHz; 54,261 scan flops on 18
chains, the longest 4,486). Classes on collapsed faults, uncollapsed in
brackets:

=====================  ===========================  ===========================
class                  800 MHz                      900 MHz
=====================  ===========================  ===========================
all                    1,234,298 (1,861,902)        1,265,753 (1,900,278)
DT, capture pattern    887,696 (1,420,376)          915,628 (1,455,416)
DC, chain test (rule)  280,843 (296,187)            280,359 (293,627)
UU, unused             10,061 (17,702)              10,049 (17,690)
TI, tied               524 (549)                    524 (549)
RE, redundant          28,664 (71,798)              28,381 (70,985)
BL, blocked            388 (482)                    389 (446)
XU, X source           13,041 (33,549)              13,161 (33,429)
AB, aborted            13,081 (21,259)              17,262 (28,136)
=====================  ===========================  ===========================

=========================================  ======================  ======================  =========
test coverage (fault coverage)             800 MHz                 900 MHz                 bar
=========================================  ======================  ======================  =========
each tile instance                         98.735 to 98.854%       98.408 to 98.505%       99.0%
all tiles                                  98.791% (95.753%)       98.456% (95.529%)
band outside shadow and ports              99.531% (94.337%)       99.442% (94.335%)       98.0%
memories' shadow                           38.260% (37.529%)       37.817%
functional ports' cones                    63.647% (62.751%)       64.501%
whole top                                  97.782% (94.672%)       97.488% (94.488%)       98.0%
whole top, uncollapsed                     96.880% (92.194%)       96.576% (92.041%)
=========================================  ======================  ======================  =========

=================================  ======================  ======================
patterns                           800 MHz                 900 MHz
=================================  ======================  ======================
chain test                         1                       1
random, kept                       285                     286
deterministic                      1,671                   1,436
all (bar 2,000)                    1,957                   1,723
capture on ``clk`` / ``hclk``      1,932 / 24              1,698 / 24
test time at 10 ns                 8,793,372 vectors,      7,742,478 vectors,
                                   87.93 ms                77.42 ms
generator's run time, 8 threads    323.5 s, 750 MB                329.2 s, 747 MB
=================================  ======================  ======================

Each region's line, the shadow by memory and the ports by group, and the
blocked, X and aborted faults by cell function and pin are in each grade's
``report.txt`` (the hand-off's ``test/coverage.txt``); the first pattern
runs' record gives them by region with their causes. The tiles' bar and the
whole top's are open (``signoff/pending``, rows ``atpg_tile_coverage`` and
``atpg_top_coverage``); the band's and the pattern count are met.

Validation
----------

From the own checks of both grades (``patterns-1.6.txt``):

- The STIL's 18 chains, 54,261 cells, order, inversions and clocks equal
  those traced in the netlists at both grades.
- Parallel load of every capture pattern: 1,956 patterns and 104,638,817
  bits compared at 800 MHz, 1,722 and 92,127,342 at 900 MHz, 0 mismatches.
- Serial: the chain test and patterns 1 to 10 from the STIL's own vectors,
  53,887 cycles, 593,147 and 590,316 bits, 0 mismatches.
- Injected one at a time at its detecting pattern: 244 of 244 caught at
  each grade, 240 in parallel (clock gate enables and the reset
  synchronizer's cone among them) and 4 of the chain test's rules serially
  (a flop's scan enable stuck at 0, a flop's clock pin, two scan inputs).
- Proofs by the equivalence checker on the faulty and the good capture
  cones: 20 of 20 redundant faults with ``scan_en`` and ``test_mode`` at 0
  and with both free, 20 of 20 blocked faults with both at 0 (none free),
  and the bad input, a detected fault claimed redundant, differs.
- Bad inputs, each failing for its own reason at each grade: a flipped
  expected bit (that bit alone, parallel and serial), two chains swapped,
  a data string cut short, ``scan_en`` raised in the capture pulse, a
  fault claimed for a pattern that does not detect it, two cells of a
  chain exchanged; the bars' copy over the cap; the STIL changed in the
  release check; the STIL cut in its read-back.

Records
-------

``eco/release-1.6/record.txt`` holds release 1.5's layout items of both
grades and each grade's patterns (level ``NAME.patterns``: the STIL's
checksum, the pattern count, the fault counts and the test and fault
coverage of the tiles, the band and the whole top), the latter written from
the working build. The release run's own STIL files and reports equal
them at both grades, so two builds in different folders, an hour apart,
gave the same bytes. ``make release-check`` compares both parts,
``release-check-previous`` the layouts with release 1.5's record.

What was not checked
--------------------

- ``make atpg-repeat`` was not run in the release run. The release check
  compares the release run's STIL files and figures with the record written
  from the working build (another folder, an hour earlier), which is the
  two builds' comparison; ``atpg-repeat`` passed in the working build on an
  earlier form of the generator.
- The chain test's faults are counted by rule; the injection sample holds
  one of each rule (the scan enable at a flop stuck at its capture value, a
  flop's clock pin, a scan input) and one more, each caught serially.
- The multi-pulse class with memory models was not built, and the memory
  arrays need a memory test that is not in this block.
- The pictures were not drawn again: the layouts equal release 1.5's.
