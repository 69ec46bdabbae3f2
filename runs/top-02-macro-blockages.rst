Top 02: blockages around the fixed macros
=========================================

With the tile's routed views the top first read -98 ps of setup at global
route. The worst paths ran from the bank read registers into the segment
register and across the band, with cells pushed far from their loads. The
layout picture showed the macro step's soft blockages, up to 16 um around
every fixed macro, covering the bus strips, so the placer could not put the
crossbar where its wires run.

Removing those blockages (the memories keep their halos and a 45% density
limit in their pin channels) gave:

======================  ==========  ==========
figure                  before      after
======================  ==========  ==========
setup at placement      n/a         +122.7 ps
setup at global route   -98 ps      +96.9 ps
overflow                0           0
hold at FF (ideal)      n/a         -8.3 ps into the queue macros
======================  ==========  ==========

Die 314.93 x 343.44 um, 13,021 cells after synthesis and 19,113 after
placement, 0.7% of the die above 100% of routable capacity (peak 112%).
Build folder ``build/flow-top/final``. A placement region for the control
block put 2.6% of the die over capacity and was dropped.
