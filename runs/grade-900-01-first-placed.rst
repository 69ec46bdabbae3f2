900 MHz grade, first placed timing
==================================

Both levels of the 900 MHz grade were built with release 1.2's flow
settings at a compute period of 1,111 ps, with scan flops and chains, the
RTL's clock gates, 5% OCV and the setup and hold uncertainties all in: the
tile to its views (``make tile-final tile-views GRADE=900``), then the top on
those views (``make top-final GRADE=900``). Timing met closely enough at
global route to start detailed routing, so the figures also give the routed
layouts. Every figure is the flow's own stage report, or ``make
tile-classes`` and ``make top-classes`` on the stage's database, at SS in
``func`` unless it says otherwise.

Run 1 (commit 78ce346) let the tile's outline script size the die from the
grade's synthesis, whose netlist is larger (3,626.5 um2), as it does at
800 MHz. The tile came out 70.416 x 105.840 um and the top's die 311.472 um
wide, so the macro positions moved too, and sign-off's goals check failed
the tile (``die_area_um2: 7452.8 (at most 7332)``). The grade keeps release
1.2's outline, so run 2 (commit 38b45bb) holds it by a floorplan script of
the grade's own (``flow/csc_tile/held_outline.tcl``). Run 2 gives the
figures below; run 1's are kept at the end.

Stages, run 2
-------------

======  ======  ========  ========  =========  =====  ==========  =================
level   stage   WNS (ps)  TNS (ps)  hold FF    SLVT   cell area   overflow
                                    (ps)              (um2)
======  ======  ========  ========  =========  =====  ==========  =================
tile    place   +22.0     0         n/a        11.9%  4,214.1     n/a
tile    cts     +19.6     0         -14.5      11.6%  4,244.4     n/a
tile    grt     +19.8     0         +0.8       11.2%  4,250.3     0
tile    final   +17.7     0         +9.8       10.8%  4,283.2     n/a
top     place   +126.4    0         n/a        n/a    3,121.8     n/a
top     cts     +79.3     0         -10.6      6.5%   3,290.6     n/a
top     grt     +22.5     0         -2.6       7.2%   3,398.8     15 edges, 1 track
                                                                  each, free tracks
top     final   +18.2     0         +9.1       6.9%   3,462.0     n/a
======  ======  ========  ========  =========  =====  ==========  =================

