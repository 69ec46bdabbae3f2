Begonia-CSC integration notes
=============================

Begonia-CSC culls motion-blurred hair segments for the traversal unit of a
ray-tracing core. It is delivered as one hard block, ``begonia_csc``, in
ASAP7, with eight copies of the tile ``csc_tile`` and 16 memory macros
inside. These notes give what the block needs from the chip and what it
hands over. Behaviour at the ports and registers is in the interface
description (Begonia-CSC interface), and the floorplan, budgets and their
derivations in the specification (Begonia-CSC specification).

Outline
-------

- The die is 314.928 x 343.440 um with three subdivision contexts a tile
  (Begonia-CSC specification, section Floorplan). Its size follows the
  tile's synthesized area, so it moves when the tile's netlist changes.
- The traversal unit lies to the west (job link, result link and test
  ports), L1 to the east (fill port) and the fabric to the north (AHB-Lite,
  clocks and resets).
- West and east pins are on M6 within the band's height. North pins are on
  M7, over the two middle tiles of the north row.
- The block uses every layer up to M9. Signals route on M2 to M7 and the
  supply on M7 to M9, with the bumps on M9, so the chip routes nothing over
  the block.

Clocks
------

=========  ==============================  ====================  ============
port       func                            shift                 edge
=========  ==============================  ====================  ============
``clk``    800 MHz (1.25 ns)               100 MHz scan clock    north
``hclk``   400 MHz (2.5 ns), asynchronous  100 MHz scan clock    north
           to ``clk``
=========  ==============================  ====================  ============

``clk`` drives the band, the 16 memories and the eight tiles from one tree.
``hclk`` drives only the AHB-Lite block. Port budgets count from the mean
arrival of the clock at the block's port registers, so the chip balances its
own clock tree to that arrival and not to the clock pin. The block's
insertion delay comes with its final timing.

Resets
------

=============  ==============================  ================================
reset          the chip drives it              minimum length
=============  ==============================  ================================
``rst_n``      at any time, asynchronously     16 ``clk`` cycles (20 ns), with
                                               both clocks running
``hresetn``    released synchronously to       4 ``hclk`` cycles
               ``hclk``, timed as an AHB-Lite
               input
=============  ==============================  ================================

Both are active low. Either reset may be given alone, and the other domain
keeps working. ``rst_n`` passes through a synchronizer inside the block, so
its release needs no timing from the chip. It loses the jobs and results in
flight, and the bank contents stay. After its release ``job_ready`` and
``fill_ready`` stay low until the compute side holds its configuration, so
the traversal unit and L1 only wait on ready. The effects of each reset are
listed in the specification (section Clocks and resets).

In test mode ``rst_n`` reaches the compute registers directly, without the
synchronizer, so the tester drives it in step with the scan clock.

Links
-----

The job, result and fill links are valid/ready. A transfer happens at a
rising ``clk`` edge where both are high, and the source holds valid and data
until then. ``job_ready`` and ``fill_ready`` come from registers.
``res_ready`` is used inside the block without a register, and may change in
any cycle. Results leave in any order across tiles, and the traversal unit
matches them to jobs by their tag.

Fill order
~~~~~~~~~~

L1 must send words 0, 1 and 2 of a segment in consecutive accepted fill
transfers, in that order, with no other fill transfer between them. A
sequence that breaks this rule is dropped without a report and leaves the
segment in the bank as it was. ``fill_word`` 3 is accepted and dropped.

A job sees every segment whose word 2 was accepted at or before the edge
that accepted the job. A job accepted earlier sees the old or the new
segment, wholly. So the chip must let the traversal unit send a job that
needs a new segment only after L1's word 2 has been accepted (Begonia-CSC
specification, section Fills and jobs on one segment).

AHB-Lite
~~~~~~~~

- The block is a slave for 32-bit word transfers at word-aligned addresses,
  with zero wait states. Other sizes, misaligned or unmapped addresses and
  writes to read-only registers get the two-cycle ERROR response.
- ``haddr`` has 8 bits. The fabric's decoder gives the block its ``hsel``
  and the low byte of the address.
