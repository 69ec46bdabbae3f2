Runs
====

One line a run that decided something, newest last. Figures are at SS in mode
``func`` unless a column says otherwise. Timing before the clock tree has
ideal clocks, so its hold figures are not meaningful. Each record below the
table gives the failing paths or report lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `tile-01 <tile-01-first-placement.rst>`_
     - tile, 2 contexts
     - 68431b4
     - placement
     - +34.4
     - 0
     - n/a
     - not run
     - not run
     - 3,218 (synthesis)
   * - `sizing <sizing-first-synthesis.rst>`_
     - tile
     - 4ba9be0
     - synthesis
     - -63 (estimate, before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,004 / 3,319
   * - `tile-02 <tile-02-three-contexts.rst>`_
     - tile, 3 contexts
     - a3eccae
     - placement
     - +40.5
     - 0
     - n/a
     - not run
     - not run
     - 4,152
   * - `top-01 <top-01-bus-strips.rst>`_
     - top
     - d904e8e
     - global route
     - see record
     - see record
     - n/a
     - 0 at 21.6 um strips
     - not run
     - 2,744 (band cells)
   * - `top-02 <top-02-macro-blockages.rst>`_
     - top
     - 678a516
     - global route
     - +96.9
     - 0
     - -8.3 at FF, ideal clocks
     - 0
     - not run
     - 2,744 (band cells)
   * - `tile-03 <tile-03-chain-order.rst>`_
     - tile
     - 2fe1a04
     - sign-off
     - +31.6
     - 0
     - +13.6 at FF
     - 0
     - 0
     - 4,239
   * - tile-04, die from measured growth
     - tile
     - da38052
     - sign-off
     - +34.0
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 4,246
   * - `top-03 <top-03-bus-wires.rst>`_
     - top
     - 27e5043
     - extracted after routing
     - +147.7
     - 0
     - +13.3 at FF
     - 8 to 10 tracks, see record
     - 0
     - n/a
   * - top-04, M7 kept off the band
     - top
     - 8240ec2
     - extracted after routing
     - +136.0
     - 0
     - +14.8 at FF
     - 12 tracks on single edges, see top-03
     - 0
     - n/a
   * - signoff tile
     - tile
     - 738cff5
     - SIGNOFF PASS
     - +34.0
     - 0
     - +13.5
     - 0
     - 0
     - 4,246
   * - signoff top
     - top
     - 3176578
     - SIGNOFF PASS
     - +152.7
     - 0
     - +14.8
     - 12 tracks at global route
     - 0
     - 3,808 (own cells)
   * - `tile-04 <tile-04-port-budgets.rst>`_
     - tile, budgets 950/750/-25..800
     - 834e328
     - sign-off without function checks
     - +42.9
     - 0
     - +12.3
     - 0
     - 0
     - 4,272
   * - `bench-01 <bench-01-clock-gates.rst>`_
     - top bench, clock gates
     - 19effbc
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-05 <top-05-hold-buffers.rst>`_
     - top, hold buffers by class
     - 4debbfe to 8574888
     - final, 14 runs
     - +35.4 to +163.1 (flow)
     - 0
     - +10.9 to +15.0 at FF (flow)
     - 9 to 39 edges, one or two tracks each
     - not run
     - 6,200 hold buffers kept
   * - `top-06 <top-06-overflow.rst>`_
     - top, global-route overflow
     - 4debbfe to 8574888
     - global route
     - n/a
     - n/a
     - n/a
     - 39 edges by 40 tracks (kept), best 1
     - not run
     - n/a
   * - signoff tile
     - tile
     - 8574888
     - SIGNOFF PASS, recorded
     - +23.6
     - 0
     - +10.4
     - 0
     - 0
     - 4,262
   * - signoff top
     - top
     - 988d913
     - recorded; gatesim failed, mended by 1c0097d
     - +116.3
     - 0
     - +11.9
     - 39 edges by 40 tracks at global route
     - 0
     - 3,835 (own cells)
   * - `release 1.0 <release-1.0.rst>`_, `tile <signoff-csc_tile.txt>`__
     - tile
     - 0f19924
     - SIGNOFF PASS, recorded and with --release
     - +23.6
     - 0
     - +10.4
     - 0
     - 0
     - 4,262
   * - `release 1.0 <release-1.0.rst>`_, `top <signoff-begonia_csc.txt>`__
     - top
     - 0f19924
     - SIGNOFF PASS, recorded and with --release
     - +116.3
     - 0
     - +11.9
     - 39 edges by 40 tracks at global route
     - 0
     - 3,835 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 1, delay cells alone
     - top
     - on 0f19924
     - final, flow's extraction
     - +71.9
     - 0
     - +11.3 at FF, 4,403 hold buffers
     - 9 edges by 9 tracks
     - 0 (router)
     - 3,661 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 2, estimates and ECO alone
     - top
     - on 0f19924
     - final, flow's extraction
     - +90.5
     - 0
     - +8.8 at FF, 3,788 hold buffers
     - 42 edges by 43 tracks
     - 0 (router)
     - 3,610 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 3, both
     - top
     - 57e2663
     - final, flow's extraction
     - +107.7
     - 0
     - +5.4 at FF, 3,392 hold buffers
     - 31 edges by 31 tracks
     - 0 (router)
     - 3,577 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 9, late branches, margins
     - top
     - a35cd15
     - sign-off; flat timing failed hold at the job inputs
     - +126.6
     - 0
     - +2.4 at FF, 773 hold buffers
     - 23 edges by 23 tracks
     - 0
     - 3,354 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 11, inputs padded
     - top
     - 428a198
     - sign-off slack and electrical, flat timing
     - +20.3 (flow), +29.9 (flat, views)
     - 0
     - +7.6 at FF, 1,228 hold buffers
     - 23 edges by 23 tracks
     - 0 (router)
     - 3,386 (own cells)
   * - `top-07 <top-07-hold-repair.rst>`_ run 14, tile outputs held to budget
     - top
     - 97e24f8
     - sign-off slack and electrical, flat timing, budgets
     - +20.1 (flow)
     - 0
     - +7.6 at FF, 1,435 hold buffers
     - 23 edges by 23 tracks
     - 0 (router)
     - 3,403 (own cells)
   * - `release 1.1 <release-1.1.rst>`_, `tile <signoff-1.1-csc_tile.txt>`__
     - tile
     - 97e24f8
     - SIGNOFF PASS, recorded
     - +28.7
     - 0
     - +8.6, 615 hold buffers
     - 0
     - 0
     - 4,232
   * - `release 1.1 <release-1.1.rst>`_, `top <signoff-1.1-begonia_csc.txt>`__
     - top
     - 97e24f8
     - SIGNOFF PASS, recorded
     - +29.6
     - 0
     - +7.6, 1,435 hold buffers
     - 23 edges by 23 tracks at global route
     - 0
     - 3,403 (own cells)
   * - `top-08 <top-08-functional-eco.rst>`_, first patched top
     - top
     - 4a716e4
     - ECO to GDS; sign-off frozen failed on the unlisted swept gates and new flops
     - +29.7
     - 0
     - +7.4 at FF, 1,441 hold buffers
     - release 1.1's (changed nets only)
     - 0
     - 3,416 (own cells)
   * - `release 1.2 <release-1.2.rst>`_, `tile <signoff-1.2-csc_tile.txt>`__
     - tile
     - 3ed4710
     - SIGNOFF PASS, recorded; --release PASS
     - +28.7
     - 0
     - +8.6, 615 hold buffers
     - 0
     - 0
     - 4,232
   * - `release 1.2 <release-1.2.rst>`_, `top <signoff-1.2-begonia_csc.txt>`__
     - top
     - 3ed4710
     - SIGNOFF PASS with frozen, recorded; --release PASS
     - +29.7
     - 0
     - +7.4, 1,441 hold buffers
     - release 1.1's (changed nets only)
     - 0
     - 3,416 (own cells)
   * - `grade-900-01 <grade-900-01-first-placed.rst>`_ run 1, outline grown (rejected)
     - tile, 900 MHz
     - 78ce346
     - routed to GDS; sign-off goals failed (die 7,452.8 um2)
     - +19.3 (routed +23.3)
     - 0
     - +0.4 FF (routed +10.5), 605 hold buffers routed
     - 0
     - not run
     - 4,265 (routed 4,289)
   * - `grade-900-01 <grade-900-01-first-placed.rst>`_ run 1, outline grown (rejected)
     - top, 900 MHz
     - 78ce346
     - routed to GDS, not signed off
     - -28.4 (routed +14.5)
     - -64.1 (routed 0)
     - -3.2 FF (routed +10.1), 779 hold buffers routed
     - 2 edges by 2 tracks, free tracks left
     - not run
     - 3,343 (routed 3,378, own cells)
   * - `grade-900-01 <grade-900-01-first-placed.rst>`_ run 2, released outline held
     - tile, 900 MHz
     - 38b45bb
     - global route, routed to GDS; sign-off all but record passed
     - +19.8 (routed +17.7; sign-off +24.1)
     - 0
     - +0.8 FF (routed +9.8; sign-off +9.7), 707 hold buffers routed
     - 0
     - 0 (sign-off drc)
     - 4,250 (routed 4,283)
   * - `grade-900-01 <grade-900-01-first-placed.rst>`_ run 2, released outline held
     - top, 900 MHz
     - 38b45bb
     - global route, routed to GDS; sign-off all but levels and record passed
     - +22.5 (routed +18.2; sign-off +35.9)
     - 0
     - -2.6 FF (routed +9.1; sign-off +5.6, flat -1.5), 1,251 hold buffers routed
     - 15 edges by 1 track each, free tracks left
     - 0 (sign-off drc)
     - 3,399 (routed 3,462, own cells)
   * - `release-1.3-01 <release-1.3-01-constraints.rst>`_ one constraint set
     - both, 800 MHz
     - d230d7e
     - routed to GDS (clean build); record and XOR equal release 1.2
     - tile +19.6, top +9.9 (flow, routed)
     - 0
     - tile +9.0, top +10.0 (flow, routed)
     - as release 1.2
     - not run
     - as release 1.2
   * - `grade-900-02 <grade-900-02-scan-input-padding.rst>`_ run 3, scan input padded
     - top, 900 MHz
     - 1d02aa6
     - routed to GDS; sign-off slack and electrical, flat timing, budgets
     - +18.2 routed (sign-off +33.8, flat +24.1)
     - 0
     - +10.2 FF routed (sign-off +5.5, flat +5.5), 1,252 hold buffers
     - 15 edges by 1 track each, free tracks left
     - not run
     - 3,462 (own cells)
   * - `release 1.3 <release-1.3.rst>`_, `tile <signoff-1.3-csc_tile.txt>`__
     - tile, 800 MHz
     - 43fb1e4
     - signed off (record and release runs)
     - +28.7 (sign-off)
     - 0
     - +8.6 FF (sign-off), 615 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,232
   * - `release 1.3 <release-1.3.rst>`_, `top <signoff-1.3-begonia_csc.txt>`__
     - top, 800 MHz
     - 43fb1e4
     - signed off (record and release runs)
     - +29.7 (sign-off)
     - 0
     - +7.4 FF (sign-off), 1,441 hold buffers
     - 23 edges by 1 track each (release 1.1's route)
     - 0 (sign-off drc)
     - 3,416 (own cells)
   * - `release 1.3 <release-1.3.rst>`_, `tile <signoff-1.3-csc_tile_900.txt>`__
     - tile, 900 MHz
     - 43fb1e4
     - signed off (record and release runs)
     - +24.1 (sign-off)
     - 0
     - +9.7 FF (sign-off), 707 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,283
   * - `release 1.3 <release-1.3.rst>`_, `top <signoff-1.3-begonia_csc_900.txt>`__
     - top, 900 MHz
     - 43fb1e4
     - signed off (record and release runs)
     - +33.8 (sign-off)
     - 0
     - +5.5 FF (sign-off), 1,252 hold buffers
     - 15 edges by 1 track each, free tracks left
     - 0 (sign-off drc)
     - 3,462 (own cells)
   * - `release 1.4 <release-1.4.rst>`__, `tile <signoff-1.4-csc_tile.txt>`__, `spare stage <release-1.4-01-spare-stage.rst>`__
     - tile, 800 MHz
     - 6cf7551
     - signed off with the spare pool (record and release runs)
     - +28.6 (sign-off)
     - 0
     - +8.6 FF (sign-off), 615 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,266 (312 spares)
   * - `release 1.4 <release-1.4.rst>`__, `top <signoff-1.4-begonia_csc.txt>`__, `spare stage <release-1.4-01-spare-stage.rst>`__
     - top, 800 MHz
     - 6cf7551
     - signed off with the spare pool (record and release runs)
     - +30.6 (sign-off)
     - 0
     - +7.5 FF (sign-off), 1,441 hold buffers
     - 23 edges by 1 track each (release 1.1's route)
     - 0 (sign-off drc)
     - 3,485 (own cells, 624 spares)
   * - `release 1.4 <release-1.4.rst>`__, `tile <signoff-1.4-csc_tile_900.txt>`__, `spare stage <release-1.4-01-spare-stage.rst>`__
     - tile, 900 MHz
     - 6cf7551
     - signed off with the spare pool (record and release runs)
     - +24.1 (sign-off)
     - 0
     - +9.7 FF (sign-off), 707 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,317 (312 spares)
   * - `release 1.4 <release-1.4.rst>`__, `top <signoff-1.4-begonia_csc_900.txt>`__, `spare stage <release-1.4-01-spare-stage.rst>`__
     - top, 900 MHz
     - 6cf7551
     - signed off with the spare pool (record and release runs)
     - +35.9 (sign-off)
     - 0
     - +5.5 FF (sign-off), 1,252 hold buffers
     - 15 edges by 1 track each, free tracks left
     - 0 (sign-off drc)
     - 3,531 (own cells, 624 spares)
   * - `release 1.4 trial <release-1.4-trial.rst>`_, tile
     - tile, 800 MHz
     - 9262c08
     - metal-only change to GDS; frozen, equiv, rtl, drc, lvs, timing, routing pass
     - +28.6 (sign-off, as before)
     - 0
     - +8.6 FF (sign-off, as before)
     - n/a (no global route of its own)
     - 0 (sign-off drc and routing)
     - unchanged (no cell added)
   * - `release 1.4 trial <release-1.4-trial.rst>`_, top
     - top, 800 MHz
     - 9262c08
     - metal-only change to GDS; frozen, equiv, rtl, drc, lvs, timing, routing pass
     - +30.6 (sign-off, as before)
     - 0
     - +7.5 FF (sign-off, as before)
     - n/a (no global route of its own)
     - 0 (sign-off drc and routing)
     - unchanged (no cell added)
   * - `release 1.5, 01 <release-1.5-01-drain-test.rst>`_
     - top bench, drain test on release 1.4's slave
     - 7d56420
     - bench: BENCH FAIL by the watchdog on release 1.4's slave, BENCH PASS on release 1.5's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.5, 02 <release-1.5-02-metal-change.rst>`_, top
     - top, 800 MHz
     - e742139
     - metal change to GDS: 13 spares, 0 cells added, moved or removed, 0 nets routed whole; masks M2 to M6 and V1 to V5; frozen, equiv, rtl, electrical, slack, routing, lvs pass
     - +19.5 (flow, as before)
     - 0
     - +10.0 FF (flow, as before); +17.4 at the least through a rerouted net
     - n/a (no global route of its own)
     - 0 (router)
     - unchanged (no cell added)
   * - `release 1.5, 02 <release-1.5-02-metal-change.rst>`_, top
     - top, 900 MHz
     - e742139
     - metal change to GDS: 13 spares, 0 cells added, moved or removed, 0 nets routed whole; masks M2 to M5 and V1 to V4; frozen, equiv, rtl, electrical, slack, routing, lvs pass
     - +18.2 (flow, as before)
     - 0
     - +10.1 FF (flow, as before); +17.8 at the least through a rerouted net
     - n/a (no global route of its own)
     - 0 (router)
     - unchanged (no cell added)
   * - `release 1.5 <release-1.5.rst>`__, `tile <signoff-1.5-csc_tile.txt>`__
     - tile, 800 MHz
     - f6f2fcb
     - signed off, release 1.4's spared tile (record and release runs)
     - +28.6 (sign-off)
     - 0
     - +8.6 FF (sign-off), 615 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,266 (312 spares)
   * - `release 1.5 <release-1.5.rst>`__, `top <signoff-1.5-begonia_csc.txt>`__, `metal change <release-1.5-02-metal-change.rst>`__
     - top, 800 MHz
     - f6f2fcb
     - signed off with the TILE_EN guard in metal alone (record and release runs)
     - +27.7 (sign-off)
     - 0
     - +7.5 FF (sign-off), 1,441 hold buffers
     - 23 edges by 1 track each (release 1.1's route)
     - 0 (sign-off drc)
     - 3,485 (own cells, 624 spares, 13 used)
   * - `release 1.5 <release-1.5.rst>`__, `tile <signoff-1.5-csc_tile_900.txt>`__
     - tile, 900 MHz
     - f6f2fcb
     - signed off, release 1.4's spared tile (record and release runs)
     - +24.1 (sign-off)
     - 0
     - +9.7 FF (sign-off), 707 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,317 (312 spares)
   * - `release 1.5 <release-1.5.rst>`__, `top <signoff-1.5-begonia_csc_900.txt>`__, `metal change <release-1.5-02-metal-change.rst>`__
     - top, 900 MHz
     - f6f2fcb
     - signed off with the TILE_EN guard in metal alone (record and release runs)
     - +35.8 (sign-off)
     - 0
     - +5.5 FF (sign-off), 1,252 hold buffers
     - 15 edges by 1 track each, free tracks left
     - 0 (sign-off drc)
     - 3,531 (own cells, 624 spares, 13 used)
   * - `release 1.6, 01 <release-1.6-01-first-patterns.rst>`__
     - top, 800 MHz, stuck-at patterns of release 1.5's changed top, first run
     - b5c7b50
     - pattern generation: 2,000 patterns with the chain test; test coverage tiles 98.310% to 98.370%, band 97.359%, whole top 97.375%, so the bars of 99.0%, 98.0% and 98.0% are missed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged (no layout change)
   * - `release 1.6, 01 <release-1.6-01-first-patterns.rst>`__
     - top, 900 MHz, stuck-at patterns of release 1.5's changed top, first run
     - 45d71e8
     - pattern generation: 1,736 patterns with the chain test; test coverage tiles 98.080% to 98.135%, band 97.183%, whole top 97.171%, so the bars of 99.0%, 98.0% and 98.0% are missed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged (no layout change)
   * - `release 1.6, 01, step g <release-1.6-01-first-patterns.rst>`__
     - top, 800 MHz, stuck-at patterns, the generator's released form (working build, seed 1, 8 threads)
     - 968aee7
     - pattern generation and its checks: 1,957 patterns with the chain test, 87.93 ms; test coverage tiles 98.735% to 98.854%, band 99.531%, whole top 97.782%, so the band's bar and the pattern bar are met and the tiles' (99.0%) and the whole top's (98.0%) are missed; every pattern simulated on the final netlist with no mismatch, 244 of 244 injected faults caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged (no layout change)
   * - `release 1.6, 01, step g <release-1.6-01-first-patterns.rst>`__
     - top, 900 MHz, stuck-at patterns, the generator's released form (working build, seed 1, 8 threads)
     - 968aee7
     - pattern generation and its checks: 1,723 patterns with the chain test, 77.42 ms; test coverage tiles 98.408% to 98.505%, band 99.442%, whole top 97.488%, so the band's bar and the pattern bar are met and the tiles' (99.0%) and the whole top's (98.0%) are missed; every pattern simulated on the final netlist with no mismatch, 244 of 244 injected faults caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged (no layout change)
   * - `release 1.6 <release-1.6.rst>`__, `tile <signoff-1.6-csc_tile.txt>`__
     - tile, 800 MHz
     - 0f36538
     - signed off, release 1.5's tile (record and release runs)
     - +28.6 (sign-off)
     - 0
     - +8.6 FF (sign-off), 615 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,266 (312 spares)
   * - `release 1.6 <release-1.6.rst>`__, `top <signoff-1.6-begonia_csc.txt>`__, `patterns <patterns-1.6.txt>`__
     - top, 800 MHz
     - 0f36538
     - signed off, release 1.5's layouts, with the stuck-at patterns: 1,957 patterns, tiles 98.74 to 98.85%, band 99.53%, top 97.78% test coverage
     - +27.7 (sign-off)
     - 0
     - +7.5 FF (sign-off), 1,441 hold buffers
     - 23 edges by 1 track each (release 1.1's route)
     - 0 (sign-off drc)
     - 3,485 (own cells, 624 spares, 13 used)
   * - `release 1.6 <release-1.6.rst>`__, `tile <signoff-1.6-csc_tile_900.txt>`__
     - tile, 900 MHz
     - f6403ce
     - signed off, release 1.5's tile (record and release runs)
     - +24.1 (sign-off)
     - 0
     - +9.7 FF (sign-off), 707 hold buffers
     - 0
     - 0 (sign-off drc)
     - 4,317 (312 spares)
   * - `release 1.6 <release-1.6.rst>`__, `top <signoff-1.6-begonia_csc_900.txt>`__, `patterns <patterns-1.6.txt>`__
     - top, 900 MHz
     - f6403ce
     - signed off, release 1.5's layouts, with the stuck-at patterns: 1,723 patterns, tiles 98.41 to 98.51%, band 99.44%, top 97.49% test coverage
     - +35.8 (sign-off)
     - 0
     - +5.5 FF (sign-off), 1,252 hold buffers
     - 15 edges by 1 track each, free tracks left
     - 0 (sign-off drc)
     - 3,531 (own cells, 624 spares, 13 used)
   * - `release 1.7, 02 <release-1.7-02-test-enable-trees.rst>`__
     - top, 800 MHz, first release run (full layout, shared test enable tree)
     - 79011fe
     - signed off (SIGNOFF PASS, 30 checks); the tile budget check missed: scan_en 836.9 ps after u_tile0's reference against 800
     - +73.6 (sign-off)
     - 0
     - +1.8 FF (sign-off), 1,275 hold buffers
     - 32 edges by 1 track each, free tracks left
     - 0 (sign-off drc, 211 of 1,054 windows)
     - 3,465 (own cells, 624 spares)
   * - `release 1.7, 02 <release-1.7-02-test-enable-trees.rst>`__
     - top, 800 and 900 MHz, test enables on nets of their own, repairs free
     - working build
     - slack and budgets only: test inputs 740.7 ps (800 MHz, met) and 711.4 ps (900 MHz, budget 661, missed); the repairs had merged the 900 MHz net back
     - +143.5 / +6.4 (sign-off)
     - 0
     - +5.7 / +6.6 FF (sign-off)
     - 15 / 21 edges, free tracks left
     - not run
     - n/a
   * - `release 1.7, 02 <release-1.7-02-test-enable-trees.rst>`__
     - top, 800 and 900 MHz, test enable trees kept, sized for slew
     - working build
     - slack and budgets only: test inputs 859.3 and 880.8 ps, missed at both
     - +89.8 / +60.3 (sign-off)
     - 0
     - +2.0 / +2.4 FF (sign-off), 1,210 / 1,752 hold buffers
     - 42 / 20 edges, free tracks left
     - not run
     - n/a
   * - `release 1.7 <release-1.7.rst>`__, `tile <signoff-1.7-csc_tile.txt>`__
     - tile, 800 MHz
     - 9b0e87b
     - signed off, release 1.4's spared tile (record and release runs)
     - +28.6 (sign-off)
     - 0
     - +8.6 FF (sign-off), 615 hold buffers
     - 0
     - 0 (sign-off drc; all 77 windows with seeds 16, 14, 17, 7)
     - 4,266 (312 spares)
   * - `release 1.7 <release-1.7.rst>`__, `top <signoff-1.7-begonia_csc.txt>`__, `patterns <patterns-1.7.txt>`__
     - top, 800 MHz
     - 9b0e87b
     - signed off, full layout of release 1.7's RTL with the pool; 1,923 patterns, tiles 98.76 to 98.88%, band 99.47%, top 97.80% test coverage
     - +96.6 (sign-off)
     - 0
     - +7.2 FF (sign-off), 1,104 hold buffers
     - 41 edges by 1 track each, free tracks left
     - 0 (sign-off drc; 390 of 1,054 windows with seeds 6 and 3)
     - 3,455 (own cells, 624 spares)
   * - `release 1.7 <release-1.7.rst>`__, `tile <signoff-1.7-csc_tile_900.txt>`__
     - tile, 900 MHz
     - 9b0e87b
     - signed off, release 1.4's spared tile (record and release runs)
     - +24.1 (sign-off)
     - 0
     - +9.7 FF (sign-off), 707 hold buffers
     - 0
     - 0 (sign-off drc; all 77 windows with seeds 16, 19, 12, 15)
     - 4,317 (312 spares)
   * - `release 1.7 <release-1.7.rst>`__, `top <signoff-1.7-begonia_csc_900.txt>`__, `patterns <patterns-1.7.txt>`__
     - top, 900 MHz
     - 9b0e87b
     - signed off, full layout of release 1.7's RTL with the pool; 1,762 patterns, tiles 98.26 to 98.39%, band 99.50%, top 97.38% test coverage
     - +74.0 (sign-off)
     - 0
     - +6.0 FF (sign-off), 1,011 hold buffers
     - 22 edges by 1 track each, free tracks left
     - 0 (sign-off drc; 399 of 1,054 windows with seeds 6 and 9)
     - 3,483 (own cells, 624 spares)
