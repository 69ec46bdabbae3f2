Release 1.5, 01: the drain test on release 1.4's register
=========================================================

Release 1.5 changes the AHB-Lite slave so that a write of CTRL clears a
TILE_EN bit only while the block is drained. The reason for a change after
RTL freeze is a failing test, so the test came first: ``drain_zero`` writes
CTRL = 0 in mid-traffic, the plain way to stop the block, and then runs steps
2 and 3 of the drain procedure (STATUS[1] until it reads 0, then STATUS[3]
until it reads 1). Step 3 has no limit of its own, so a block that cannot
drain runs into the bench's watchdog (400 us of simulated time). Once IDLE
reads 1, every accepted job must have its result. The write's data phase is
placed at 20 phases of ``hclk`` across the ``clk`` period, each with results
taken at once and with results held back, 40 writes in all.

The test runs in sign-off's bench behind ``fills`` (``+test=fills,drain_zero
+seed=3``). We ran that run once on release 1.4's form of the slave,
``eco/release-1.4/rtl/csc_ahb_slave.sv``, in place of ``rtl/``'s, through a
copy of the design's file list under ``build/``, and once on the release 1.5
RTL, both from commit 7d56420 at 800 MHz. While the test was written, an
earlier form of it had been run alone on the same copy, and it hung in the
same way.

Commands
--------

The build and the run on release 1.4's slave::

    mkdir -p build/drain-zero-1.4
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
        designs/begonia_csc.json \
        | sed 's#^rtl/csc_ahb_slave.sv$#eco/release-1.4/rtl/csc_ahb_slave.sv#' > build/drain-zero-1.4/files.f
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module csc_tb \
        -Mdir build/drain-zero-1.4/obj tests/tile/icg_model.sv -f build/drain-zero-1.4/files.f
    build/drain-zero-1.4/obj/Vcsc_tb +test=fills,drain_zero +seed=3 +period_ns=1.25

The run on release 1.5's RTL used the same commands with ``rtl/csc_ahb_slave.sv``
left in the list, in ``build/drain-zero-1.5``. Verilator was 5.046.

Release 1.4's register
----------------------

``fills`` passed. The first write of CTRL = 0 cleared every TILE_EN bit with
30 jobs in flight, the queued jobs never reached a tile, IDLE never read 1,
and the watchdog ended the run. The last lines of the log::

    ERROR clk cycle 3076, 3844000 ps: AHB read of 00 gave 00000000, expected 0000ff00
    ERROR clk cycle 3076, 3844000 ps: guard assertion: TILE_EN bits ff cleared by the CTRL write at 3841.875 ns with 30 accepted jobs without their result
    ERROR clk cycle 3078, 3847000 ps: drain_zero at phase 0.000 ns: CTRL = 0 written with 30 jobs in flight reads 00000000, 0000ff00 expected
    ERROR clk cycle 320000, 400000000 ps: watchdog: run still going after 400000 ns
    BENCH FAIL
    - tb/csc_tb.sv:4643: Verilog $finish
    - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
    - Verilator: $finish at 400us; walltime 14.803 s; speed 27.025 us/s
    - Verilator: cpu 14.801 s on 1 threads; allocated 18 MB

Besides the time-out, the register model (the read right behind the write)
and the bench's guard assertion each reported the clear.

Release 1.5's RTL
-----------------

The same run passed in 1.0 s::

    drain_zero: 40 writes of CTRL = 0 at 20 phases of hclk, 40 with jobs in flight (at most 103), 2058 results after them, TILE_EN kept each time
    guard: 0 TILE_EN bit clears seen at CTRL reads, 40 CTRL writes whose clear was refused; clears written on a drained block 0, on one not drained 40, where the bench cannot tell 0
    FIGURE cycles 16252
    BENCH PASS

=========================  ===================================  ================================
                           release 1.4's slave                  release 1.5's slave
=========================  ===================================  ================================
CTRL = 0 in mid-traffic    clears TILE_EN (reads 00000000)      keeps TILE_EN (reads 0000ff00)
drain, step 3              never ends (watchdog at 400 us)      ends at each of the 40 writes
jobs answered              30 jobs left without a result        every accepted job
verdict                    BENCH FAIL                           BENCH PASS
=========================  ===================================  ================================

Not run: release 1.4's slave at 900 MHz. Sign-off's bench runs the test at
both grades on the release 1.5 RTL.
