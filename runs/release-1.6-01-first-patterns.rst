Release 1.6, 01: the first stuck-at patterns
============================================

Release 1.6 adds a stuck-at pattern set to each grade's released top
(Begonia-CSC specification, section Test). This record gives the first runs
of the project's pattern generator on the released tops, the figures that
they reported, and the approaches to compaction that were tried on the
800 MHz top before the generator took its released form.

Both runs are ``make atpg`` in the working build, on release 1.5's changed
top with the spared tile under it, at seed 1 on 8 threads with the cap at
1,999 capture patterns. The generator changed between them, and each
binary equals a fresh build of its commit's ``dft/atpg.cpp``:

=======  ========  ===================================================  ==============
grade    commit    generator                                            run time
=======  ========  ===================================================  ==============
800 MHz  b5c7b50   three search passes (200, 2,000 and 20,000           272.6 s,
                   backtracks), no compaction at the cap                752 MB at most
900 MHz  45d71e8   two passes (200 and 2,000), reverse-order            412.1 s,
                   compaction when the cap is reached                   748 MB at most
=======  ========  ===================================================  ==============

The closing lines of the 800 MHz run::

    atpg: pass 2: 19804 aborted faults, 2000 backtracks
    atpg: round 28: targets 4096, cubes 6956, patterns made 97 kept 94, detected 1597, open 379011 (untestable or aborted 83641, untried 14518), patterns 1996
    atpg: round 29: targets 4096, cubes 6966, patterns made 3 kept 3, detected 30, open 378981 (untestable or aborted 87631, untried 10498), patterns 1999
    atpg: pass 3: 7424 aborted faults, 20000 backtracks
    atpg: done: 1999 patterns after the chain test, aborted 0, not reached 17922

and of the 900 MHz run, which did not reach the cap::

    atpg: pass 2: 23914 aborted faults, 2000 backtracks
    atpg: round 33: targets 4096, cubes 5682, patterns made 9 kept 9, detected 149, open 381398 (untestable or aborted 98890, untried 2154), patterns 1726
    atpg: round 34: targets 2154, cubes 5704, patterns made 9 kept 9, detected 193, open 381205 (untestable or aborted 100851, untried 0), patterns 1735
    atpg: done: 1735 patterns after the chain test, aborted 21125, not reached 0

The 800 MHz top has not been run again with the later generator in this
build, so its figures below are those of b5c7b50's form.

Commands
--------

The runs and the bars, from the project's root::

    make atpg
    make atpg GRADE=900
    python3 scripts/atpg_bars.py --report build/begonia_csc/atpg/report.txt --name begonia_csc \
        --pending signoff/pending
    python3 scripts/atpg_bars.py --report build/900/begonia_csc/atpg/report.txt --name begonia_csc_900 \
        --pending signoff/pending

The counts by cell below come from ``faults.txt`` joined with the two
netlists by instance name.

800 MHz: faults and patterns
----------------------------

The flat top has 214,346 cells, 54,261 scan flops on 18 chains (the
longest 4,486 flops) and two settled flops, the reset synchronizer's.

=========  ============  ==========
class      uncollapsed   collapsed
=========  ============  ==========
DT         1,419,942     885,873
DC         296,196       280,852
UU         17,702        10,061
TI         549           524
RE         67,059        66,674
BL         482           388
XU         33,548        13,034
AB         26,424        18,033
ND         0             0
all        1,861,902     1,275,439
=========  ============  ==========

====================================  ========
patterns                              count
====================================  ========
chain test                            1
random, kept                          284
deterministic, first pass (200)       1,618
deterministic, second pass (2,000)    97
all, chain test included              2,000
capture on ``clk``                    1,978
capture on ``hclk``                   21
held ``rst_n`` = 0                    9
held ``hresetn`` = 0                  19
====================================  ========

The 6,966 faults that got a cube went into 1,715 deterministic patterns,
about four a pattern before the copies to other tiles and the random fill.
Relaxation took the cubes from 431,479 set bits to 342,753, 20.6% fewer.

