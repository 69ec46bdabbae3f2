Top 05: hold buffers at the top
===============================

The routed top of commit 07ddcc7 held 5,492 hold buffers, where the plan's
cell table allowed 1,500 at the macro inputs. We counted them by class on the
final database with ``flow/begonia_csc/hold_classes.tcl`` (``make
top-hold-classes``), which follows each hold buffer through the buffers and
inverters after it to the pins that it feeds, and times the worst hold path
at FF into each of those pins (extracted parasitics, both corners loaded). We
rebuilt 07ddcc7 in a build folder of our own first. Its final report was the
same as the signed-off layout's, line for line.

Cause
-----

The clock arrivals at FF (early, from the final report) showed the memories
clocked with their registers:

::

  clk registers      4479, early  207.1 to  239.1 ps, mean  216.9
  memory clock pins    20, early  196.1 to  232.3 ps, mean  214.3

The macros' Liberty views ask 50 ps of hold at every data, address and
enable pin (``hold_rising``, one value for all slews). The views are typical
only, so both corners read them, and their clock to output is 218 ps at
both. A write data path is a register's QN, an inverter and a wire, about
55 ps at FF, against 50 ps of hold, 10 ps of uncertainty and the flow's
15 ps margin. So 1,255 buffers went on 1,208 memory input pins.

The largest class was not at the memories. 2,523 buffers sat between the
job and fill data ports and their input registers, five to ten a bit:

::

  job_data[17] (in)             input external delay at 215.4 (register at the mean)
  u_job_port.u_data_gate.u_cell/GCLK       231.0
  clkbuf_leaf_4__06971_/Y                  270.1
  u_job_port.in_data[17]$_DFF_P_/CLK       270.6
  hold13498 ... hold19512                  10 buffers, 138 ps
  slack                                    +89.3 ps

The ports' minimum input delay counts from the clock pin of a register at
the mean arrival, and the input registers hang behind their clock gates at
the leaf level of the tree, so the gate and its own tree put them 55 ps after
that register, and the late derate of the capture path is not shared with
the reference. The repair then took more than it needed: the global-route
estimate clocked these registers 34 ps later than extraction does
(``clkbuf_leaf_4__06971_`` at 304.4 ps against 270.1, late path at FF), so
the repair after global routing added buffers that the extracted layout does
not need. The median hold slack of the buffered port pins was 74.5 ps for the
job data and 61.7 ps for the fill data.

Band flop to flop paths took 1,266 buffers, at a mean skew of +15 ps, most
between the crossbar's stage gates (stage 1 to 2 and 2 to 3) and into the
dispatch and result FIFO gates, whose branches run 25 to 95 ps after the free
tree. The scan hops of chains 16 and 17 took 372, at a mean skew of +2 ps,
so their order costs little: a QN to SI hop has no logic to meet the 15 ps
margin with, and 151 of the 263 buffered hops cross between gate branches.

Fix
---

After the tree is built (``flow/begonia_csc/cts_repair.tcl``) the tree is
timed with placement estimates, and each sink that we move is fed from a net
up the tree, chosen by the arrival that it then gets, tried in place:

- Each memory gets its own clock buffer (BUFx12f) beside its clock pins, fed
  so that its clock leads the registers' mean arrival by
  ``TOP_MEMORY_CLOCK_LEAD`` = 50 ps at FF. The buffer stands at the sink since
  a memory clock pin is 25 fF.
- The clock gates of the job and fill input registers and of the fill stages
  after them (``TOP_PORT_CLOCK_GATES``) get their own clock buffer beside the
  tree net that feeds them, so that their registers lead the mean by
  ``TOP_PORT_CLOCK_LEAD`` = 20 ps at FF. The fill stages move with the fill
  input registers, since their data paths are direct register to register.
  Each gate takes the net that comes nearest its aim, since the port
  registers must stay within the sign-off port skew limit of 62.5 ps.

The memories' read paths start earlier by the lead, which adds setup slack,
and their write data, address and enables gain the lead as hold slack.

Results on 07ddcc7
------------------

We made seven runs of the top flow from synthesis to the final stage on
07ddcc7 with this change:

=====  =========================================================  ============
run    change                                                     hold buffers
=====  =========================================================  ============
1      a fixed lead of 50 and 60 ps over the old feed net         4,208
2      feed chosen by tried arrival, every buffer at its sink     4,054
3      every buffer beside its feed net's driver                  3,804
4      memories at the sink, gates at the driver, first net       2,943
       that reaches the aim
5      as 4, lead 15 ps, the feed nearest the aim                 3,983
6      as 4, lead 20 ps, the feed nearest the aim (kept)          3,632
7      as 6, with blockages at the channel mouths (Top 06)        6,251
=====  =========================================================  ============

In run 2 the long wires from the upper tree nets to the memories and gates
hung on those nets and clocked one tile 66 ps later at SS. In run 3 the
queue macros, 50 fF at the end of a 100 um wire, came out later than before,
so the memories keep their buffer at the sink.