Hold after the tree is repaired only below -20 ps (the flow's stage margins),
so the tree's -14.5 and -10.6 ps are what the global route and ECO repairs
then close. The tile's die is 69.984 x 104.760 um, as released, with 24,104
cells (707 hold buffers) at 62.0% utilization (limit 65%; release 1.2:
61.3%). The top's die is 309.744 x 339.120 um, as released, with 23,643
cells, 1,251 of them hold buffers (release 1.2: 1,441). The top's global
route ends with 15 gcell edges over their adjusted capacity by one track
each, every one with free tracks (``GRT-9010``), against 23 on release 1.1's
top; the tile's has none.

By path class
-------------

Worst setup slack at global route, against the 800 MHz grade's global route
from a clean build (the tile of release 1.2 and the top of release 1.1,
which release 1.2 patched), and after routing. Each endpoint counts once, in
the class of its worst path. No class has negative slack in run 2, so every
TNS is 0.

=============================  ===========  ===========  ============
tile class                     800 MHz grt  900 MHz grt  900 MHz
                                                         routed
=============================  ===========  ===========  ============
loop slab test                 +21.0        +19.8        +19.0
loop halving                   +21.7        +20.8        +17.7
projection multipliers         +26.0        +26.4        +29.8
interpolation multipliers      +37.8        +27.6        +35.0
root slab and front end        +29.2        +29.7        +29.5
input ports to registers       +77.9        +61.5        +32.8
loop stack and contexts        +110.9       +95.0        +87.1
registers to output ports      +165.1       +185.4       +110.1
=============================  ===========  ===========  ============

=================================  ===========  ===========  ============
top class                          800 MHz grt  900 MHz grt  900 MHz
                                                             routed
=================================  ===========  ===========  ============
dispatch and crossbar selects      +120.1       +22.5        +102.0
bank and queue macros              +84.7        +90.2        +133.2
crossbar beats into the tiles      +97.5        +91.8        +75.7
result merge and result ports      +164.1       +103.3       +121.3
fill inputs                        +138.5       +106.8       +68.9
job inputs                         +143.1       +126.5       +19.2
AHB-Lite, counters and crossings   +154.6       +177.9       +186.1
AHB-Lite ports                     +370.6       +314.0       +311.8
crossings between clk and hclk     +692.8       +878.0       +878.3
=================================  ===========  ===========  ============

The tile loses little. Its synthesis and repairs now aim at 1,111 ps, which
took the routed tile's SLVT share from 7.6% to 10.8% and its cell area from
4,232.1 to 4,283.2 um2 (1.2%), and every class keeps about 18 ps or more.
The worst paths are the loop's slab test after halving and the halving
itself, then the projection and interpolation multipliers, whose adders are
ripple chains of full adders. The tile's worst path at global route:

.. code-block:: text

   Startpoint: u_subdivide.half_point_q[1][47]$_DFF_P_
   Endpoint: u_subdivide.test_t_left_q[15]$_DFF_P_
                         213.6  213.6   clock network delay (propagated)
          5.0   63.1   76.1  289.7 ^ u_subdivide.half_point_q[1][47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   ... (23 cells: the slab test's compares, then three full adders)
          0.8   18.6   23.0 1199.4 ^ _26899_/Y (AO32x1_ASAP7_75t_SL)
                                19.8   slack (MET)

At the top the tightest class at global route is the bank read data into
the crossbar's segment register, +22.5 ps, where the bank select's register
fans out to 42 loads through a chain of inverters before the segment
multiplexer:

.. code-block:: text

   Startpoint: u_banks.read_bank_q[1]$_DFFE_PP_
   Endpoint: u_crossbar.segment_q[362]$_DFF_P_
                         457.7  457.7   clock network delay (propagated)
     22   17.1   49.2   67.6  525.4 v u_banks.read_bank_q[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
      6   22.9  182.7   92.1  617.5 ^ _20369_/Y (INVx2_ASAP7_75t_R)
     42   30.5  124.1  103.6  942.7 v rebuffer6214/Y (INVx4_ASAP7_75t_R)
      1   19.5  158.5  109.7 1230.2 ^ load_slew15000/Y (BUFx2_ASAP7_75t_R)
      1    2.0   35.5  103.5 1461.1 v remap13291/Y (AO221x1_ASAP7_75t_R)
                         399.0 1510.0   clock network delay (propagated)
                         -23.3 1484.0   library setup time
                                22.5   slack (MET)

After the ECO stage's repair on extracted wires that class has 102 ps, and
the tightest is the job inputs, +19.2 ps from ``job_valid`` to the enable
of the job port's input clock gate, inside the 444 ps input budget.

Flat timing and tile budgets, run 2
-----------------------------------

The routed tile and top were extracted by ``make signoff GRADE=900`` and
the top's sign-off run (below), and ``make flat-timing tile-budgets
GRADE=900`` read those, every tile linked as its routed netlist:

.. code-block:: text

   FLAT func SS setup_wns_ns 0.0241     FLAT func FF setup_wns_ns 0.2649
   FLAT func SS hold_wns_ns 0.0198      FLAT func FF hold_wns_ns -0.0015
   FLAT func SS PASS                    FLAT func FF FAIL (1 problems)
   FLAT shift SS PASS                   FLAT shift FF FAIL (1 problems)
   Startpoint: scan_in[16] (input port clocked by clk)
   Endpoint: u_job_port.in_data[67]$_DFF_P_
     56.6  306.2 v hold13989/Y (HB2xp67_ASAP7_75t_R)
      7.4  307.8   library hold time
            -1.5   slack (VIOLATED)

   BUDGET SS input_worst_ps 782.8 at u_tile4/beat_data[148]
   BUDGET SS test_input_worst_ps 643.9 at u_tile3/test_mode
   BUDGET SS output_worst_ps 619.1 at u_tile7/result_valid
   BUDGET SS PASS
   BUDGET FF input_worst_ps 50.2 at u_tile6/beat_valid
   BUDGET FF output_worst_ps 2.5 at u_tile1/result_data[36]
   BUDGET FF PASS

Flat timing misses hold at FF by 1.5 ps on one path, in both modes: from
the top's own scan input of chain 16 to the first flop of that chain in the
job port. The top times it by the views with +5.6 ps. Flat timing counts
the input's delay from the mean clock arrival over the tiles' registers
too, which comes earlier than over the top's own, and the ECO stage pads
only the job, fill and result-ready inputs for that (integration notes and
README, known weaknesses), not the scan inputs. Every tile pin lies inside
the grade's first budgets (inputs 811 ps, ``scan_en`` and ``test_mode``
661 ps, outputs -25 to 661 ps) at both corners, with 28 ps to spare on the
beats at SS.

Sign-off, run 2
---------------

``make signoff GRADE=900`` built nothing new and ran the sign-off command
on ``csc_tile_900``; it stopped there, so the top's run followed by hand
(``signoff run signoff/begonia_csc_900.toml``). Neither is a recorded or
release run.

.. code-block:: text

   SIGNOFF FAIL csc_tile_900 (not signed off): 27 passed; failed: record
           error run: runs/signoff.csv has no row for csc_tile_900: run once with --record, and commit it
   figures: die_area_um2=7331.5 cell_area_um2=4283.2 power_mw=4.8648 period_ns=1.111
            setup_slack_ns=0.024148 hold_slack_ns=0.009749 (ir 0.059%, utilisation 62.0%)

   SIGNOFF FAIL begonia_csc_900 (not signed off): 29 passed; failed: levels, record
           fail csc_tile: build/signoff/csc_tile_900/report.json says FAIL
   figures: power_mw=149.23 setup_slack_ns=0.035881 hold_slack_ns=0.005561
            ir drop/VDD 2.3067 % (at most 2.6), drc, lvs, equiv, crossings, mutants pass

Every check that judges the design passes at both levels: slack, clocks,
electrical, DRC, LVS, equivalence, crossings, IR drop (0.06% tile, 2.31%
top), the power goal (149.2 mW against 165.7 mW) and the mutants (the top's
survivors are release 1.2's four). The record check fails because the grade
has no recorded run yet, and the top's levels check fails because the
tile's run does. Both are the closure's release runs.

Causes and fixes proposed for the closure
-----------------------------------------

- Hold at the top's scan inputs (flat timing -1.5 ps at FF). The ECO
  stage's input padding (``TOP_PADDED_INPUTS``) covers the job, fill and
  result-ready inputs; the grade's settings should add the top's own chain
  inputs, ``scan_in[16]`` and ``scan_in[17]``, which flat timing counts from
  the same mean arrival.
- Tile budgets. They hold on this top with 28 ps (beats) and 17 ps
  (``test_mode``) to spare at SS. Derive them again from the closed top, as
  the 800 MHz budgets were, before the tile is frozen for the grade.
- Bank read data into the crossbar's segment register (+22.5 ps at global
  route, +102 ps routed). The bank select register drives 42 loads through
  an inverter chain; a copy of the select register for each half of the
  segment register, or SLVT on the select tree (the top uses 6.9% of its
  25%), would give the estimate room.
- Job inputs (+19.2 ps routed) and the job queue's read path (-28.4 ps in
  run 1, +90.2 ps in run 2). Both depend on where placement puts the logic
  beside the west pins and between the queue's columns; a region for the
  grant's logic and one clock branch for the four queue macros would make
  them steady. An RTL change (the grant's tests from a registered copy of
  the head's fields) only with a failing report as the reason.
- Tile multipliers and loop (+17.7 to +35 ps routed): no change needed for
  setup. The interpolation and projection adders are ripple chains, so a
  carry-lookahead adder map is the first lever if the tile loses margin.

Run 1 (outline grown)
---------------------

With the die 1.7 um wider, run 1's top missed at global route on one class,
the job queue's read data into the read address and enable of the queue's
macros (-28.4 ps, TNS -64.1 ps, five endpoints). The head job's segment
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

The routed top met at +14.5 ps, and run 2's placement gives the class
+90.2 ps, so the class is sensitive to where the queue's logic lands. Run 1's
tile was at +19.3 ps at global route and +23.3 ps routed, with flat timing
passing, tile budgets missed at SS by up to 18.6 ps on six beat pins and
18.2 ps on three ``scan_en`` pins, and sign-off slack of +30.0 ps (tile) and
+22.5 ps (top).

.. image:: layout-begonia_csc_900.png
   :width: 480
   :alt: the routed 900 MHz top of run 2: eight tiles around the band, as at 800 MHz
