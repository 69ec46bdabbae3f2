Top 01: width of the bus strips
===============================

The RAMs block M1 to M4, so the broadcast bus and the port selects run in
the strips between the RAM row and the tile rows. We placed the top with a
provisional tile outline and swept the strip height, judging each run by
global route (build folders ``build/flow-top/strip*``).

==============  ============================
strip (um)      gcell edges short of tracks
==============  ============================
12.96           737
17.28           9
19.44           0
21.6            0
==============  ============================

We took 21.6 um, which leaves room for the clock tree and repair buffers, so
the band is 127.44 um high in place of about 110 and the die is about 3%
taller. This settles design review DR-10 by measurement.