Run 6 was the change at this point. Setup and hold are sign-off's ``slack``
check, run with ``--only slack,electrical,clocks`` on runs 4 and 6. Power is
the flow's ``report_power`` at the default activity (no workload).

=================================  ==================  ==================
figure                             07ddcc7             run 6
=================================  ==================  ==================
setup WNS at SS, func              +152.7 ps           +160.0 ps
hold WNS at FF, func               +14.8 ps            +14.1 ps
hold WNS at FF, shift              +14.8 ps            +14.1 ps
hold buffers                       5,492               3,632
cells (band, no taps or fillers)   27,563              25,331
cell area                          3,807.9 um2         3,632.1 um2
power at SS, default activity      63.7 mW             63.3 mW
power at FF, default activity      74.4 mW             73.8 mW
global route, first route          16 edges, 16 trk    16 edges, 16 trk
global route, after its repairs    12 edges, 12 trk    9 edges, 9 trk
port skew (sign-off figure)        19.4 ps             40.4 ps
clock skew (sign-off figure)       36.7 ps             85.5 ps
clock arrival at memories, FF      mean 214.3 ps       mean 169.6 ps
=================================  ==================  ==================

Hold buffers by class, from ``hold_classes.tcl``. Skew is the clock arrival
at the capturing pin less that at the launching register's clock pin
(early, FF). Required is the required time after the capturing clock's early
arrival: the Liberty hold, 10 ps of uncertainty and the late derate of the
capturing clock path, less the common path credit.

=================================  =======  =======  ================  ========
class                              07ddcc7  run 6    skew mean, ps     required
=================================  =======  =======  ================  ========
queue write data                   433      142      -0.2 / -24.8      69 ps
queue address and enables          19       0        -3.0 / n/a        68 ps
bank write data                    789      0        -1.6 / n/a        78 ps
bank address and enables           14       0        +6.4 / n/a        84 ps
job and fill port data to flops    2,523    1,694    from the mean     n/a
band flop to flop                  1,266    1,361    +15.0 / +24.7     34 ps
scan hops, chains 16 and 17        372      389      +2.0 / +2.9       34 ps
tile pins                          1        2
other (scan enable, mid-path)      75       44
total                              5,492    3,632
=================================  =======  =======  ================  ========

The remaining queue write data buffers sit between the job input registers,
which moved with their gate, and the queue macros, 25 ps ahead of them.

Results on the released inputs
------------------------------

Commit b1fd742 gave the band's clock gates the test enable of the tiles and
commit 834e328 rebuilt the tile to its new port budgets, so the top took new
tile views. On those inputs the flow without any lead took 7,451 hold
buffers, 4,424 of them at the memories, whose clocks now came 10 to 25 ps
after their write registers. The change of run 6 did not carry over:

=====  ======================================================  =======  ==========
run    change, on the inputs of commit 19effbc                 hold     setup, SS
                                                               buffers  (flow)
=====  ======================================================  =======  ==========
A      no lead (the flow before this record)                   7,451    +127.7 ps
B      run 6 of 07ddcc7: memories 50 ps, port gates 20 ps      7,110    +35.4 ps
C      memories 50 ps at the sink, no port gates               8,260    +62.4 ps
D      port input gates 20 ps, memories 50 ps at the sink      7,696    +75.3 ps
E      run 6 on the new RTL with the tile views of 07ddcc7     3,926    +72.2 ps
F      memories 50 ps, buffer beside the feed's driver         6,390    +112.7 ps
G      memories 25 ps, buffer beside the feed's driver (kept)  4,795    +115.8 ps
=====  ======================================================  =======  ==========

Run E shows that the new tile views, not the band's RTL, undid run 6: the
tree that the builder balances against the tiles' clock pins came out
differently, and a memory's long feed wire hung on an upper tree net moved
every register below that net. In runs B to D the band's own flop to flop
paths took 5,200 to 6,100 buffers at a mean skew of about +100 ps, against
1,008 at +37 ps in run A. With the buffer beside the feed's driver (F) the
long wire hangs on the memory's own net and the registers' spread stayed
at 49 ps, but the routed lead came out at about 100 ps for an aim of 50, so
the cost moved to the registers that take the read data (flop class 4,538,
mean skew +72 ps). An aim of 25 ps (G) halved that.

=================================  ===========  ===========  ============
class                              run A        run G        skew mean,
                                                             A / G (ps)
=================================  ===========  ===========  ============
queue write data                   1,614        9            +25.5 / -55.4
queue address and enables          38           0            +17.5 / n/a
bank write data                    2,740        72           +9.5 / -29.2
bank address and enables           32           0            +3.8 / n/a
job and fill port data to flops    1,557        1,162        from the mean
band flop to flop and read data    1,008        3,151        +37.1 / +57.0
scan hops, chains 16 and 17        410          377          +3.0 / +2.0
tile pins and other                52           24
total                              7,451        4,795
=================================  ===========  ===========  ============

