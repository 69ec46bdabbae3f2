Release 1.7
===========

Release 1.7 mends two defects of the band (``release-1.7-01-band-defects.rst``)
and lays out both grades' tops afresh from the new RTL, with the spare pool
placed on the final layout and the tiles' test enables on trees of their
own (``release-1.7-02-test-enable-trees.rst``). The tiles are release 1.4's
spared tiles. The locked planned sizes are now 25,000 cells a tile and
18,000 at the top. Its release run is commit 9b0e87b (below). Sign-off
report excerpts are in ``signoff-1.7-NAME.txt`` for the four
configurations, flat timing, budgets and targets in ``flat-timing-1.7.txt``
and ``flat-timing-1.7-900.txt``, the patterns' checks in
``patterns-1.7.txt``, the DRC windows in ``drc-windows-1.7.txt``, and the
recorded figures in ``signoff.csv``.

What was run
------------

A clean checkout in a new folder, with ``build`` linked to an empty
folder, on a machine of 15 cores, with other runs beside it at lower
priority:

============================================  ================  ==============================================
command                                       wall time         result
============================================  ================  ==============================================
``make -j2 signoff``                          129 min 16 s      both grades' layouts rebuilt (the tiles'
``SIGNOFF_FLAGS=--record``, commit 9b0e87b                      starts equal to release 1.3's record); SIGNOFF
                                                                PASS at all four; every own check passed but
                                                                the 900 MHz pattern simulation's fault
                                                                injection (243 of 244), its last step
``signoff run`` ``signoff/NAME.toml``         1,060 s,          SIGNOFF PASS at ``begonia_csc`` and
``--record``, both tops again, each in a      909 s             ``begonia_csc_900`` (30 passed each)
folder of its own
``signoff run`` ``signoff/NAME.toml``         622 s, 1,032 s,   SIGNOFF PASS at ``csc_tile``, ``begonia_csc``,
``--release``, each configuration in a        571 s, 817 s      ``csc_tile_900``, ``begonia_csc_900`` (29, 31,
folder of its own                                               29 and 31 passed, record among them)
``make release-check``, each grade            under 1 min       layouts (18 items) and patterns (10 items)
                                                                equal ``eco/release-1.7/record.txt``
``make release-check-previous``, each grade   under 1 min       the tiles equal release 1.6's record
``make release-check-bad``,                   under 1 min       the moved cell and the changed STIL caught at
``release-check-bad-patterns``, each grade                      both grades
``make -j4 handoff``, each grade              a few minutes     both levels' views and the top's test folder
``make handoff-readback``, each grade         a few minutes     17 of 17 loads passed at 800 MHz, 17 of 17 at
                                                                900 MHz, the STIL among them
``make handoff-readback-stil-bad``, each      under 1 min       the cut STIL fails its read-back at both
grade                                                           grades
============================================  ================  ==============================================

The first attempt, the same command at commit 79011fe in another clean
folder, signed off ``csc_tile`` and ``begonia_csc`` and passed every
800 MHz own check but the tile budgets, and ``make signoff`` stopped there
(64 min 25 s). Commit 9b0e87b gives the tiles' test enables trees of their
own (``release-1.7-02-test-enable-trees.rst``); the run above rebuilt
everything from a new clean checkout.

Verdicts
--------

====================  ========================================  ========================================
configuration         record run (``--record``)                 release run (``--release``)
====================  ========================================  ========================================
``csc_tile``          SIGNOFF PASS, 28 passed; N/A macros,      SIGNOFF PASS, 29 passed (record 20 of
                      antenna, rebuilt, levels, faults, record  20); N/A macros, antenna, rebuilt,
                                                                levels, faults
``begonia_csc``       SIGNOFF PASS, 30 passed; N/A frozen,      SIGNOFF PASS, 31 passed (record 21 of
                      antenna, faults, record                   21); N/A frozen, antenna, faults
``csc_tile_900``      SIGNOFF PASS, 28 passed; N/A macros,      SIGNOFF PASS, 29 passed (record 20 of
                      antenna, rebuilt, levels, faults, record  20); N/A macros, antenna, rebuilt,
                                                                levels, faults
``begonia_csc_900``   SIGNOFF PASS, 30 passed; N/A frozen,      SIGNOFF PASS, 31 passed (record 21 of
                                                                21); N/A frozen, antenna, faults
                      antenna, faults, record
====================  ========================================  ========================================

