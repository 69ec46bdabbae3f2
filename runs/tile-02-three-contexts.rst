Tile 02: three contexts at placement
====================================

With three contexts the outline grew to 71.28 x 106.92 um (57.3% placed,
61.4% predicted final). Before repair at placement 12 endpoints failed::

    u_project.point_q  from  u_project.high_q   -39.1 ps   TNS -131.6 ps

The adders of the projection's high partial product sat on long wires after
global placement. Setup repair at placement (``flow/csc_tile/place_repair.tcl``)
sized and buffered them for 0.1% of area.

==================  ===========  ===========
figure              before       after
==================  ===========  ===========
SS setup WNS        -39.1 ps     +40.5 ps
SS TNS              -131.6 ps    0
FF setup WNS        n/a          +315.2 ps
flavors             n/a          LVT 14.2%, RVT 74.5%, SLVT 11.3%
==================  ===========  ===========

Build folder ``build/flow-tile``. The router's own grid analysis at SS with
default activity read 1.57% (VDD) and 1.69% (VSS) of drop against the tile's
0.4% share, which sign-off judges later at the workload's power.