Run G was adopted at commit 7189797. The port budgets then gave ``scan_en``
and ``test_mode`` 800 ps (commit b1a54e8), the tile was rebuilt, and the top
on its views was chaotic again:

=====  ======================================================  =======  ==========
run    change, on the inputs of commit b1a54e8                 hold     setup, SS
                                                               buffers  (flow)
=====  ======================================================  =======  ==========
H      memories 25 ps, buffer beside the feed's driver         7,495    +163.1 ps
I      H, with hold repaired to 0 ps at global routing         7,568    +158.6 ps
J      no lead (the flow of commit 4debbfe)                    6,200    +110.1 ps
=====  ======================================================  =======  ==========

In run H the tree gave 3,021 hold buffers and global routing's two repairs
added 4,474, at 564 endpoints that its estimates showed failing by up to
116 ps at the segment register, which takes the memories' read data. Run I
shows that the margin is not the cause: with hold repaired only where the
global routes' estimates fail, global routing still added 4,537. The lead
that placement estimates give comes out two to four times larger with the
global routes' clock wires, and the read side pays for it.

So no lead stands: the flow is that of commit 4debbfe, and run J is the
layout that the sign-off record covers.

=================================  ===========  ===========  ============
class                              run H        run J        skew mean,
                                                             J (ps)
=================================  ===========  ===========  ============
queue write data                   1,068        1,719        +43.3
queue address and enables          60           42           +22.3
bank write data                    8            1,239        +15.0
bank address and enables           0            22           +12.6
job and fill port data to flops    2,018        1,488        from the mean
band flop to flop and read data    3,786        1,182        +51.7
scan hops, chains 16 and 17        389          393          +4.7
tile pins and other                166          115
total                              7,495        6,200
=================================  ===========  ===========  ============

The count moves by 1,000 to 3,000 between runs whose inputs differ only in
the tile's views, because the repair after global routing works from clock
arrivals that differ from extraction by tens of ps at the capturing pins, and
the classes trade places with the tree. A lead that holds up needs the
memories' clocks balanced against the global routes' estimates or after
detailed routing, which was not tried. The top stays at about four times
the plan's 1,500 hold buffers.

Cells by unit
-------------

Cells of the band (no taps, fillers or macros) by unit. Registers and clock
gates carry their unit's name; the rest of the logic and the repair buffers
count with the first named register or macro that they feed, so the bus to
the tiles counts with the crossbar. Hold buffers and the clock tree count
apart.

======================================  =========  =========  =========
unit                                    planned    07ddcc7    run 6
======================================  =========  =========  =========
crossbar selects and bus                5,000      10,186     10,185
band data registers                     3,500      in units   in units
job port, queue, dispatcher, credits    1,500      1,381      1,361
banks and fill staging                  1,500      3,658      3,442
result FIFOs and merge                  3,000      3,968      3,920
AHB-Lite, crossings, counters           2,000      2,167      2,077
port buffers                                       224        222
clock tree                                         487        492
hold buffers                            1,500      5,492      3,632
top total                               18,000     27,563     25,331
======================================  =========  =========  =========

The planned column is the plan's cell table.

What failed, and what was not checked
-------------------------------------

Run 4 fed each gate from the first net that reached its aim. It took 2,943
hold buffers but failed sign-off's port skew by 0.3 ps at SS
(``u_fill.input_data_q[116]`` at 313 ps against a mean of 376), since the fill
input gate's feed came 11 ps ahead of its aim at FF and the lead nearly
doubles at SS. Run 5, with a lead of 15 ps, took 3,983, and the job port's
buffers rose to 1,944. The count moves by several hundred between runs whose
clock arrivals differ by a few ps, because the repair after global routing
works from clock arrivals that differ from extraction by 30 to 48 ps at the
capturing pins.

The job port's gate sits at the west edge, 150 um from the nearest tree net
early enough, and the long wire to it was slower at extraction than in the
placement estimate. Its registers are captured at 252.4 ps on the late path
against the reference's 212.3 (270.6 against 215.4 before), about 15 ps after
the mean rather than 20 ps ahead, and the port data still take 1,694 buffers
at a median hold slack of 57.6 ps. Their slack beyond the 15 ps margin sums
to 16.2 ns over the 384 bits, 1,000 to 1,300 buffers at 12 to 16 ps each,
which the repair after global routing put in and extraction does not ask
for. That over-repair is not cured here.

220 hold buffers sit on 145 paths from the queue macros' read data into the
dispatch registers, where extraction reads at least 108.7 ps of hold slack
(134 ps median) and the queue's lead has taken 50 ps of it. We did not find
which stage's estimate put them in. Counted under band flop to flop, since a
macro clock pin launches them, they are why that class rose by 95.

The deliberate skew raises sign-off's clock skew figure from 36.7 to
85.5 ps, which no check limits. Flat timing with the tile's netlist, and the
routing, DRC, antenna, power and IR checks of sign-off were not run on run 6,
nor a whole sign-off. The memories' timing rests on their typical-only views,
so their figures are estimates.
