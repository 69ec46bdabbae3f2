One constraint set for both grades
==================================

Until commit 52fa835 the 800 MHz grade read release 1.2's own constraint
files, and the graded mode files in ``constraints/graded`` served the
900 MHz grade alone, so that no 800 MHz stage input changed while the grade
was built. Commit d230d7e makes the 800 MHz entry files read the graded files
with ``constraints/grade_800.sdc``, as the 900 MHz ones read them with
``constraints/grade_900.sdc``, and removes the six files that only release
1.2 read (the tile's clock, common and budget files, the top's clocks,
common and crossing files). Each level's list of constraint files is now
found by following the ``source`` lines, so the tile's budgets come from the
grade file.

Every 800 MHz stage hashes its constraint files by name and content, so the
change redoes the whole 800 MHz build. It was to be kept only if a clean
build still equals release 1.2's record and its GDS.

Constraints check
-----------------

Before the change, ``make constraints-record`` wrote
``eco/release-1.2/constraints.txt`` from release 1.2's files at commit
52fa835, on release 1.2's clean build: each mode file's constraints on the
synthesized design, as the timer writes them back, by checksum and line
count. The checksums equal those of the graded files' write-back in the
comparison of the grade's first commits. ``make constraints-check`` now
compares the 800 MHz mode files with that record.

Clean build
-----------

A clean checkout of d230d7e with an empty build folder built the 800 MHz
grade (``make tile-final tile-views``, 1 min 29 s; ``make top-start-check
top-patch-final top-views``, 4 min 42 s; 6 threads):

.. code-block:: text

   START PASS: 18 items equal the record
   RELEASE PASS: 18 items equal eco/release-1.2/record.txt
   XOR csc_tile: 34 layers, 7394545 polygons in the built stream, 0 layers differ
   XOR begonia_csc: 49 layers, 138076525 polygons in the built stream, 0 layers differ
   constraints equal: constraints/csc_tile.sdc bef5468170430e73... 985
   constraints equal: constraints/csc_tile_func.sdc 917cc5078956a320... 987
   constraints equal: constraints/csc_tile_shift.sdc dceb10c41c3d0ef7... 987
   constraints equal: constraints/csc_tile_views.sdc e47d8ad344ab9f18... 783
   constraints equal: constraints/begonia_csc.sdc 5ee570e66f7c6f5d... 2235
   constraints equal: constraints/begonia_csc_func.sdc 8348fc2fe13dfe61... 2237
   constraints equal: constraints/begonia_csc_shift.sdc cde455bece4290b9... 2237

The start of the top's ECO (release 1.1's layout, rebuilt), the tile and
the ECO's top are equal to release 1.2's by every checksum of the record,
and the GDS streams by XOR, so the change is kept. ``make
constraints-check-bad`` (a compute period of 1,251 ps in a copy of the
grade file) fails as it must:

.. code-block:: text

   constraints check: DIFFER from eco/release-1.2/constraints.txt
   constraints check: a period of 1,251 ps fails as it must

Not checked here: the sign-off command was not run on this build; the
release run of release 1.3 signs off a later clean build of the same
constraint files.
