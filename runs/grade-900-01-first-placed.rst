900 MHz grade, first placed timing
==================================

Both levels of the 900 MHz grade were built from commit 78ce346 (the grade's
files; later commits change no input of a 900 MHz stage) with release 1.2's
flow settings, at a compute period of 1,111 ps: scan flops and chains, the
RTL's clock gates, 5% OCV and the setup and hold uncertainties all in. The
tile ran to its views (``make tile-final tile-views GRADE=900``, 2 min), and
the top, on those views, to its routed layout (``make top-final GRADE=900``).
Timing met closely enough at global route to start detailed routing, so the
figures below also give the routed layouts. Every figure is the flow's own
stage report, or ``make tile-classes`` and ``make top-classes`` on the
stage's database, at SS in ``func`` unless it says otherwise.

The routed tile and top were then extracted by sign-off (``signoff run
signoff/csc_tile_900.toml --only parasitics`` and the same at the top, each
with its own ``--out``), and ``make flat-timing tile-budgets GRADE=900`` read
those. Sign-off's slack, clocks and electrical checks were then run on both
routed layouts (``--only slack,clocks,electrical``), and all passed:

.. code-block:: text

   csc_tile_900     PASS slack 30 of 30, clocks 10 of 10, electrical 13 of 13
                    figures: period_ns=1.111 setup_slack_ns=0.029984 hold_slack_ns=0.010415
   begonia_csc_900  PASS slack 42 of 42, clocks 16 of 16, electrical 13 of 13
                    figures: period_ns=1.111 setup_slack_ns=0.022535 hold_slack_ns=0.004456

No other sign-off check was run on these layouts.

Stages
------

======  ======  ========  ========  =========  =====  ==========  ============
level   stage   WNS (ps)  TNS (ps)  hold FF    SLVT   cell area   overflow
                                    (ps)              (um2)
======  ======  ========  ========  =========  =====  ==========  ============
tile    place   +24.9     0         n/a        11.9%  4,216.1     n/a
tile    cts     +22.5     0         -12.5      11.2%  4,255.9     n/a
tile    grt     +19.3     0         +0.4       11.0%  4,264.8     0
tile    final   +23.3     0         +10.5      10.7%  4,289.3     n/a
top     place   +116.1    0         n/a        n/a    3,128.6     n/a
top     cts     +83.5     0         -9.2       4.9%   3,239.3     n/a
top     grt     -28.4     -64.1     -3.2       4.9%   3,343.1     2 edges
top     final   +14.5     0         +10.1      4.8%   3,377.7     n/a
======  ======  ========  ========  =========  =====  ==========  ============

Hold after the tree is repaired only below -20 ps (the flow's stage margins),
so the tree's -12.5 and -9.2 ps are what the global route and ECO repairs
then close. The tile's utilization is 61.1% at the end (limit 65%), with
24,098 cells (605 hold buffers); the top has 23,080 cells, 779 of them hold
buffers (release 1.2: 1,441). The top's global route ends with 2 gcell
edges over their adjusted capacity by 2 tracks, each with free tracks
(``GRT-9010``), against 23 on release 1.1's top; the tile's has none.

By path class
-------------

Worst setup slack and TNS at global route, against the 800 MHz grade's
global route from a clean build of the same commit (the tile of release 1.2
and the top of release 1.1, which release 1.2 patched). Each endpoint counts
once, in the class of its worst path.

=============================  ===============  ===============
tile class                     800 MHz (ps)     900 MHz (ps)
=============================  ===============  ===============
interpolation multipliers      +37.8            +19.3
loop slab test                 +21.0            +19.7
projection multipliers         +26.0            +20.2
loop halving                   +21.7            +21.1
root slab and front end        +29.2            +22.6
input ports to registers       +77.9            +62.5
loop stack and contexts        +110.9           +111.4
registers to output ports      +165.1           +197.6
=============================  ===============  ===============

=================================  ===============  =====================
top class                          800 MHz (ps)     900 MHz (ps)
=================================  ===============  =====================
bank and queue macros              +84.7            -28.4 (TNS -64.1, 5
                                                    endpoints)
dispatch and crossbar selects      +120.1           +18.9
crossbar beats into the tiles      +97.5            +22.3
job inputs                         +143.1           +60.8
fill inputs                        +138.5           +86.5
result merge and result ports      +164.1           +94.0
AHB-Lite, counters and crossings   +154.6           +131.2
AHB-Lite ports                     +370.6           +299.5
crossings between clk and hclk     +692.8           +711.8
=================================  ===============  =====================

The tile loses little. Its synthesis and repairs now aim at 1,111 ps, which
took the routed tile's SLVT share from 7.6% to 10.7% and its cell area from
4,232.1 to 4,289.3 um2 (1.4%), and every class keeps about 20 ps. The worst paths are the interpolation
multipliers' ripple carry chains (17 full adders in a row into
``u_interpolate.low_q``), the loop's slab test after halving, and the
projection multipliers.

At the top one class fails at global route: the job queue's read data into
the read address and enable of the queue's macros. The head job's segment
address decides the dispatcher's grant, and the grant selects the queue's
next read address and enable:

