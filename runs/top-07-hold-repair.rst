Top 07: hold repair, delay cells, estimates and late clock branches
===================================================================

Release 1.0 (commit 0f19924) held 6,200 hold buffers at the top against the
plan's 1,500, and 795 in the tile. Record Top 05 gave three causes: buffers
of 12 to 16 ps at FF where the library has hold-delay cells, a repair after
global routing that worked from clock arrivals tens of ps off extraction, and
job and fill input registers clocked 55 ps after the mean arrival that their
budgets count from. This record gives one attempt at each cause, the further
causes that they showed, and the runs behind each step. The RTL, the
constraints and every target are those of 1.0.

All runs are the flow from synthesis to the final layout at 6 threads, top
runs on the tile views of the run named. Hold buffers are the cells that
hold repair inserted (named ``hold*``), counted by the stage reports and by
``make top-hold-classes``; cell area is the top's own cells from the final
stage report; slack is the flow's final report (extracted, mode ``func``).
Sign-off figures are marked as such.

Attempt 1: hold-delay cells
---------------------------

The platform's don't-use pattern ``*xp*_ASAP7*`` bars HB1xp67 to HB4xp67.
Both levels now repair setup first, then hold, and lift the bar on the four
RVT delay cells for the hold repair alone (``flow/common/hold_repair.tcl``,
``HOLD_DELAY_CELLS``); the repair after global routing became the flow's own
hook at both levels (``SKIP_INCREMENTAL_REPAIR = 1``) so that the stock
repair, which sets the bar again, does not run.

The repair picks them: in run 7 below the top's hold buffers were 1,765
HB1xp67, 425 HB2xp67, 366 HB3xp67 and 130 HB4xp67 among the other buffers.
Hold repair also resized ports' own buffers (``input*``, ``output*``,
``scan_in_buffer_*``) into delay cells, 70 to 313 a run, which the stage
reports count apart ("as resized buffers"); no other step can, since the
bar stands outside the hold repair. Detailed routing and the ECO's routing
reported 0 violations at both levels in every run, so the cells' pins were
reached, and sign-off's ``drc`` passed at both levels on run 9.

