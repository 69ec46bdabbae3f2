900 MHz grade, hold at the top's scan input in flat timing
==========================================================

On run 2 (commit 38b45bb, ``runs/``, 900 MHz grade, first placed timing)
flat timing missed hold at FF by 1.5 ps in func and shift, from the top's
own scan input of chain 16 to the first flop of that chain:

.. code-block:: text

   Startpoint: scan_in[16] (input port clocked by clk)
   Endpoint: u_job_port.in_data[67]$_DFF_P_
     56.6  306.2 v hold13989/Y (HB2xp67_ASAP7_75t_R)
      7.4  307.8   library hold time
            -1.5   slack (VIOLATED)

Cause
-----

The top's own timing counts an input's delay from the mean clock arrival
over the top's registers, and flat timing from the mean over every ``clk``
register, the tiles' included, which comes earlier. The ECO stage on the
routed top pads the hold of the job, fill and result-ready inputs by 25 ps
more for that (``TOP_PADDED_INPUTS``), but not the band's own ``clk`` scan
input. The top's sign-off timed the path with +5.6 ps.

Fix
---

The 900 MHz top's settings add ``scan_in[16]`` to the padded inputs (commit
1d02aa6). Chain 17 is on ``hclk``, whose registers all lie in the band, so
its reference is the same in flat timing as at the top, and it is not
padded. The settings are the grade's own, so no 800 MHz stage changed. The
stage's log reads ``Inputs padded for hold by 25 ps from
u_control.idle$_DFF_P_/CLK: 400`` (399 before). The top was rebuilt from its
synthesis, since the settings file is an input of every stage; the tile did
not change.

Result (run 3, commit 1d02aa6)
------------------------------

``signoff run signoff/begonia_csc_900.toml --only slack,electrical``, then
``make flat-timing tile-budgets GRADE=900``:

=================================  ===============  ===============
figure                             run 2            run 3
=================================  ===============  ===============
top setup, sign-off (SS)           +35.9 ps         +33.8 ps
top hold, sign-off (FF)            +5.6 ps          +5.5 ps
top hold buffers                   1,251            1,252
flat timing func SS setup, hold    +24.1, +19.8 ps  +24.1, +19.8 ps
flat timing func FF hold           -1.5 ps          +5.5 ps
flat timing shift FF hold          -1.5 ps          +5.5 ps
flat timing shift SS hold          +19.8 ps         +19.8 ps
tile budgets SS, worst input       782.8 ps         782.8 ps
tile budgets SS, worst test input  643.9 ps         643.9 ps
tile budgets SS, worst output      619.1 ps         619.1 ps
=================================  ===============  ===============

.. code-block:: text

   FLAT func SS PASS    FLAT shift SS PASS    FLAT func FF PASS    FLAT shift FF PASS
   FLAT func FF hold_wns_ns 0.0055
   FLAT shift FF hold_wns_ns 0.0055
   BUDGET SS PASS       BUDGET FF PASS

The layout has one hold buffer more than run 2. The worst hold in flat
timing is now the top's own worst path (+5.5 ps), the same figure as
the top's sign-off. Not run here: the sign-off command's other checks and
the other own checks; the grade's recorded run does them on this layout.