The release run's ``--record`` runs wrote ``runs/signoff.csv`` in the
release folder, and a ``git checkout`` of ``runs/`` there, made to undo
pictures drawn into that folder, restored the committed file before it was
copied. The two tops were therefore signed off again with ``--record`` in
the same build folder at the same commit, each in a folder of its own; the
tiles' recorded figures equal release 1.6's, which the file already held.
The ``--release`` runs compare with the file so written.

Layouts
-------

=====================================  ======================  ======================
figure                                 800 MHz                 900 MHz
=====================================  ======================  ======================
top cells placed (spares, hold         23,915 (624, 1,104)     23,749 (624, 1,011)
buffers)
sign-off setup at SS, top              +96.6 ps                +74.0 ps
sign-off hold at FF, top               +7.2 ps                 +6.0 ps
flow's own setup / hold (func, final)  +89.1 / +9.9 ps         +61.6 / +10.0 ps
global route overflow after repair     41 edges, 1 track each  22 edges, 1 track each
tile test enables, worst               707.6 ps (budget 800)   656.1 ps (budget 661)
=====================================  ======================  ======================

The tiles' layouts equal release 1.6's record (``make
release-check-previous``), so their figures are release 1.6's.

Patterns
--------

The generator ran at seed 1 on 8 threads at both grades on the flat top
(54,263 scan flops on 18 chains, the longest 4,488):

=====================================  ===========================  ===========================
figure                                 800 MHz                      900 MHz
=====================================  ===========================  ===========================
faults, collapsed (uncollapsed)        1,234,387 (1,861,146)        1,265,463 (1,898,360)
patterns with the chain test           1,923 (86.45 ms at 10 ns)    1,762 (79.21 ms)
test coverage, each tile               98.76 to 98.88%              98.26 to 98.39%
test coverage, band outside both       99.47%                       99.50%
test coverage, whole top               97.80%                       97.38%
parallel simulation, every pattern     0 mismatches, 1,922          0 mismatches, 1,761
                                       patterns, 102,818,311 bits   patterns, 94,210,673 bits
serial, chain test and patterns 1-10   0 mismatches                 0 mismatches
injected faults caught                 244 of 244                   243 of 244
proofs, redundant and blocked          20 of 20 and 20 of 20        20 of 20 and 20 of 20
=====================================  ===========================  ===========================

At 900 MHz the chain test's serial run with ``u_crossbar.segment_q[119]``'s
scan enable stuck at 0 ended with the 4,488 cells of chain 16 unknown and
none different (``patterns-1.7.txt``). The flop then loads its data input
during the shift, and that input comes from the memories' outputs, which
the simulation holds unknown; the generator counts the fault detected by
the chain test's rule. The check stays failing (pending row
``atpg_injection_900``). Every bad input of the pattern checks failed for
its own reason at both grades.

DRC windows
-----------

Sign-off's DRC check ran on its own draw of windows in each run, and
``make drc-windows`` ran it at further seeds on the same layouts, built in
the working folder (``drc-windows-1.7.txt``). The tile's seeds were chosen
from the draws that sign-off writes before its deck runs, read from runs
stopped at that point, so that few seeds cover every window; the top's are
the two draws of twelve that added most.

=============================  ====================  ====================
level                          800 MHz               900 MHz
=============================  ====================  ====================
tile, seeds                    16, 14, 17, 7         16, 19, 12, 15
tile, windows checked          77 of 77, clean       77 of 77, clean
top, seeds                     6, 3                  6, 9
top, windows checked           390 of 1,054, clean   399 of 1,054, clean
=============================  ====================  ====================

The draws depend on the layout, so each grade has its own seeds, and a
change of a layout needs them chosen again. A seed of the top takes about
four CPU hours.

Records
-------

``eco/release-1.7/record.txt`` holds both grades' layout items (the spared
tiles and the spared tops) and patterns, written from the working build at
commit 9b0e87b; ``make release-check`` compares a build with it, and
``release-check-previous`` the tiles with release 1.6's record.


What was not checked
--------------------

- Sign-off's DRC ran on part of the top's windows (above); the rest of the
  top has not been through the deck.
- ``make atpg-repeat`` was not run; the release check compares the release
  run's STIL files with the record written from the working build.
- Mutants 93 and 95, which survive at the top, were argued equal to the
  design by reasoning; no proof was run.
- The comment above ``HOLD_SLACK_MARGIN`` in the tile's flow settings is
  still wrong; it is corrected with the tile's next layout.
