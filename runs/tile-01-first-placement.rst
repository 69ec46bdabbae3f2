Tile 01: first placements at two contexts
=========================================

We took the two-context tile through synthesis, floorplan, scan swap and
global placement at 1.25 ns with OCV derates and uncertainty in, four times
while the flow settled (build folder ``build/flow-tile``).

====================================================  ===========  ==============  ======  ========
run                                                   synth cells  die (um)        placed  SS WNS
====================================================  ===========  ==============  ======  ========
1, first run                                          19,491       67.39 x 100.98  56.8%   +20.4 ps
2, synthesis effort high, M5 straps at 1.35 um        19,437       66.96 x 100.44  57.5%   +20.6 ps
3, synthesis late derate 1.10                         19,484       66.96 x 100.44  57.2%   +30.2 ps
4, slab extent a stage ahead, placement density 0.60  19,474       67.82 x 101.52  57.2%   +34.4 ps
====================================================  ===========  ==============  ======  ========

TNS was 0 in every run. The worst paths ran through the projection
multiplier's partial products and the loop's slab test. Forming the
children's slab extents in the halving stage (run 4) and a placement density
near the placed utilization (0.60 in place of 0.66, which gave +20.7 ps on the
same netlist) gave the most.

Not run: clock tree, routing, sign-off.
