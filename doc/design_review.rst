Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it. Each finding below is a case that was worked through the plan
and failed. The first review gave DR-1 to DR-17 and the second DR-18 to
DR-23. The last column names the bench run (``+test=NAME``), assertion or
flow run that covers the case, and says where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - no.
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - DR-1
     - A ready that is registered at its pin lets a result be taken twice or
       halves the result link.
     - serious
     - ``res_ready`` drives only the load enable of the output register and
       a one-entry skid register. The tile's result port uses credits.
     - ``random`` (random ``res_ready``, each result once), ``workload``
   * - DR-2
     - An AHB-Lite address phase registered at the pins cannot give a
       zero-wait OKAY to an IDLE, a two-cycle ERROR, or read-after-write.
     - serious
     - The address phase is decoded from the pins. Writes take ``hwdata``
       at the end of the data phase and a following read returns it.
     - ``ahb``
   * - DR-3
     - One lost dispatch slot, or a short result skid, pushes delivery
       past 7 cycles in the workload.
     - serious
     - No dispatch slot is lost in steady state, and the band keeps four
       result entries a tile.
     - ``workload`` (``job_ready`` never low, no lost result cycle) and ``make latency`` (delivery at most 4 cycles in the workload)
   * - DR-4
     - Configuration writes inside one handshake round, or during a compute
       reset, give a mixed capture or hang the bus.
     - moderate
     - Live registers, a pending bit and a holding register loaded only
       while the handshake is idle. Writes never wait.
     - ``config``
   * - DR-5
     - A reset on the sending side changes a holding register while the
       other side captures it.
     - moderate
     - Holding registers have no reset and load only while idle.
     - ``reset_config`` and ``reset_snapshot`` (minimum-length resets at every offset of a transfer)
   * - DR-6
     - Ports accept a transfer while the logic behind them is still in
       reset.
     - moderate
     - ``rst_n`` forces the readies low asynchronously. ``hresetn`` is a
       synchronous reset timed with the AHB-Lite budget.
     - ``resets``
   * - DR-7
     - A clock gate that is closed during reset keeps its registers from
       resetting.
     - moderate
     - Every clock gate's enable is forced on during reset, except those of
       the holding registers (DR-20).
     - gate-level runs from random starts (sign-off ``gatesim``), four-state
       reset simulation
   * - DR-8
     - Case analysis on ``scan_en`` in the flow's SDC leaves the gated
       shift paths without hold repair.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off mode SDCs set them.
     - sign-off mode ``shift`` at FF, scan shift simulation
   * - DR-9
     - A fill written word by word, or a waiting job, reads a mixed
       segment. Fill priority cuts dispatch.
     - moderate
     - Fills are staged and word 2 writes the whole segment. Jobs win over
       a waiting commit until it has waited four cycles.
     - ``fills``
   * - DR-10
     - The RAMs block M1 to M4, so the band's horizontal wires crowd M6.
     - moderate
     - Bank pairs are selected next to the centre, the bus runs in the
       strips beside the RAMs, and east results merge before crossing.
     - top global route with its congestion map
   * - DR-11
     - 124 pins on the north edge over one channel exceed the M5 slots.
     - moderate
     - AHB-Lite, clock and reset pins are spread on M7 over the north
       tiles. Scan and test pins are on the west edge.
     - floorplan check in CI, top placement
   * - DR-12
     - The IR-drop split gave the top too little for a bank grid fed at one
       bump.
     - moderate
     - 0.4% in the tile and 2.6% at the top. Bumps at most 50 um apart on
       each rail.
     - sign-off ``ir`` at both levels with the bump sources
   * - DR-13
     - A registered select would put beat 0 at edge 5.
     - minor
     - Only the select lines are registered.
     - ``make latency`` (beat 0 registered 4 edges after acceptance for every job), crossing paths in the top's timing report
   * - DR-14
     - A bank of three RAMs cannot face one channel.
     - minor
     - RAMs stand in mirrored pairs sharing six pin channels.
     - top macro placement and global route
   * - DR-15
     - The cell tables disagreed and had no line for hold buffers.
     - minor
     - One table with a line for hold buffers.
     - cell counts in the run records
   * - DR-16
     - Three writers of the tile's result register can finish together.
     - minor
     - Contexts have priority and a culled root waits.
     - ``random``, ``workload`` (culled and deep segments on one tile)
   * - DR-17
     - Three contexts do not fit the planned die.
     - minor
     - ``JOBS_PER_TILE`` is set before the first floorplan.
     - sizing record of the first synthesis
   * - DR-18
     - A compute reset alone leaves the job and fill ports closed, since
       nothing resends the kept configuration.
     - serious
     - The pending bit is held set while the compute domain reads as in
       reset, so the live registers are sent after every release.
     - ``resets`` (ports reopen with the kept configuration, without reprogramming)
   * - DR-19
     - The asynchronous assertion of ``rst_n`` reaches synchronous resets
       and clock gates inside their setup window and can damage a bank.
     - serious
     - Two plain flops follow the synchronizer and drive every synchronous
       reset and gate override. Only the port readies use the asynchronous
       assertion.
     - sign-off ``crossings`` (the raw reset reaches only the synchronizer),
       ``resets`` (a job and a fill offered as ``rst_n`` asserts; this run
       found that the band took a word offered while the pin was forced low,
       fixed in the job and fill ports)
   * - DR-20
     - Clock gates forced on in reset overwrite a holding register while
       the other side captures it.
     - serious
     - The holding registers' gates open only for a load in an idle
       handshake.
     - ``reset_config`` and ``reset_snapshot`` (minimum-length resets at every offset of a transfer)
   * - DR-21
     - The sizing rule could pick one context, which cannot meet the locked
       throughput.
     - serious
     - The rule chooses 2 or 3 only, and corrects the planned size instead.
     - sizing record of the first synthesis, ``workload``
   * - DR-22
     - Interleaved or reordered fill words build a wrong segment without
       any sign.
     - moderate
     - L1 sends words 0, 1 and 2 of a segment consecutively. The staging
       register keeps the address and valid bits and drops a mismatched word.
     - ``fills`` (out-of-order, interleaved and repeated words, word 3)
   * - DR-23
     - A job accepted after a fill completed at the port can read the old
       segment.
     - moderate
     - At dispatch a commit that holds the job's segment writes first, and
       the job waits one cycle.
     - ``fills`` (jobs from two edges before to two edges after word 2)
