Top 03: the bus wires after global routing
==========================================

The first routed top met setup at the tree but read -47.1 ps at global
route. The worst paths ran from the segment register along the broadcast
bus to the far tile ports, where global routing had detoured long bus wires
that the placement estimate had taken as straight.

We cut the bus wires to at most 100 um with repeaters, at placement and again
after global routing, and repaired setup and hold once more there. The
memories' clock buffers are fed one level above the nearest leaf of the
ungated tree.

======================  ==========  ==========
figure                  before      after
======================  ==========  ==========
global-route setup SS   -47.1 ps    +95.2 ps
extracted setup SS      +74.9 ps    +147.7 ps
extracted hold FF       +11.5 ps    +13.3 ps
detailed route          clean       clean
======================  ==========  ==========

A later run kept signals off M7 over the band with routing blockages between
its supply shapes, which took M7 wire pieces in the band from 9,557 to 13
(+136.0 ps, +14.8 ps, commit 8240ec2).

Global routing of the top never reached zero overflow. With a layer
adjustment of 0.10, 9 to 16 tracks stay over on single gcell edges at macro
edges and channel mouths, each edge with free tracks on another layer, and
detailed routing is clean (sign-off ``routing`` passes). Taller strips (23.76
and 25.92 um gave 386 and 212 edges at an adjustment of 0.15), a wider queue
channel, a lower channel density and more iterations did not clear this
last overflow. The top took 5,492 hold buffers against the 1,500 that the
plan's cell table allowed, most on flop inputs and RAM write data.