Alone (run 1: margins of 1.0, the platform's estimates, no ECO padding),
the delay cells took the top from 6,200 to 4,403 hold buffers and the tile
from 795 to 596.

Attempt 2: estimates that agree with extraction
-----------------------------------------------

``make top-estimate-error`` times one routed database twice at FF: with
the global routes' estimate, as the repair after global routing sees it,
and with the flow's extraction. On the released top (run J), at the pins
of the classes of Top 05 (clock: early arrival; data: hold slack), error =
estimate less extraction, ps:

==================  =====  ==================  ==================
group               pins   platform values     extraction rules
                           mean (min, max)     mean (min, max)
==================  =====  ==================  ==================
memory clocks       20     +28.5 (15.6, 35.8)  -6.9 (-16.9, -0.5)
band register       4,235  +22.2 (2.6, 48.0)   -2.7 (-11.1, 3.5)
clocks
tile clock pins     8      +13.5 (8.3, 18.6)   -1.6 (-5.2, 1.3)
port register       527    +24.6 (14.8, 34.4)  -3.8 (-9.4, 0.1)
clocks
memory write data   1,792  -3.9 (-37.2, 23.4)  +4.2 (-29.6, 40.0)
memory control      176    +5.5 (-13.2, 36.1)  +7.4 (-9.1, 24.9)
band register data  4,229  -2.7 (-31.4, 30.9)  +0.3 (-36.1, 18.3)
scan inputs         4,760  +0.1 (-24.4, 25.6)  +0.2 (-8.2, 20.8)
port register data  527    +2.4 (-11.2, 35.3)  +2.3 (-31.5, 16.9)
==================  =====  ==================  ==================

The router's own ``set_extraction_rules_file`` makes its estimates foretell
extraction from the platform's rules (``tools/grt_estimate.tcl``), and both
levels now take it ahead of global routing. The clock error falls from 22
to 28 ps late to 2 to 7 ps early; the mean hold slack error stays within
8 ps, with tails of 30 to 40 ps at single pins either way. Placement
estimates after the tree were already near: the mean early arrival of all
register clock pins at the tree stage read 221.8 ps with the platform's
values against 219.0 ps extracted on the final layout.

On the routed top of run 11, before its ECO stage, the same comparison
(``make top-estimate-error``) gave:

==================  =====  ==================  ==================
group               pins   platform values     extraction rules
                           mean (min, max)     mean (min, max)
==================  =====  ==================  ==================
memory clocks       20     +43.7 (37.6, 56.3)  -16.0 (-22.1, -10.0)
band register       4,235  +47.1 (0.8, 63.9)   -18.3 (-26.9, 1.5)
clocks
tile clock pins     8      +40.2 (33.3, 45.7)  -17.3 (-21.9, -12.8)
port register       527    +48.0 (40.3, 58.6)  -16.6 (-22.5, -10.6)
clocks
memory write data   1,792  +14.1 (-12.6, 67.1) -2.6 (-43.4, 26.1)
memory control      176    +7.2 (-19.8, 24.4)  -0.6 (-17.1, 23.7)
band register data  4,229  -4.0 (-42.5, 33.2)  +2.2 (-22.4, 27.1)
scan inputs         4,760  +0.1 (-28.1, 19.0)  +0.2 (-12.5, 16.6)
port register data  527    -2.7 (-22.8, 19.0)  -0.9 (-20.6, 18.4)
==================  =====  ==================  ==================

The tree of run 11 carries the long branch wires of attempt 3, and the
rules' estimate puts every clock group 16 to 18 ps early, where the
platform's values put it 40 to 48 ps late. Since the groups move together,
hold slack errs by 1 to 3 ps on the mean and 3 to 6 ps on the mean of its
magnitude.

The repair after detailed routing is a new ECO stage at both levels
(``make tile-eco``, ``make top-eco``, ``tools/route_eco.tcl``): the
router's ``repair_routed_timing`` extracts the routed wires, repairs hold
to ``ECO_HOLD_MARGIN`` with the delay cells allowed, reroutes the changed
nets incrementally and keeps a round only where it gained. The repairs
before it aim short of that margin. Alone (run 2: rules, ECO padding 6 ps at
the top and 8 ps in the tile, earlier repairs at 0 ps, no delay cells) the
top took 3,788 and the tile 588; with the delay cells (run 3, commit
57e2663) the top took 3,392 and the tile 613.

In runs 3 to 7 the ECO stage added 0 to 3 buffers: the repairs at 0 ps on
placement estimates and global routes already left every end above 5 ps
once extracted, most of them far above (the bank write data's buffered
pins at a mean of 71 ps, the crossbar stages' at 37 ps). The repairs on
estimates over-repaired: the buffered pins of the crossbar and fill stages
ended at a mean of 27 to 37 ps extracted (run 6), against an aim of 0 ps. With
the repairs before the ECO aimed at -20 ps (tree) and -5 ps (global
routes), which mends only what the estimates' errors cannot hide, the top
fell from 2,385 to 1,159 (run 8), and the ECO stage added 282.

On the top of run 9 the ECO's 6 ps read +2.4 ps at sign-off, so it aims at
10 ps from run 10 on.

Attempt 3: the port input registers
-----------------------------------

The extracted early arrivals at FF of run 3 (registers' mean 225.7 ps):

=========================  =======  =======  =======
branch                     mean     min      max
=========================  =======  =======  =======
job input registers        267.6    216.0    281.3
fill input registers       243.5    212.7    250.5
fill stage 0               218.8    212.8    219.8
queue macros               281.8    266.8    299.5
bank macros                224.9    203.3    245.7
=========================  =======  =======  =======

After the tree (``flow/begonia_csc/cts_repair.tcl``), each late branch is fed
from a new clock buffer (BUFx6f) beside the driver of a net up the tree,
tried net by net with placement estimates, and keeps the net whose mean
early arrival at FF comes nearest its aim; where none comes nearer than the
branch as it stands, it stays. The new buffer carries the long wire, so the
tree net it hangs on sees one pin. The job and fill input gates aim
``TOP_PORT_CLOCK_LEAD`` = 10 ps before the registers' mean. In run 4 (aim
at the mean, 228.1 ps by placement estimates) the job input gate went from
255.3 to 223.2 ps and the fill input gate from 245.6 to 224.4 ps. On the
tile views of run 9 the tree came out otherwise (mean 280.1 ps, aim 270.1
ps): the job input gate stood at 268.8 ps and kept its feed, and the fill
input gate went from 292.1 to 271.4 ps. Every input delay is
as it was. The port skew that sign-off reads was 40.4 ps on run 9, against
its limit of 62.5 ps.

Further causes, fixed the same way:

- The queue macros came 56 ps after the registers' mean, and their write
  data comes straight from the job input registers. All 16 macros aim
  ``TOP_QUEUE_CLOCK_LEAD`` and ``TOP_BANK_CLOCK_LEAD`` = 30 ps before the
  mean. A macro's read data leaves 218 ps after its clock, so the lead
  costs no hold on the read side. Queue and bank write data fell from 1,719
  and 1,239 buffers in 1.0 to 8 and 0.
- Gate branches of the crossbar and the fill stages came 14 to 37 ps late
  (run 5: the crossbar's stage 3 gate at 265.0 ps, its dispatch gate at
  241.8 ps, against a mean of 228.1 ps).
  Every other gate whose registers' mean lies more than
  ``TOP_BRANCH_TOLERANCE`` = 8 ps after the mean aims at the mean. Run 6
  also moved early branches later, within 4 ps: the result FIFO 1 gates came
  out 100 ps late once routed (flop class skew up to 109 ps), since their
  new feed was a long wire from a leaf net. Early branches stay.

Flat timing and the port inputs
-------------------------------

Flat timing on run 9 failed hold at the job data inputs by 10.1 ps at FF and
17.3 ps at SS, while the top's sign-off passed them (+2.4 ps). Input budgets
count from the mean clock arrival at the registers: the top's sign-off
takes the mean over the top's own registers, and flat timing over the
tiles' registers too, whose reference pin came 12.5 ps earlier at FF (274.1
against 286.6 ps) and about 30 ps earlier at SS. In 1.0 the port data was
padded far past its margin, so the difference did not show. The ECO stage
of the top now gives the job, fill and result-ready inputs a second minimum
input delay 25 ps earlier from the SDC's own reference pin, for its repair
alone (``flow/begonia_csc/eco_prepare.tcl``). Run 11 passed flat timing
(hold +6.8 ps at FF, +6.3 ps at SS) for 343 more buffers, and the fill
inputs' setup at SS fell from +101.2 ps to +20.3 ps in the flow's report
(+29.9 ps in flat timing's view of the top).

The tiles' output budget
------------------------

The check of the tiles' port budgets (``make tile-budgets``) failed on run
11 at FF: the band needed tile 1's results up to 56.4 ps after its
reference, against the 25 ps that the tile's output budget promises. The
tile's views give its real clock to output delays (168 to 190 ps from its
``clk`` pin at FF for ``result_data``, against the 126 ps that its
reference of 101.1 ps plus 25 ps promise), and the repair on them had left
the paths into the result FIFOs with little delay; in 1.0 they carried the
over-repair and the budget held with 4.1 ps. Two changes to the tree did
not cure it: aiming the result FIFOs' entry gates 25 ps before the mean
(run 12) brought tile 0 within the budget, but the gates hung on one upper
net (``clknet_4_5__f_clk``) came out 25 to 29 ps after their estimates
(tile 1 still -51.2 ps), and a second pass over the fed branches once all
stood (run 13) found no nearer net. Run 14 leaves the tree as in run 11
and, in the ECO stage alone, times each tile's outputs 25 ps after the band
register whose early arrival at FF comes nearest that tile's reference
(``flow/begonia_csc/eco_prepare.tcl``): the budgets then held at FF with
the outputs' worst at 3.4 ps (limit -25 ps), for 207 more hold buffers.

Runs
----

Top. Hold buffers after the tree, after global routing and final; setup
and hold at global routing (estimates) and final (extracted), func, SS and
FF; overflow is the global route's final one (edges by tracks).

===  ==============================================  ====================  =========  =========  =========  =========  ========
run  change                                          hold buffers          GR setup   final      final      overflow   cell area
                                                     tree / GR / final     / hold     setup SS   hold FF               (um2)
===  ==============================================  ====================  =========  =========  =========  =========  ========
J    release 1.0 (0f19924)                           3,882 / 6,200 /       n/a        +109.5     +13.4      39 by 40   3,835.2
                                                     6,200
1    attempt 1 alone: delay cells, margins 15 ps,    1,770 / 4,403 /       +26.5 /    +71.9      +11.3      9 by 9     3,661.2
     platform estimates, no ECO padding              4,403                 +15.0
2    attempt 2 alone: rules, ECO padding 6 ps,       2,480 / 3,788 /       +52.5 /    +90.5      +8.8       42 by 43   3,609.7
     repairs before at 0 ps, no delay cells          3,788                 +6.6
3    1 and 2 (57e2663)                               1,959 / 3,390 /       +7.5 /     +107.7     +5.4       31 by 31   3,576.8
                                                     3,392                 +7.7
4    attempt 3: port gates at the mean, queue        1,555 / 2,850 /       +89.5 /    +83.1      +7.7       36 by 36   3,529.8
     macros 10 ps ahead                              2,850                 +7.7
5    4, and every gate 8 ps or more off the mean     1,422 / 2,508 /       -16.0 /    +7.0       +7.8       40 by 40   3,452.4
                                                     2,511                 +7.5
6    port gates 10 ps ahead, all macros 30 ps        1,128 / 2,511 /       +45.1 /    +96.4      +5.0       29 by 29   3,418.0
     ahead, gates 4 ps or more off                   2,511                 +7.7
7    6, with late gates alone moved (8 ps)           1,119 / 2,385 /       +67.5 /    +113.5     +9.8       17 by 17   3,477.8
                                                     2,385                 +7.7
8    7, repairs before the ECO at -20 and -5 ps      421 / 877 / 1,159     +67.5 /    +105.3     +6.2       28 by 28   3,381.1
     (tile of run 3)                                                       -11.1
9    8 on the tile with the same margins (a35cd15)   389 / 681 / 773       +102.4 /   +101.2     +6.1       23 by 23   3,353.5
                                                                           -11.8
10   9, ECO padding 10 ps                            389 / 681 / 885       as 9       +101.1     +10.1      23 by 23   3,360.0
11   10, data inputs padded for flat timing          389 / 681 / 1,228     as 9       +20.3      +10.1      23 by 23   3,385.8
     (428a198)
12   11, result FIFO gates aimed 25 ps ahead         358 / 688 / 1,356     n/a        +41.6      +10.1      n/a        3,372.5
13   12, with a second pass over the fed branches    380 / 844 / 1,560     n/a        +28.0      +10.1      n/a        3,382.5
14   11, tile outputs held to their budget in the    389 / 681 / 1,435     as 9       +20.1      +10.0      23 by 23   3,403.4
     ECO stage (97e24f8, release 1.1)
===  ==============================================  ====================  =========  =========  =========  =========  ========

Run 9 at sign-off (``make signoff``): both levels passed every check but
``record``, whose figures had moved; setup +126.6 ps, hold +2.4 ps, power
at the workload 133.78 mW of which macros 121.16 mW; flat timing failed as
above. Run 11 at sign-off (``make signoff`` from a clean checkout of
228082d): both levels gave SIGNOFF PASS, but the tile budget check failed
at FF (below). Run 14 at sign-off (``--only slack,electrical``): both
passed, hold +7.6 ps at FF; flat timing and the budget check passed. Run 14
is release 1.1; its full sign-off is in the record Release 1.1.

Tile:

===  =================================================  ============  ========  ========
run  change                                             hold buffers  setup SS  hold FF
===  =================================================  ============  ========  ========
J    release 1.0                                        795           +16.0     +11.9
1    delay cells alone                                  596
2    rules and ECO padding 8 ps alone, no delay cells   588
3    both, ECO padding 10 ps                            808
3    both, ECO padding 8 ps (57e2663)                   613           +14.0     +9.7
9    repairs before the ECO at -20 and -5 ps (a35cd15)  615           +19.6     +9.0
===  =================================================  ============  ========  ========

In the tile, the ECO stage added 434 to 510 buffers at its 8 to 10 ps, and
the count moved little with the margins before it: its hold buffers sit
mostly on short register to register hops and port inputs that need one
or two delay cells whatever the estimate.

Hold buffers by class
---------------------

From ``make top-hold-classes`` (skew: capture less launch, FF, ps):

=================================  ===========  =========  ==============
class                              1.0 (J)      run 14     skew mean,
                                                           run 14
=================================  ===========  =========  ==============
queue write data                   1,719        8          -27.7
queue address and enables          42           0          n/a
bank write data                    1,239        0          n/a
bank address and enables           22           0          n/a
job and fill port data to flops    1,488        781        from the mean
band flop to flop and read data,   1,182        520        +90.5
tile outputs to the band
scan hops, chains 16 and 17        393          126        +5.7
tile pins and other                115          0
total                              6,200        1,435
=================================  ===========  =========  ==============

In run 14 the flop class holds the paths from the tiles' outputs into the
result FIFOs, padded for the output budget; their launch is the tile's
``clk`` pin, 100 ps or so before its registers, which is why the mean skew
reads +90.5 ps.

What is open
------------

- Gate branches fed from one upper net came out 25 to 29 ps after their
  placement estimates once routed, since the buffers that later branches
  hung on the same net slowed it; the choice of feeds does not allow for
  that.
- The top's setup at SS fell from +116 ps (1.0, sign-off) to about +20 ps
  in the flow, since the fill inputs now carry their hold padding within a
  625 ps input budget.
- The padding of the data inputs (25 ps) and of the tiles' outputs
  (against the band register nearest each tile's reference) was sized on
  this layout and is checked by flat timing and the budget check, not
  derived.
- Run 14 is one draw: the counts of runs 4 to 7 moved by a few hundred
  buffers between changes that touched a few nets of the tree.