Test time. The report gives 8,982,483 cycles, 89.825 ms at 10 ns. The STIL
holds 2,001 loads and unloads of 4,487 vectors, 1,999 captures of 3
vectors, 2,000 reset vectors and one set-up vector, 8,986,485 vectors or
89.86 ms, as the specification's formula gives.

800 MHz: coverage by region
---------------------------

Every region of the report, on collapsed faults, with the uncollapsed test
coverage beside. A shadow line names the macro (``u_banks.u_bankB.u_wordW``
or ``u_queue.u_rfQ``):

==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========
region                          faults     DT       DC       UU+TI   RE      BL   XU      AB      test %  fault %  test % unc.
==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========
``u_tile0``                     146,455    103,647  31,917   1,037   7,568   40   2       2,244   98.342  92.564   98.324
``u_tile1``                     146,549    103,785  31,917   1,037   7,552   41   2       2,215   98.363  92.598   98.357
``u_tile2``                     146,463    103,635  31,917   1,037   7,544   41   2       2,287   98.310  92.550   98.284
``u_tile3``                     146,461    103,682  31,917   1,037   7,546   41   2       2,236   98.347  92.584   98.328
``u_tile4``                     146,455    103,707  31,917   1,037   7,547   40   2       2,205   98.370  92.605   98.367
``u_tile5``                     146,473    103,713  31,916   1,037   7,546   41   2       2,218   98.360  92.597   98.360
``u_tile6``                     146,463    103,708  31,917   1,037   7,545   41   2       2,213   98.364  92.600   98.347
``u_tile7``                     146,457    103,669  31,917   1,037   7,544   41   2       2,247   98.339  92.577   98.321
all tiles                       1,171,776  829,546  255,335  8,296   60,392  326  16      17,865  98.349  92.584   98.336
band, outside shadow and ports  80,881     51,945   19,080   2,033   5,896   62   1,793   72      97.359  87.814   95.036
shadow, bank 0 word 0           3,064      248      638      0       1       0    2,177   0       28.926  28.916   19.839
shadow, bank 0 word 1           3,072      254      640      0       1       0    2,177   0       29.111  29.102   16.574
shadow, bank 0 word 2           3,064      256      638      0       1       0    2,169   0       29.187  29.178   16.033
shadow, bank 1 word 0           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 1 word 1           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 1 word 2           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 2 word 0           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 2 word 1           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 2 word 2           6          0        0        0       1       0    5       0       0.000   0.000    0.000
shadow, bank 3 word 0           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 3 word 1           88         0        0        0       1       0    87      0       0.000   0.000    0.000
shadow, bank 3 word 2           18         0        0        0       1       0    17      0       0.000   0.000    0.000
shadow, queue macro 0           3,474      1,509    867      64      69      0    894     71      71.116  68.394   62.873
shadow, queue macro 1           894        128      316      64      1       0    385     0       53.559  49.664   37.374
shadow, queue macro 2           878        112      316      64      1       0    385     0       52.645  48.747   38.214
shadow, queue macro 3           892        126      316      64      1       0    385     0       53.446  49.552   40.550
memories' shadow                15,462     2,633    3,731    256     84      0    8,687   71      42.084  41.159   29.595
ports, ``hwdata``               997        266      222      0       112     0    386     11      55.141  48.947   41.717
ports, AHB-Lite                 1,091      149      141      0       186     0    613     2       32.044  26.581   21.384
ports, job                      2,596      534      1,275    0       0       0    784     3       69.684  69.684   30.458
ports, result                   1,181      507      358      0       2       0    314     0       73.367  73.243   65.085
ports, fill                     1,455      293      710      0       2       0    441     9       69.030  68.935   27.746
functional ports' cones         7,320      1,749    2,706    0       302     0    2,538   25      63.480  60.861   34.968
whole top                       1,275,439  885,873  280,852  10,585  66,674  388  13,034  18,033  97.375  91.476   96.597
==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========