.. code-block:: text

   Startpoint: u_queue.u_rf0.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue.u_rf2.u_macro (rising edge-triggered flip-flop clocked by clk)
                         343.7  343.7   clock network delay (propagated)
         18.4   14.9  239.8  583.5 v u_queue.u_rf0.u_macro/rdata_out[9] (fakeregfile_64x64)
         17.2   42.1   52.5  636.0 v max_length13746/Y (BUFx6f_ASAP7_75t_R)
   ...
         13.4  115.5   60.9 1165.3 ^ _18752_/Y (NAND2x2_ASAP7_75t_R)
         24.4  162.4   94.4 1259.7 ^ max_length11553/Y (BUFx2_ASAP7_75t_L)
         18.1  121.4  106.4 1366.1 ^ max_length14559/Y (BUFx2_ASAP7_75t_L)
                94.7   13.8 1379.9 ^ u_queue.u_rf2.u_macro/ren_in (fakeregfile_64x64)
                       304.0 1415.0   clock network delay (propagated)
                       -40.0 1375.0   clock uncertainty
                        26.5 1401.5   clock reconvergence pessimism
                       -50.0 1351.5   library setup time
                             -28.4   slack (VIOLATED)

The macro's clock-to-output (240 ps with the 10% derate of its typical-only
view) and its 50 ps setup take a quarter of the period, the two long-wire
buffer pairs 420 ps, and the receiving macro is clocked 40 ps before the
sending one. The ECO stage's repair on extracted wires closed it (+14.5 ps
at the end, now into ``raddr_in``), so the routed top meets setup, but with
the smallest margin of any class.

Flat timing and tile budgets
----------------------------

``make flat-timing GRADE=900`` on sign-off's extraction of the routed
layouts, every tile linked as its routed netlist:

.. code-block:: text

   FLAT func SS setup_wns_ns 0.0225       FLAT func FF setup_wns_ns 0.2767
   FLAT func SS hold_wns_ns 0.0282        FLAT func FF hold_wns_ns 0.0045
   FLAT func SS boundary_into_setup_ns 0.0826
   FLAT func SS boundary_out_of_setup_ns 0.2285
   FLAT func SS PASS                      FLAT func FF PASS
   FLAT shift SS PASS                     FLAT shift FF PASS

``make tile-budgets GRADE=900`` against the grade's first budgets (inputs 0
to 811 ps, ``scan_en`` and ``test_mode`` 0 to 661 ps, outputs -25 to
661 ps) fails at SS on nine pins, and passes at FF:

.. code-block:: text

   BUDGET SS MISS u_tile0/beat_data[23] 829.6 ps against 811
   BUDGET SS MISS u_tile4/beat_data[26] 820.1 ps against 811
   ... (six beat pins of u_tile0, u_tile3 and u_tile4)
   BUDGET SS MISS u_tile5/scan_en 679.2 ps against 661
   ... (three scan_en pins)
   BUDGET SS output_worst_ps 602.5 at u_tile7/result_valid
   BUDGET FF input_worst_ps 40.6 at u_tile1/beat_valid
   BUDGET FF output_worst_ps 11.4 at u_tile1/result_data[31]
   BUDGET FF PASS

Flat timing passes with 82.6 ps to spare into the tiles, so the split of
the period between band and tile, not the path, is what misses: the band's
beats take up to 830 ps where the first budget left 811, while the tile
needs less than the 260 ps that the budget keeps for it.

Causes and fixes proposed for the closure
-----------------------------------------

- Queue read data into the next read (top, -28.4 ps at global route,
  +14.5 ps routed). The grant rides on the head macro's read data and runs
  from the queue's west column to the dispatcher and back to its east
  column. We propose to clock the
  four queue macros from one branch (the receiving macro is 40 ps early
  now), give the cone SLVT (the top uses 4.8% of its 25%), and keep the
  grant's logic between the queue and the dispatcher with a region; an RTL
  change (the grant's bank and credit tests from a registered copy of the
  head's fields) only if those do not close it, with this report as the
  reason.
- Crossbar beats into the tiles (+22.3 ps at global route, +59.4 ps routed,
  budget missed by up to 18.6 ps). Derive the tile's budgets again from
  this top, as the 800 MHz budgets were: about 835 ps for the beat inputs
  and 685 ps for ``scan_en`` and ``test_mode``, leaving the tile 236 ps
  behind an input, which its slowest beat pin needs less of.
- Dispatch and crossbar selects (+18.9 ps at global route, +34.7 ps
  routed): the bank read data into the segment register. SLVT on the
  select cones and a bounded skew on the dispatch register's gate branch.
- Tile multipliers and loop (+19 to +24 ps): no change needed for setup;
  the interpolation adders are ripple chains, so an adder map with carry
  lookahead is the first lever if the routed tile loses margin at
  sign-off.
- Hold: flat timing at FF leaves 4.5 ps (release 1.2: 6.6 ps), and the
  top's hold buffers fell from 1,441 to 779. Hold stays on the watch list
  for the full sign-off.

Not run
-------

Sign-off's power, IR, DRC, LVS, equivalence, levels and the remaining
layout checks were not run on these layouts, so the workload power against
the 165.7 mW goal and the drop are open. Hold at the top is +4.5 ps at
sign-off (FF), against +7.4 ps in release 1.2. The layouts are first runs, not
candidates: the budget misses above fail ``make tile-budgets``.

.. image:: layout-begonia_csc_900.png
   :width: 480
   :alt: the routed 900 MHz top: eight tiles around the band, as at 800 MHz
