Top 06: the residual global-route overflow
==========================================

Earlier runs recorded 9 to 16 tracks of overflow at the top's global route,
read as 9 to 16 tracks over on single gcell edges. The router's own summary
lines say otherwise. For commit 07ddcc7, rebuilt in a build folder of our
own, the first route left 16 gcell edges over the adjusted capacity by 16
tracks in all, and the state after the repairs at global routing, which
detailed routing starts from, 12 edges by 12 tracks, each edge with free
tracks. The flow keeps the first route's table in ``grt_congestion.rpt``.

Each edge is over by one track (the first route's congestion report lists 14
edges, two of them over by two), against the capacity less the 10% layer
adjustment. Detailed routing reported no counted violations.

The map at those edges
----------------------

``flow/begonia_csc/crowded_edges.tcl`` (``make top-crowded-edges``) reads the
router's congestion report of the last incremental route
(``congestion_post_long_wires.rpt``) on ``5_1_grt.odb``, and counts the nets
across each listed edge by the layer of their route guide there and by what
they connect. Gcells are 0.57 um square.
The twelve edges of 07ddcc7:

==============================  ==========  ========  ==================================
place (um)                      direction   cap/use   nets by layer and source
==============================  ==========  ========  ==================================
queue channel south mouth,      vertical    10-24/+1  M3, M5: queue pins 6-18, hold
x 6.5-12.8, y 140.2-141.4                             nets 5-9, of 11-25 nets
over a queue macro,             horizontal  1/2       M6: queue pins 2
x 14.8, y 144.5
bank channel south mouth,       vertical    10/11     M5: bank pins 8, band 3
x 88.1, y 127.7
south strip,                    horizontal  18-28/+1  M2, M4, M6 about evenly: band
x 136.8-137.4, y 109-118                              12-19, tile pins 2-11
south strip, x 193.2, y 114.3   horizontal  21/21     M2, M4, M6: band 19
==============================  ==========  ========  ==================================

Summed over the twelve edges, the demand is M2 49 nets (band 30, tile 17),
M3 44 (queue 26, band 17), M4 54 (band 39, tile 14), M5 49 (queue 22,
band 18, bank 8) and M6 41 (band 31, tile 8). Of these, 25 nets at the queue
mouth and 3 in the south strip were hold buffer nets, at the queue mouth from
the job data chains to the input register in the queue channel.

So there are two sources. At the channel mouths the macros' M4 pin nets leave
the channel vertically on M3 and M5, through gcells that straddle the macros'
edges (the RAMs' south edge at y 127.44 lies inside the gcell row 127.11 to
127.68, the queue macros' at 140.40 inside 140.22 to 140.79), so the macros'
M1 to M4 obstructions take part of those gcells' capacity. At the queue mouth
the job data hold chains add to them. In the south strip just west of the
centre channel the band's and the west tiles' horizontal wires funnel
towards the crossbar on M2, M4 and M6.

Attempts
--------

First, the hold buffer change of Top 05 (run 6), aimed at the hold chains in
the queue and bank channels. Second, on top of it, soft placement blockages
4.32 um deep outside both ends of every memory channel (run 7), aimed at the
mouths' own cells.

=====================================  ===========  ===========  ===========
figure                                 07ddcc7      run 6        run 7
=====================================  ===========  ===========  ===========
first route, edges over                16           16           29
after the repairs, edges over          12           9            3
of them at channel mouths              5            5            0
hold buffers                           5,492        3,632        6,251
clk latency at SS, mean (flow)         417.3 ps     410.8 ps     510.1 ps
hold at FF (flow's report)             +14.8 ps     +14.0 ps     +8.9 ps
=====================================  ===========  ===========  ===========

Run 6 left two edges at the queue channel's south end one track over (M3
and M5, 7 hold nets of 24 at each), three edges at a bank channel's south
end, three in the south strip at x 136.8 and one on M6 over a bank. A neighbouring run with
a different feed for one clock gate (run 4 of Top 05) ended at one edge, a
bank mouth at x 199.8, so the count moves by several edges between runs of
the same kind.

Run 7 cleared every mouth, and three edges remained, two in the south strip
at x 141.4 and one on M6 over a bank. But the blockages moved the placement,
and the clock tree built on it came out 100 ps later at SS, with 6,251 hold
buffers and 8.9 ps of flow hold at FF. We dropped it; the layout of run 6
stands.

The overflow stays. Its best figure is one edge over by one track (run 4),
and 9 edges by one track in the layout that stands (run 6), each against the
10% reserve and with free tracks. Its causes are the channel mouths' vertical
demand on M3 and M5 through gcells that straddle the macro edges, and the
horizontal funnel in the south strip west of the centre. Routing, DRC and
antenna checks of sign-off were not run on runs 6 or 7.

The layout that stands
----------------------

The layout that the sign-off record covers (Top 05, run J, no memory clock
lead, on the tile views of commit b1a54e8) starts global routing with 47
edges over by one track each and ends it with 39 edges over by 40 tracks in
all (one edge by two), each with free tracks.
``make top-crowded-edges`` lists them by place:

====================================  ======  =====================================
place (um)                            edges   nets by layer and source
====================================  ======  =====================================
south strip, x 182 to 201,            17      M2, M4 and M6, band wires
y 105 to 127                                  funnelling to the centre channel
south mouths of the bank channels,    14      M3 and M5, bank pin nets and band
y 127.4 to 128.3                              wires
queue channel mouth, y 140            5       M3 and M5, queue pin nets, hold nets
north strip and west edge             3       band wires
====================================  ======  =====================================

Summed over the edges the demand is M2 376 nets, M3 104, M4 324, M5 358 and
M6 250, most of them band wires (998), then bank (184) and queue (106) pin
nets and hold buffer nets (68). Both causes found on 07ddcc7 are back: the
channel mouths, where the macros' M4 pin nets leave on M3 and M5 through
gcells that straddle the macro edges, and the horizontal funnel of the
band's wires towards the centre channel. The figure moves between runs with
the placement of the hold chains (16 edges in run G, 9 in run 6, 1 in run 4
of Top 05). The overflow stays listed with this figure and cause. Detailed
routing starts from this state, and the sign-off routing check is the judge.