The whole top's fault coverage is 92.171% uncollapsed. The bars, as
``scripts/atpg_bars.py`` reads the report with no pending row for them::

    BAR u_tile0 98.342 >= 99.0 FAIL
    BAR u_tile1 98.363 >= 99.0 FAIL
    BAR u_tile2 98.310 >= 99.0 FAIL
    BAR u_tile3 98.347 >= 99.0 FAIL
    BAR u_tile4 98.370 >= 99.0 FAIL
    BAR u_tile5 98.360 >= 99.0 FAIL
    BAR u_tile6 98.364 >= 99.0 FAIL
    BAR u_tile7 98.339 >= 99.0 FAIL
    BAR band 97.359 >= 98.0 FAIL
    BAR whole design 97.375 >= 98.0 FAIL
    BAR patterns 2000 <= 2000 PASS
    ATPG BARS begonia_csc: 10 failed, 0 open FAIL

Every tile misses 99.0% by about 0.65 points, the band misses 98.0% by
0.64 and the whole top by 0.63. The pattern bar is met exactly. The three
missed bars stand in ``signoff/pending`` under ``atpg_tile_coverage``,
``atpg_band_coverage`` and ``atpg_top_coverage`` with these figures and the
causes below.

800 MHz: untested faults by cause
---------------------------------

Collapsed faults of the whole top:

- AB, 18,033, of which 17,865 lie in the tiles. 10,498 were never tried,
  because the cap was reached in the second pass, 7,424 were aborted at
  2,000 backtracks in that pass, and 111 were aborted while being classed.
  By cell, the tiles' AB faults sit mostly in AO32 (4,810), AO332 (1,401),
  OA331 (1,310), MAJ (1,273), AO21 (1,061) and OA332 (1,049) cells, and
  in FA cells (779), so the full adders' own cells hold 11.5% of them. The
  tile's netlist is flat, so its names do not tell which unit a cell
  belongs to, and the place of the AO and OA cells in the logic was not
  traced. These faults alone keep the tiles under their bar: with all of
  them detected a tile would read above 99.9%.
- XU, 13,034: the memories' shadow 8,687, the ports' cones 2,538, the
  band 1,793 and the tiles 16. In the band, 1,576 of the 1,793 sit on
  buffers and inverters whose only loads are input pins of two to four
  macros (write data and addresses that a bank's three macros, or the
  four queue macros, share). The shadow's rule takes a cell whose outputs
  one macro alone observes, so these stay in the band. Moved to the
  shadow, the band would read 99.5%. The other 217 drive logic that passes
  a fault on only where a macro output or a functional input, both X,
  allows it. In each tile, the two XU faults are the SE pin stuck at 1 of
  the first flop of each chain, which then captures ``scan_in``, an X in
  capture.
- BL, 388: the clock gates' test enable stuck at 0 (36 in each tile, 42 in
  the band), and the buffers, inverters and OR gates of the test enable
  logic before them. A shift with the gate's enable low would show most of
  them, but the generator counts shift effects by the DC rule alone.
- RE, 66,674, left out of test coverage. 65,841 of them lie on an input pin
  that shares its net with another input of the same cell: synthesis maps a
  smaller AND or OR onto an AO32, OA332 or AO332 with one input doubled, so
  a stuck-at on one pin of the pair is masked by the other. They are real
  redundancies, 5.2% of the collapsed list, and they lower fault coverage.
- UU, 10,061, all but 20 of them on the unused spares (1,008 in each tile,
  1,977 in the band), and TI, 524.

900 MHz: faults and patterns
----------------------------

The flat top has 219,612 cells and the same 54,261 scan flops on 18 chains
(the longest 4,486 flops).

=========  ============  ==========
class      uncollapsed   collapsed
=========  ============  ==========
DT         1,456,321     914,452
DC         293,622       280,354
UU         17,690        10,049
TI         549           524
RE         66,407        66,069
BL         446           389
XU         33,428        13,157
AB         31,815        21,236
ND         0             0
all        1,900,278     1,306,230
=========  ============  ==========

