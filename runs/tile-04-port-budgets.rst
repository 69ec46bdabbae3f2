Tile 04: port budgets from the routed top
=========================================

The tile was signed off with its inputs arriving 700 ps after its mean clock
and its outputs required 800 ps before the next edge, the plan's first split.
At the top the band's beats reached the tile pins later than that, so the two
levels' sign-offs disagreed while flat timing passed.

``make tile-budgets`` (``scripts/tile_budgets.tcl``) now measures the split on
a routed top. It reads the top with its extracted parasitics and each tile as
its Liberty view, under the flow's SDC, and counts every pin from the tile's
mean register clock arrival: the clock pin's arrival at the top plus the
tile's own mean latency from its views' report. On the top signed off at
commit 3176578, with the tile views of commit 834e328:

=================================  ==============  ==============
tile pins                          band at SS      band at FF
=================================  ==============  ==============
``beat_data``                      410.9 to 890.3  56.6 to 237.6
other beat inputs, ``rst_n``       213.0 to 781.1  44.6 to 280.9
``scan_en``, ``test_mode``         451.0 to 664.2  25.6 to 154.2
outputs, the band's need after     36.9 to 686.6   -12.6 to 185.2
=================================  ==============  ==============

Figures are in ps. The other beat inputs are ``beat_valid``,
``beat_index`` and ``result_credit``.

The worst input was ``u_tile2/beat_data[20]`` (890.3 ps), the worst output
``u_tile7/node_done`` (686.6 ps), and at FF the band's hold check at
``u_tile1/result_data[38]`` asked for the output to stay 12.6 ps past the
tile's mean clock, which a minimum output delay of 0 did not promise.

The budgets became 950 ps for the inputs, 750 ps for ``scan_en`` and
``test_mode``, whose buffer trees inside the tile take about 410 ps, and
-25 to 800 ps for the outputs. The derivation is in the specification,
section Port budgets. With an input budget of 600 ps the check fails on
``u_tile0/beat_data[191]`` at 769.3 ps (``make tile-budgets-bad``).

The tile was then built again to the new budgets at commit 834e328.

===============================  ==============  ================
figure                           700/800 ps      950/750/-25..800
                                 (738cff5)       (834e328)
===============================  ==============  ================
synthesized cells                21,191          21,234
cell area                        4,245.9 um2     4,271.7 um2
hold buffers                     599             764
utilization                      61.5%           61.9%
setup at SS, sign-off            +34.0 ps        +42.9 ps
hold at FF, sign-off             +13.5 ps        +12.3 ps
die area                         7,331.5 um2     7,331.5 um2
===============================  ==============  ================

The second column comes from a sign-off run without the function checks
(bench, coverage, mutants and gatesim were left out, since the bench was
being changed at the time); every physical and timing check passed, and the
outline goal of 7,332 um2 too.
