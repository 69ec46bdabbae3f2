Release 1.7, 02: the tiles' test enables
========================================

The first release run of the full-layout tops (commit 79011fe, a clean
checkout) signed off ``csc_tile`` and ``begonia_csc`` (SIGNOFF PASS, 28 and
30 checks) and passed every 800 MHz own check but the tile port budgets
(``make tile-budgets``), and ``make signoff`` stopped there:

.. code-block:: text

   BUDGET SS MISS u_tile0/scan_en 836.9 ps against 800
   BUDGET SS MISS u_tile3/scan_en 809.2 ps against 800
   BUDGET SS MISS u_tile4/scan_en 826.9 ps against 800
   BUDGET SS MISS u_tile7/scan_en 823.7 ps against 800
   BUDGET SS range test_input,scan_en 733.9 to 836.9 ps over 8 pins
   BUDGET SS FAIL (1 problems)

The same layouts' 900 MHz top had ``scan_en`` at ``u_tile0`` 714.3 ps after
the tile's reference, against 661 ps. Sign-off passed, since the tiles'
Liberty views time ``scan_en`` with their own short internal paths (slack
+55 ps at 800 MHz); the budget is the one that the tiles were closed to.

Cause
-----

The port's buffer tree for ``scan_en`` drives the band's 4,775 scan flops
and the eight tiles' pins together. On the path to ``u_tile0`` the last
three stages drove 13, 23 and 14 flop pins, at slews of 88 to 147 ps:

.. code-block:: text

    13   25.2  135.9   67.7 1015.6 ^ rebuffer6142/Y (INVx3_ASAP7_75t_R)
    23   27.6  147.0  117.2 1132.8 ^ load_slew10246/Y (BUFx3_ASAP7_75t_R)
    14   30.2   87.7   90.6 1223.4 ^ rebuffer6371/Y (BUFx6f_ASAP7_75t_R)
                98.1   16.6 1240.0 ^ u_tile0/scan_en (csc_tile)

No constraint of the flow holds the band to the tiles' test input budget,
so the repairs had no reason to keep the tiles' branch short. Release 1.6's
layouts had met it (743.9 ps at 800 MHz) on a different placement.

Fix
---

``flow/begonia_csc/place_repair.tcl`` gives ``scan_en`` and
``test_mode`` a net of their own to the eight tiles, driven from the port's
buffer. Three forms were built; each was timed by sign-off's slack check
and the budget check on its routed top:

=====================================  ==============  ==============  ==============
form                                   800 MHz worst   900 MHz worst   result
                                       (budget 800)    (budget 661)
=====================================  ==============  ==============  ==============
shared tree (first release run)        836.9 ps        714.3 ps        miss at both
own net, repairs free                  740.7 ps        711.4 ps        the timing repairs merged
                                                                       the net back into the band's
                                                                       tree at 900 MHz
own net, kept from later repairs       859.3 ps        880.8 ps        the repair of long wires
                                                                       sized its buffers for slew:
                                                                       BUFx2 and BUFx3, 82 to 108 ps
                                                                       a stage
own net, BUFx12f and INVx8, kept       707.6 ps        656.1 ps        met at both
=====================================  ==============  ==============  ==============

The last form is the release's: the repair of long wires buffers each net
by length, every buffer and inverter of the two trees then takes BUFx12f
or INVx8, and the cells and nets are kept from every later repair. The
worst pin is ``u_tile3/test_mode`` at both grades. The layouts of the last
form signed off setup +96.6 ps and hold +7.2 ps at 800 MHz, +74.0 ps and
+6.0 ps at 900 MHz (``--only slack,electrical``), with 1,104 and 1,011 hold
buffers.

What was not checked
--------------------

- The 900 MHz margin is 4.9 ps. The trees' buffers are kept from the later
  repairs, so a later change of the top's placement reaches them only
  through the repair of long wires at placement.
- The budget check, not sign-off, holds the band to these budgets; a
  constraint of the flow that did so was not tried, since the flow reads
  the mode files whose write-back ``make constraints-check`` holds to
  release 1.2's record.