====================================  ========
patterns                              count
====================================  ========
chain test                            1
random, kept                          285
deterministic, first pass (200)       1,347
deterministic, second pass (2,000)    103
all, chain test included              1,736
capture on ``clk``                    1,711
capture on ``hclk``                   24
held ``rst_n`` = 0                    10
held ``hresetn`` = 0                  20
====================================  ========

The first pass ended at 1,632 patterns with every target tried, and the
second took the 23,914 faults that it had aborted. The cap was not reached,
so no reverse-order compaction ran. Relaxation took the cubes from 352,731
set bits to 265,011, 24.9% fewer.

Test time. The report gives 7,797,387 cycles, 77.974 ms. The STIL holds
7,800,861 vectors, 78.01 ms.

900 MHz: coverage by region
---------------------------

Every region of the report, as at 800 MHz:

==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========
region                          faults     DT       DC       UU+TI   RE      BL   XU      AB      test %  fault %  test % unc.
==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========
``u_tile0``                     150,316    107,228  31,835   1,035   7,495   40   2       2,681   98.080  92.514   97.992
``u_tile1``                     150,380    107,363  31,835   1,035   7,495   41   2       2,609   98.130  92.564   98.079
``u_tile2``                     150,326    107,288  31,835   1,035   7,495   41   2       2,630   98.115  92.548   98.042
``u_tile3``                     150,318    107,302  31,835   1,035   7,495   41   2       2,608   98.130  92.562   98.075
``u_tile4``                     150,316    107,263  31,835   1,035   7,495   40   2       2,646   98.104  92.537   98.024
``u_tile5``                     150,324    107,315  31,835   1,035   7,495   41   2       2,601   98.135  92.567   98.062
``u_tile6``                     150,326    107,295  31,835   1,035   7,495   41   2       2,623   98.120  92.552   98.048
``u_tile7``                     150,320    107,258  31,835   1,035   7,494   41   2       2,655   98.097  92.531   98.020
all tiles                       1,202,626  858,312  254,680  8,280   59,959  326  16      21,053  98.114  92.547   98.043
band, outside shadow and ports  80,856     51,743   19,291   2,037   5,726   63   1,923   73      97.183  87.852   94.824
shadow, bank 0 word 0           3,073      254      638      0       1       0    2,180   0       29.036  29.027   20.108
shadow, bank 0 word 1           3,070      254      638      0       1       0    2,177   0       29.065  29.055   17.062
shadow, bank 0 word 2           3,039      256      636      0       1       0    2,146   0       29.361  29.352   16.418
shadow, bank 1 word 0           4          0        2        0       1       0    1       0       66.667  50.000   50.000
shadow, bank 1 word 1           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 1 word 2           2          0        0        0       1       0    1       0       0.000   0.000    0.000
shadow, bank 2 word 0           32         0        2        0       1       0    29      0       6.452   6.250    5.882
shadow, bank 2 word 1           12         0        0        0       1       0    11      0       0.000   0.000    0.000
shadow, bank 2 word 2           24         0        0        0       1       0    23      0       0.000   0.000    0.000
shadow, bank 3 word 0           4          0        0        0       1       0    3       0       0.000   0.000    0.000
shadow, bank 3 word 1           84         0        0        0       1       0    83      0       0.000   0.000    0.000
shadow, bank 3 word 2           56         0        0        0       1       0    55      0       0.000   0.000    0.000
shadow, queue macro 0           3,522      1,532    842      64      71      0    930     83      70.092  67.405   61.599
shadow, queue macro 1           888        126      312      64      1       0    385     0       53.220  49.324   35.494
shadow, queue macro 2           874        112      313      64      1       0    384     0       52.534  48.627   38.082
shadow, queue macro 3           892        126      316      64      1       0    385     0       53.446  49.552   39.115
memories' shadow                15,578     2,660    3,699    256     86      0    8,794   83      41.737  40.820   29.472
ports, ``hwdata``               943        257      209      0       119     0    345     13      56.553  49.417   40.743
ports, AHB-Lite                 1,011      154      138      0       172     0    545     2       34.803  28.882   22.847
ports, job                      2,596      527      1,283    0       0       0    783     3       69.723  69.723   30.257
ports, result                   1,182      509      355      0       0       0    318     0       73.096  73.096   62.559
ports, fill                     1,438      290      699      0       7       0    433     9       69.113  68.776   34.943
functional ports' cones         7,170      1,737    2,684    0       298     0    2,424   27      64.334  61.660   36.611
whole top                       1,306,230  914,452  280,354  10,573  66,069  389  13,157  21,236  97.171  91.470   96.382
==============================  =========  =======  =======  ======  ======  ===  ======  ======  ======  =======  ===========

