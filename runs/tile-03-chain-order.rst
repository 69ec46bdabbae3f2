Tile 03: scan chain order and hold
==================================

The first routed tile stitched its two chains by location alone, with a hold
margin of 10 ps. Sign-off read +7.2 ps of hold at FF, the worst path a QN to
SI hop between two clock gate branches with 17 ps of skew. The tree's own
estimate had said +9.4 ps, so extraction reads about 3 ps less, and we raised
the hold margin to 15 ps.

That margin cost 4,019 hold buffers. 4,176 of the 6,184 hops crossed from
one gate branch to another, and 83% of those needed a buffer, against 1.3%
of the hops inside a branch. The chains now take the flops of one clock gate
together inside each column.

=============================  ===========  ==========
figure                         by location  by gate
=============================  ===========  ==========
hops between gate branches     4,176        127
hold buffers                   4,019        599
cell area                      4,497 um2    4,239 um2
extracted hold at FF           +11.5 ps     +13.6 ps
setup at SS                    +35.1 ps     +31.6 ps
=============================  ===========  ==========

Wire length rose 4%. The growth over the scan netlist was then measured at
5.8% against the 10% first assumed, so the outline shrank to 69.984 x 104.760
um, 61.5% final utilization against the 62% target (commit da38052).