- ``hready`` is the bus's ready from the fabric's multiplexor. The block
  takes an address phase only while it is high.
- The block has no ``hburst``, ``hprot`` or ``hmastlock`` ports. It serves a
  burst as single transfers and does not read ``htrans[0]`` or
  ``hwdata[31:16]``.
- Counter reads return the last snapshot. Software writes SNAP and waits for
  STATUS bit 2 to clear before it reads them (Begonia-CSC interface, section
  AHB-Lite registers).

Port timing
-----------

The chip must meet the budgets of the top ports (Begonia-CSC specification,
section Timing budgets). A budget is the delay allowed outside the block,
counted from the mean clock arrival at the block's port registers. The
minimum delay outside is 0 ps for every port, so an input may change at the
mean clock arrival but not before it. The block's timing assumes that
every input is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives
5 fF. ``rst_n`` has no budget, since it is asynchronous.

Power
-----

The block takes its supply from bumps on M9. VDD and VSS bumps alternate on a
25 um checkerboard with 16 um pads, 168 bumps on the present die, and the
chip feeds every one of them. The floorplan step writes the bump list (net,
centre and pad size of each bump) to
``build/begonia_csc/power/begonia_csc.bumps.txt``. The block is designed for
a static drop of at most 3% a rail from the bumps to its cells (Begonia-CSC
specification, section Power and IR drop).

Modes and scan ports
--------------------

=======  ===========  =============  ============================================
mode     ``scan_en``  ``test_mode``  clocks
=======  ===========  =============  ============================================
func     0            0              ``clk`` 800 MHz, ``hclk`` 400 MHz
shift    1            1              100 MHz scan clock on both clock ports
=======  ===========  =============  ============================================

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, on
the west edge. Chains 2i and 2i + 1 are those of tile i, chain 16 holds the
band's ``clk`` registers and chain 17 its ``hclk`` registers. Chains 0 to 16
shift on ``clk`` and chain 17 on ``hclk``. Each hop in a chain inverts the
shifted data, since the scan flops have only an inverted output. Scan
inputs and outputs take a quarter of the clock period outside the block.

Hand-off views
--------------

The Makefile builds every view under ``build/`` (``BUILD``). A stage runs
again only when the content of its inputs changes.

=======================  =====  ================================================  =================
view                     level  where                                             target
=======================  =====  ================================================  =================
synthesized netlist      tile   ``build/csc_tile/synth/csc_tile.v``               ``tile-synth``
final netlist, DEF, GDS  tile   ``build/csc_tile/final/``                         ``tile-final``
LEF abstract             tile   ``build/csc_tile/views/csc_tile.lef``             ``tile-views``
Liberty at SS, TT, FF    tile   ``build/csc_tile/views/csc_tile_{SS,TT,FF}.lib``  ``tile-views``
SPEF                     tile   ``build/csc_tile/views/csc_tile.spef``            ``tile-views``
synthesized netlist      top    ``build/begonia_csc/synth/begonia_csc.v``         ``top-synth``
bump list, feed points   top    ``build/begonia_csc/power/``                      ``top-floorplan``
final netlist, DEF, GDS  top    ``build/begonia_csc/final/``                      ``top-final``
LEF abstract             top    ``build/begonia_csc/views/begonia_csc.lef``       ``top-views``
SPEF at each corner      both   ``build/signoff/LEVEL/parasitics/``               ``signoff``
flat timing              both   ``build/targets/flat/``                           ``own-targets``
SDC, by mode             both   ``constraints/``                                  none, committed
=======================  =====  ================================================  =================

``make signoff`` builds both levels to GDS, runs the sign-off command at the
tile and then at the top, and then the latency, scan shift, flat timing and
target checks. The top's own timing views are left to the chip, which
times the final netlist with its SPEF and the SDC of each mode.

The SDC files in ``constraints/`` are the hand-off constraints. The
functional mode reads ``begonia_csc_func.sdc`` and the shift mode
``begonia_csc_shift.sdc``, which set ``scan_en`` and ``test_mode`` by case
analysis. ``begonia_csc.sdc`` leaves both free and is for the flow only.