The whole top's fault coverage is 92.089% uncollapsed. The bars::

    BAR u_tile0 98.080 >= 99.0 FAIL
    BAR u_tile1 98.130 >= 99.0 FAIL
    BAR u_tile2 98.115 >= 99.0 FAIL
    BAR u_tile3 98.130 >= 99.0 FAIL
    BAR u_tile4 98.104 >= 99.0 FAIL
    BAR u_tile5 98.135 >= 99.0 FAIL
    BAR u_tile6 98.120 >= 99.0 FAIL
    BAR u_tile7 98.097 >= 99.0 FAIL
    BAR band 97.183 >= 98.0 FAIL
    BAR whole design 97.171 >= 98.0 FAIL
    BAR patterns 1736 <= 2000 PASS
    ATPG BARS begonia_csc_900: 10 failed, 0 open FAIL

Every tile misses 99.0% by about 0.9 points, the band misses 98.0% by 0.82
and the whole top by 0.83, with 264 patterns to spare. The same pending
rows cover these misses.

900 MHz: untested faults by cause
---------------------------------

The causes are those of the 800 MHz top, with these counts:

- AB, 21,236, of which 21,053 lie in the tiles: 21,125 aborted at 2,000
  backtracks in the second pass and 111 while being classed. By cell, the
  tiles' AB faults sit mostly in AO32 (5,823), MAJ (1,989), AO332 (1,302),
  OA332 (1,297) and AO21 (1,188) cells, and the full adders' MAJ and FA
  cells hold 12.8% of them. With all of them detected a tile would read
  above 99.9%. The generator no longer has a third pass, so these faults
  had no search with more backtracks, though 264 patterns were left under
  the cap.
- XU, 13,157: the memories' shadow 8,794, the ports' cones 2,424, the band
  1,923 and the tiles 16. In the band, 1,642 sit on buffers and inverters
  whose only loads are input pins of two to four macros. Moved to the
  shadow, the band would read 99.4%.
- BL, 389: the clock gates' test enable stuck at 0 (36 in each tile, 43 in
  the band) and the logic before them.
- RE, 66,069, of which 65,439 lie on an input pin that shares its net with
  another input of the same cell.
- UU, 10,049, all but 8 of them on the unused spares, and TI, 524.

Release 1.5's guard
-------------------

``named.txt`` lists the uncollapsed faults on the 13 spares that release
1.5 uses (``used_spares.txt`` of the change), with their classes. The two
grades used different spares:

=============================================  ======  ===  ===  ===
800 MHz spares                                 faults  DT   RE   XU
=============================================  ======  ===  ===  ===
``spare_g31_OAI1``, ``spare_g31_AOI1``         20      0    8    12
(NAND2s with paired inputs)
``spare_g31_NAND1``, ``_NAND2``, ``_NOR1``,    28      0    0    28
``_NOR2``, ``spare_g29_INV1``
``spare_g31_BUF1``                             4       0    0    4
``spare_g43_NAND1``, ``spare_g29_NAND1``,      24      0    0    24
``spare_g27_NAND1``, ``spare_g42_NAND1``
(the four clear gates)
``spare_g41_NAND2`` (keep)                     6       2    0    4
all                                            82      2    8    72
=============================================  ======  ===  ===  ===

=============================================  ======  ===  ===  ===
900 MHz spares                                 faults  DT   RE   XU
=============================================  ======  ===  ===  ===
``spare_g26_OAI1``, ``spare_g26_AOI1``,        30      0    12   18
``spare_g29_AOI1`` (NAND2s with paired
inputs)
``spare_g26_NAND1``, ``_NAND2``, ``_NOR1``,    28      0    0    28
``_NOR2``, ``_INV1``
``spare_g28_BUF1``                             4       0    0    4
``spare_g28_NAND1``, ``spare_g29_NAND1``,      18      0    0    18
``spare_g29_NAND2``
``spare_g23_NAND1``                            6       2    0    4
all                                            86      2    12   72
=============================================  ======  ===  ===  ===

The guard's drained term acts only where the written bit is 0: bits 0 to 3
take ``~hwdata & (~TILE_EN | drained)`` and bits 4 to 7 ``hwdata |
TILE_EN & ~drained`` (run record Release 1.5, metal change). ``hwdata`` is
taken from the pins and is X in every capture, so 72 faults at each grade
are XU (design review, AT-4). The RE faults (8 and 12) are the paired
inputs of the AOI22 and OAI22 spares that serve as NAND2s, each stuck at
the value that its twin masks. At 800 MHz the two DT faults are on the keep gate of bits 4 to
7, ``spare_g41_NAND2``, whose output stuck at 0 (pattern 13) or whose write
input stuck at 1 (pattern 1,344) drops the hold term, which the patterns
see without ``hwdata``. At 900 MHz the keep gate is ``spare_g23_NAND1``,
with the same two faults detected. The bench's guard tests stand for the
other 80 and 84 at the core level (integration notes, section Stuck-at
patterns).

What failed on the way
----------------------

Six approaches to compaction were run on the 800 MHz top (release 1.5's
netlists, on 7 or 8 threads). Each is a different way of putting tests of
many faults into one pattern:

a. PODEM for each target, with secondary faults taken in list order (the
   target's neighbours) on top of its cube. The cap of 2,000 patterns was
   reached with about 160,000 collapsed faults still open, and the whole
   top read about 94.6%.
b. A test cube of each target alone, merged first-fit into patterns, with a
   reference pattern biasing the search's free choices and the targets
   shuffled. About 2 to 4 cubes went into a pattern. The cubes share a few
   control flops that they need at opposite values (on the tile, 42% of
   pairs of cubes conflict), so the bias did not help.
c. Two phases: a cube of every target alone, then dynamic compaction among
   the testable ones and first-fit merging, with cubes copied to the other
   tiles where they fit. 1,994 patterns, tiles 98.1%, whole top 97.16%.
d. As (c), with each fault's twins in the other tiles tried on top of every
   cube. The cubes grew and merged worse: 2,000 patterns with 34,000 faults
   not reached.
e. As (c), with the cubes relaxed (every bit dropped whose removal keeps
   the detection, 21% fewer bits) and an X-path check in the search. 2,001
   patterns, tiles 98.33%, whole top 97.36%. With the cap raised to 5,000
   the run ended at 2,052 patterns, tiles 98.42% and whole top 97.44%, so
   the cap is not what limits: the aborted faults of the arithmetic
   (full-adder and XOR chains) are.
f. The form of the 800 MHz run above (b5c7b50): (e), with registers in the
   shadow's or the ports' cones counted there, a third pass at 20,000
   backtracks, and the cap at 1,999 capture patterns.

=======  ===============================  ===========  ===========
attempt  patterns                         tiles        whole top
=======  ===============================  ===========  ===========
a        2,000, about 160,000 faults      not read     about 94.6%
         open
b        about 2 to 4 cubes a pattern     not read     not read
c        1,994                            98.1%        97.16%
d        2,000, 34,000 faults not         not read     not read
         reached
e        2,001                            98.33%       97.36%
e        2,052 (cap 5,000)                98.42%       97.44%
f        2,000                            98.349%      97.375%
=======  ===============================  ===========  ===========

In the 800 MHz run the third pass never searched. The cap was reached in
round 29 of the second pass, the third pass put the 7,424 faults that the
second had aborted back among the untried, and generation stopped before
any of them was taken, so they end as AB with the 10,498 never tried. The
closing line's split (aborted 0, not reached 17,922) follows from that.
Within the pattern bar, the best 800 MHz figures are those of that run:
all tiles 98.349% (instances 98.310% to 98.370%), band 97.359%, whole top
97.375%. Attempt (e) with 2,052 patterns read more, over the pattern bar.

The generator then took its present form (45d71e8): the third pass went,
and when the cap is reached the patterns are compacted in reverse order
and generation goes on in the room won. Its commit reports 125 patterns
freed at 800 MHz, but that form's 800 MHz report is not in this build, so
this record gives no figure for it. At 900 MHz it ran without reaching the
cap, and the tiles' aborted faults, which no third pass now retries, keep
them 0.9 points under their bar.

Not run
-------

- ``make atpg-repeat`` on either run (AT-3). Both STILs hold no build path
  and no date (searched for the build folder and the year).
- The fault proofs on these runs' lists. Tools, section Stuck-at fault
  proofs, gives them on the generator's earlier 800 MHz lists: RE 100 of
  100 and BL 100 of 100 proven, and 40 of 40 detected faults claimed
  redundant found to differ.
- The simulation of the STIL on the final netlist and the injection of the
  generator's sample (``inject.txt``: 240 DT faults, 37 of them on clock
  gate enables at each grade, and 4 DC faults), which are not yet in the
  repository.
- The class with several ``clk`` pulses for the memories' shadow (AT-5),
  which was not built.
- The 800 MHz top with the present generator.

``make atpg-bars-bad`` ran on the 800 MHz report in both of its forms. The
first, a copy with 1% of tile 0's DT faults moved to AB, failed as it must
(tile 0 at 97.590%), but tile 0 already failed its bar, so it proved
little. The present form counts one pattern over the cap and failed on
``BAR patterns 2001 <= 2000 FAIL``.

Weaknesses found
----------------

- In b5c7b50's form the third pass is never reached while the cap ends the
  second, and its faults end as "not reached" in the closing line. The
  present form has no third pass at all, so at 900 MHz 21,125 faults stay
  aborted at 2,000 backtracks with 264 patterns of room under the cap.
- The shadow's rule leaves logic that several macros alone observe in the
  band, where it holds 1,576 (800 MHz) and 1,642 (900 MHz) of the band's
  XU faults. Moved to the shadow, the band would read 99.5% and 99.4%.
- A cell in the cones of several macros counts with the first in netlist
  order, so bank 0's three macros and queue macro 0 take nearly all the
  shared read logic, and banks 1 to 3 show 2 to 88 faults a macro. The
  lines by macro show where logic is shared, not which macro it serves.
- The reset synchronizer's bypass (``_23624_`` at 800 MHz, ``_23687_`` at
  900 MHz, an OA222 that selects ``rst_n`` in test mode and the
  synchronizer's output otherwise) has its output faults detected, but the
  faults of its ``test_mode`` leg are RE (7 and 6 faults). With ``rst_n``
  held through the load the synchronizer settles to ``rst_n``, so both
  inputs of the select are equal in every capture. That redundancy comes
  from the protocol, not from the logic, yet RE leaves it out of test
  coverage.
- The DC rule counts the clock pins of the synchronizer's two flops (4
  faults), which are on no chain, so no shift sees them.
- The report gives BL as a column of each region's line, not as a line of
  its own.
- The report's test cycles leave out 2N + 4 vectors of the STIL (4,002 at
  800 MHz, 3,474 at 900 MHz, 0.05%).
- The generator's header refers to a description of its file formats in
  the documents that does not exist.
