Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it. Each finding below is a case that was worked through the plan
and failed. The first review gave DR-1 to DR-17 and the second DR-18 to
DR-23. The plan of release 1.2 (JOB_EN resets to 0, a STATUS bit for IDLE,
built as an ECO on release 1.1's routed top) was reviewed in the same way
against the register interface, the band's RTL and sign-off's frozen and
equivalence checks, and gave ECO-1 to ECO-5. The plan of a 900 MHz grade (the same RTL, outlines and floorplan,
closed afresh beside the 800 MHz grade) was read against the testbench, the design descriptions, the
constraints, sign-off's level and lock rules and release 1.2's records, and gave SG-1 to SG-5. The plan of a pool
of spare cells at both levels of both grades (release 1.4) was read against the project's own checks, sign-off's
frozen check and the tile's views, and gave SP-1 to SP-5. The plan of
release 1.5 (a write to CTRL clears a TILE_EN bit only while the block is
drained, made in metal alone at the top of both grades with the top's spare
pool) was read against the released interface, the band's register,
configuration crossing, control and dispatch RTL and the spare pool, in
ordinary operation, at resets and against the timing and pool budgets, and
gave MO-1 to MO-4. The plan of release 1.6 (a stuck-at pattern set for each
grade's released top, with its protocol, coverage and checks, and no change
to the design) was read against the requirements and the whole
architecture, for faults in one pattern's shift and capture, at mode
changes and resets, and against its coverage and pattern budgets, and gave
AT-1 to AT-5. The last column
names the bench run (``+test=NAME``), assertion or flow run that covers the case, and says where that is still
open.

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
     - ``resets``; ``make reset-reach`` (the assertion reaches only the
       forced ports)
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
     - ``fills``, ``head_commit``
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
       reset and gate override. The asynchronous assertion forces only
       ``job_ready``, ``fill_ready`` and ``res_valid``. From release 1.7 the
       job and fill ports accept from their registered readies, so the
       assertion reaches no register or gate enable, and the banks take no
       commit write while the synchronized reset is low, so a segment
       offered as ``rst_n`` asserts is written whole or not at all.
     - sign-off ``crossings`` (the raw reset reaches only the synchronizer);
       ``resets`` (word 2 of a segment whose words 0 and 1 are staged,
       offered as ``rst_n`` asserts, just after an edge, just before one and
       at random points, leaves the segment old until it is filled again);
       ``make reset-reach`` (anything that the assertion reaches but the
       synchronizer, the data input of the flop behind it and the three
       forced pins fails, as does a missing forcing) and its four bad copies
       (``make reset-reach-bad``); ``make band-bench-bad`` (a copy whose
       banks take a commit write while the synchronized reset is low fails
       ``resets``)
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
       the job waits one cycle. A word 2 that waits in the fill input
       register behind the full commit register holds a job at the queue
       head with its segment address once it has waited there at two edges,
       until it enters the commit register. From release 1.7 it does not
       hold the job sooner, since a job accepted at or after the word 2's
       edge reaches the head no earlier, so one commit costs the head job
       one cycle and one conflict.
     - ``fills`` (jobs from two edges before to two edges after word 2);
       ``head_commit`` (words 0, 1 and 2 inside a stream of one job a cycle
       on their segment, at each of the eight phases of the tile rotation:
       CONFLICTS rises by exactly 1, the last result comes one cycle later
       than without the fill, and the jobs accepted at and after the word 2
       edge read the new segment); ``make band-bench-bad`` (a copy whose
       word 2 holds the head job from its own edge fails ``head_commit``)
   * - ECO-1
     - With ``rtl/`` changed in place, a clean checkout rebuilds the new RTL
       and not release 1.1's layout, so the ECO has no start; and the bench
       waits for ``job_ready`` without writing CTRL and rejects STATUS bits
       above 2.
     - serious
     - The band files that the ECO changes are kept in their release 1.1
       form in ``eco/release-1.1/rtl``, and the top's stages build the start
       from them. The bench writes JOB_EN = 1 before its jobs and checks
       STATUS[3].
     - ``make top-start-check`` in the clean release run (ECO-2); the
       power-up check at the start of every bench run, which writes
       JOB_EN = 1 before the first job (``workload`` included)
   * - ECO-2
     - Release 1.1's hashes stay in its build folder, and a GDS stream
       carries its date, so a byte compare fails on equal layouts and the
       frozen check could prove the patch against an unverified start.
     - serious
     - ``eco/release-1.1/start.txt`` holds the checksums of both levels'
       netlists, DEFs and SPEF, of their GDS streams with the dates zeroed,
       and their figures, from a clean build of release 1.1. The build
       compares the rebuilt start with it and fails on a difference. The
       release run also compares the GDS by XOR with release 1.1's own.
     - ``make top-start-check`` (18 items equal), ``make
       top-start-check-bad`` (one cell moved by a site, fails)
   * - ECO-3
     - After ``hresetn`` alone the compute side keeps JOB_EN = 1 until the
       next round, and after ``rst_n`` alone the pending bit sends the live
       JOB_EN again, so "ready stays low after either reset until JOB_EN = 1
       is written" is false for each reset alone.
     - serious
     - The rule is given per reset (interface, section AHB-Lite registers):
       after both, ready stays low until the write; after ``hresetn``
       alone it falls within 16 ``clk`` cycles; after ``rst_n`` alone it
       follows the live JOB_EN.
     - ``reset_enable`` (36 rounds of each reset alone and both, a job
       offered at every edge), and the job port's rule of each reset
       checked in every run
   * - ECO-4
     - Software that writes CTRL = 0 to drain also clears TILE_EN, and
       queued jobs never dispatch; and a job accepted in the cycle after
       JOB_EN = 0 takes effect can still be in flight when STATUS[1] reads
       0, since IDLE's path (about 10 to 14 ns) can be longer than the
       round's tail (about 11 ns).
     - serious
     - The drain procedure reads CTRL and writes it back with TILE_EN
       unchanged. STATUS[1] is held two ``hclk`` cycles after each round,
       which gives IDLE a margin of 3.75 ns at every phase of the clocks
       (specification, section Crossings).
     - ``drain`` (58 drains over 29 ``hclk`` phases, with the assertion),
       the control unit bench with its crossing model and its bad copies
       (no tail, a one-cycle tail)
   * - ECO-5
     - A repair after the patch without locks resizes and buffers across
       the layout and moves start cells, and a stage that reads the routed
       database by its default name can repair the unpatched start.
     - serious
     - Every ECO stage reads the database of the stage before it by name
       and locks the start cells; the repair holds them under dont_touch,
       and each stage fails if one moved or changed its master. The swept
       gates and new flops are named under the frozen check's except.
     - sign-off's frozen check at the top (runs/, Release 1.2)
   * - SG-1
     - The testbench's bounds are written in nanoseconds for 800 MHz (IDLE
       lag 6.25 to 12.5 ns, last acceptance 1.25 ns, STATUS[1] clear
       17.5 ns, job port closed 16 ``clk`` cycles after ``hresetn``), so at
       900 MHz a correct design, whose IDLE can read 6.11 ns after its last
       result, fails the bench.
     - serious
     - The specification derives every such figure from the two periods
       and the crossing bound, with a column for each grade (section
       Crossings), and the testbench computes each bound from its periods.
       At 1.25 ns and 2.5 ns every bound equals release 1.2's figure. The
       bench is held fixed while the grade is closed.
     - sign-off's bench at both grades: all twelve runs pass at 1.111 ns,
       the phase-swept drain included (``drain``, ``reset_enable``, ``idle``),
       and at 1.25 ns every run's figures equal release 1.2's; the bad copy
       with IDLE one ``clk`` cycle early fails the top bench at both periods
       (``make -f tests/control/Makefile top-bench-bad``) and the control
       unit bench at both clocks (runs/, 900 MHz grade, its files)
   * - SG-2
     - One make variable picks the build folder but not the grade: the
       design descriptions hold 1.25 ns and no ``+period_ns``, the SDCs fix
       1,250 ps, and the closing levers sit in scripts shared with the
       800 MHz stages, so the 900 MHz bench and power run at 800 MHz and a
       flow change rebuilds the 800 MHz layouts.
     - serious
     - A grade is a set of files (``make ... GRADE=900``, build folder
       ``build/900``): its own design descriptions with 1.111 ns and
       ``+period_ns=1.111`` in every bench run, mode constraints that take
       the period, the crossing bound and the budgets from the grade's
       values, and its own flow settings. The graded mode files serve both
       grades; with the 800 MHz values they give release 1.2's constraints
       exactly (``make constraints-check`` against the record written from
       release 1.2's files, which were then removed).
     - the 900 MHz tile and top built through routing at 1,111 ps (runs/,
       900 MHz grade, first placed timing); a release 1.2 build folder in
       which make finds nothing to redo after this change; ``make
       constraints-check`` and its bad input (a period of 1,251 ps); a clean
       800 MHz build from the graded files equal to release 1.2's record and
       GDS (runs/, Release 1.3, one constraint set)
   * - SG-3
     - The modules keep their names, so the 900 MHz top could bind to
       ``csc_tile``'s sign-off run and views, and be assembled, timed and
       powered with the 800 MHz tile.
     - serious
     - The 900 MHz top's macro entry names ``csc_tile_900``'s sign-off
       report and the 900 MHz build's LEF, GDS and Liberty.
     - sign-off's ``levels`` at ``begonia_csc_900``, run with
       ``csc_tile_900``'s report missing, fails on that report (runs/,
       900 MHz grade); in release 1.3's release run levels passed on
       ``csc_tile_900``'s report, and the top's macro power less eight tiles
       at ``csc_tile_900``'s 4.86 mW leaves 96.51 mW for the memories, 1.12
       times their 800 MHz figure (runs/, Release 1.3)
   * - SG-4
     - An RTL fix chosen by a parameter whose default gives release 1.2's
       logic cannot be set, since the tile is instanced with no parameter
       override and the top has no parent.
     - serious
     - An RTL choice of a grade is a constant in a grade package listed in
       the grade's design descriptions (specification, section 900 MHz
       grade). No RTL change has been needed so far.
     - the 800 MHz netlists equal to release 1.2's record (``make
       release-check`` on a clean build); equivalence passes at both
       900 MHz configurations on the first layouts at the released outline,
       and levels waits for the grade's recorded tile run (runs/, 900 MHz
       grade, first placed timing)
   * - SG-5
     - Release 1.2's checksums are not in the repository (only release
       1.1's start record is), so "the 800 MHz grade is unchanged" has
       nothing to compare with.
     - serious
     - ``eco/release-1.2/record.txt`` holds both levels' netlist, DEF and
       SPEF checksums, GDS checksums with the dates zeroed and figures,
       from a clean build of release 1.2's commit, committed before any
       900 MHz change.
     - ``make release-check`` (18 items equal on a clean build after the
       900 MHz files landed), ``make release-check-bad`` (one cell moved,
       fails), ``make release-xor`` against release 1.2's own build (0 layers
       differ at both levels)
   * - SP-1
     - The scan checks count every scan flop of the final netlist and
       require all to be on chains; the pool's 24 tile and 48 top flops are
       on none, so the tile and top scan checks fail at both grades (the
       800 MHz top would read 4,821 flops against 4,773 chained).
     - serious
     - Every check that counts registers or chains takes the pool's unused
       flops apart, by their clock pin on a pool tie net, and fails unless
       their number equals the pool's unused flops.
     - the tile and top scan runs on the spared layouts, which print the
       unused spare count, and their bad inputs with one spare flop's clock
       off its tie net (``tile-scan-spare-bad``, ``top-scan-spare-bad``);
       flat timing and the targets script count the pool apart the same way
       (runs/, Release 1.4)
   * - SP-2
     - Sign-off's frozen check takes every cell with a clock pin as a clock
       tree sink, so the pool's flops fail as added sinks, and frozen fails
       at all four configurations.
     - serious
     - Each configuration's frozen entry lists the pool's flops by pattern
       (``spare_g*_DFF*``) under except, with the reason.
     - sign-off's frozen check at the four configurations, 0 cells moved,
       removed or resized (runs/, Release 1.4)
   * - SP-3
     - The 800 MHz top's one frozen table compares with release 1.1 and
       lists release 1.2's 23 cells; with the start moved to release 1.3's
       top, those names match nothing, or if removed the release 1.2 proof
       is no longer rerun.
     - moderate
     - Each ECO is compared with the layout that it changed: the spare
       stage with release 1.3's patched top, whose checksums the start
       check ties to release 1.3's record, in which the comparison with
       release 1.1 passed. The README says which comparison each release
       ran.
     - ``top-spare-start`` and ``tile-spare-start`` at both grades (release
       1.3's record), ``spare-start-check-bad`` (one cell moved, fails at
       both grades); the README's frozen row names its start
   * - SP-4
     - dont_touch on every spare stops the tree builder on a flop in a
       later full layout, and blocks connecting any pin of a dont_touch
       instance, so a change cannot cut its spare off the tie.
     - moderate
     - dont_touch on the spare gates and tie cells only; flops FIXED and
       free. The metal-only stage clears dont_touch on each spare that it
       uses and names it in its frozen entry.
     - ``make spare-check`` reads dont_touch on gates and ties and not on
       flops; the trial's metal-only stage cleared dont_touch on the spare
       that it used and ran to GDS at the 800 MHz tile and top, with
       sign-off's frozen check keeping the base layers (runs/, Release 1.4
       trial)
   * - SP-5
     - The tile views' mean clock latency averages over every register
       clock pin, the pool's 24 unclocked flops included, so the tile
       budgets' reference moves or the step stops on a value that is not a
       number.
     - minor
     - The mean is taken over the ``clk`` registers, and the views' report
       counts the pool's flops apart; any other register without ``clk``
       fails the step.
     - the spared tile's views report (6,186 registers and a mean of
       159.2 ps at SS, as release 1.3's), ``make tile-budgets`` on the
       spared views
   * - MO-1
     - With one guard on the whole TILE_EN field, a write of CTRL = 0 on a
       block that is already drained (a drain run twice, or before the
       first fill) clears TILE_EN. The restart by read-modify-write writes
       0x0001, jobs queue with no eligible tile, and every later write of
       TILE_EN is refused, because JOB_EN is 1 and IDLE stays 0. Only a
       reset frees the block, where release 1.4 resumed on a write of
       0xFF01.
     - serious
     - The guard acts per bit. A write always sets the TILE_EN bits that it
       writes as 1 and clears one only while the block is drained, so a
       stranded block is restarted by a write that sets tiles, with no job
       lost. Step 1 of the drain stays a read-modify-write. The change
       takes more spare gates than a guard on the whole field (planned at
       about 18; 13 at each grade as made), and since a change in
       metal alone can neither resize nor buffer, the present setup slack
       of ``hwdata``'s paths into the TILE_EN registers is read first at
       both grades.
     - ``drain_zero`` (CTRL = 0 in mid-traffic at each phase of the two
       clocks, then a drain that must end), ``tile_guard`` (a set taken in
       mid-traffic), ``guard_resets`` (drain, drain, then a restart that
       sets the tiles again); the bench's assertion on every TILE_EN clear
       and its bad copy without the IDLE term (``make guard-bad``); the
       change's setup at SS on the ``hwdata`` paths at both grades
       (``runs/``, Release 1.5, metal change)
   * - MO-2
     - A clear is refused silently in common sequences: PAD then CTRL
       inside one round (jobs go to tiles that software meant to disable),
       a clear right after ``hresetn`` or during a compute reset, and a
       retry loop faster than a round, since every CTRL write starts
       another round.
     - moderate
     - A zero-wait slave cannot see ``hwdata`` in time to answer ERROR, so
       the refusal stays silent. The interface gives the software
       procedure: clear TILE_EN bits only after a STATUS read showing
       bit 1 = 0 and bit 3 = 1 with no CTRL or PAD write since, then read
       CTRL back (interface, section Clearing tile enables).
     - ``tile_guard`` (each refusal reason, a clear taken when drained, PAD
       then CTRL inside one round, the first and last cycle of each
       condition, a read right behind each write), ``guard_resets`` (a
       clear right after ``hresetn``); the interface's procedure
   * - MO-3
     - ``config_busy`` rises some 13.75 ns (800 MHz) or 13.33 ns (900 MHz)
       after ``rst_n`` asserts, so a clear written in that window on a block
       with jobs in flight can be taken, and the bench's assertion fails
       unless its count of jobs in flight restarts at ``rst_n``.
     - minor
     - The specification gives the window with its outcome free, since the
       jobs are lost by the reset (section Crossings). The bench places its
       refusal writes after the bound and restarts its count when ``rst_n``
       asserts.
     - ``guard_resets`` (clears around ``hresetn`` and ``rst_n``, before
       and after the bound, and both resets at their minimum length); the
       bench's assertion running through both resets
   * - MO-4
     - The trial's routing stage takes out and routes again the whole wire
       of every changed net, so the multi-load nets that the guard taps
       change along their length, more masks change than the plan aims at,
       and hold moves on paths that repair left a few ps above their bar,
       which a metal-only change cannot repair.
     - minor
     - The stage adds only the new branches of nets that gain loads and
       cuts tie nets next to the spare pins where the router allows. Its
       record lists each net routed whole and why, and hold at FF is read
       on every rerouted net.
     - the change's record (``runs/``, Release 1.5, metal change: the nets
       routed whole, the masks from the XOR against release 1.4's GDS,
       hold at FF on every rerouted net); sign-off's hold at FF at
       ``begonia_csc`` and ``begonia_csc_900``
   * - AT-1
     - Capture with ``test_mode`` = 1 holds every clock gate open, since
       each test enable is ``scan_en`` or ``test_mode``. A tile's context
       gate with its enable stuck at 0 passes every pattern and never loads
       in use, and the reset term that forces each enable on and the reset
       synchronizer's bypass escape alike. The plan put them in the blocked
       class and took that class out of the denominator, so the tile still
       reported 99%.
     - serious
     - Capture with ``scan_en`` = 0 and ``test_mode`` = 0, the constants of
       mode func, so that the gates follow their enables and the generator
       models them. The reset synchronizer's output is known from
       ``rst_n``, which is held through the load. Blocked faults count
       against test coverage and are reported as a class of their own.
     - the released generator's runs at both grades (``runs/``, Release
       1.6, 01, step g, generator at 968aee7): every collapsed fault on a
       clock gate's enable pin is DT (128 in the tiles and 22 in the band
       at 800 MHz, 176 and 22 at 900 MHz), the bypass's output faults are
       DT, and BL (388 and 389) counts against test coverage. ``make
       atpg-sim`` injected the generator's sample into the simulation of
       the STIL on the final netlist, one fault at a time: 37 faults on
       clock gate enables and 3 in the reset synchronizer's cone at each
       grade among 240 DT faults, all caught, and 4 DC faults caught
       serially. ``make fault-proof`` proved 20 sampled BL faults a grade
       undetectable with ``scan_en`` and ``test_mode`` at 0, and none with
       both free. Open: five of the bypass's input faults (collapsed) are
       RE at each grade, because the synchronizer settles to ``rst_n``
       during the load, and the synchronizer's clock pins (4 faults) end
       RE in the one-frame model.
   * - AT-2
     - About 1,064 collapsed faults on the functional ports' pins and a few
       hundred in logic that reads a pin directly cannot be detected with X
       inputs and unobserved outputs. That alone takes the band's 2%
       allowance outside the memories' shadow.
     - moderate
     - The functional ports' cones are reported by port group beside the
       memories' shadow by macro, and the band's bar applies to the band
       outside both. Every figure is on collapsed faults, with the
       uncollapsed counts beside.
     - the coverage report's lines at both grades (run record Release 1.6,
       01, step g): 16 shadow lines, five port groups (at 800 MHz
       ``hwdata`` 927, AHB-Lite 970, job 2,596, result 1,228, fill 1,455
       collapsed faults), each with its uncollapsed line, and the band
       outside both at 99.531% and 99.442%, which meets its bar. Logic that
       several macros alone observe counts in the shadow, on the first
       macro's line. BL is a column of every line and a list by cause after
       the table, not a line of its own.
   * - AT-3
     - A clean rebuild with the same seed and threads gives the same
       patterns, but a STIL header with the date or the build folder's
       path changes the checksum, so the release check fails on any later
       rebuild.
     - moderate
     - The STIL carries no date and no build path, and two builds at
       different times and in different folders must give the same bytes.
     - ``make atpg-repeat`` (a second run in another folder, every output
       the same bytes, no build path in the STIL), a target of its own,
       not yet run on any form of the generator; the STILs of the first
       runs and of the released form hold no date and no build path.
       Release 1.6's record holds the released form's STIL checksums from
       the working build at both grades, ``make release-check`` compares a
       rebuild with them, and ``make release-check-bad-patterns`` must see
       one turned bit differ; the release run's comparison is not yet
       recorded. The hand-off's read-back also fails a STIL that names a
       date or the build folder.
   * - AT-4
     - ``hwdata`` is taken from the pins at the end of a write's data
       phase, so it is X in every ``hclk`` capture. The drained term of
       release 1.5's guard changes a TILE_EN bit only when the written bit
       is 0, so the guard's spares have no detectable fault, and a defective
       one would ship.
     - minor
     - ``hwdata`` is among the X inputs and a port group of its own, the
       guard's gates are reported by name, and the bench's guard tests
       stand for them at the core level, as the hand-off says.
     - release 1.6's named lists, the same as the first runs': 82
       faults on the 13 used spares at 800 MHz (72 XU, 8 RE on the paired
       inputs of the AOI22 and OAI22, 2 DT on the keep gate of bits 4 to 7)
       and 86 at 900 MHz (72 XU, 12 RE, 2 DT), copied into that release's
       hand-off test folder. Release 1.7's tops hold the guard in
       synthesized logic with no spares used, so no list is written and the
       guard's faults are not counted apart, as the integration notes say
       (section Stuck-at patterns)
   * - AT-5
     - The fallback class for the memories' shadow wrote a word in one
       pulse and read it in the next, but a queue word written at pulse 1
       reaches a register only at pulse 3, and a bank read's address is
       itself queue data, so two pulses recover neither shadow.
     - minor
     - The class uses three ``clk`` pulses for the queue and four for the
       banks with both macros modelled, holds ``job_ready`` and
       ``fill_ready`` low, and counts within the 2,000 patterns.
     - the class was not built. The released form's whole top without it
       reads 97.782% at 800 MHz and 97.488% at 900 MHz (bar 98.0%), short
       by 2,609 and 6,276 collapsed faults (run record Release 1.6, 01,
       step g). Of its untested faults the shadow holds 10,305 (38.9%, 0.86
       points of test coverage) and 10,479 (34.0%, 0.85 points), and the
       tiles' aborted faults 12,956 (48.9%, 1.08 points) and 17,133 (55.6%,
       1.40 points). The class could lift the whole top to 98.64% and
       98.34% at most. The tiles' own bar needs their aborted faults, and
       with the tiles at exactly 99.0% and no class the top would read
       97.97% and 97.99%, so the top's bar needs the tiles above 99.0% or
       part of the shadow. Open.

The review left two points to the design. Groups placed by cell area do not
reach into the band's 6 um memory channels: the grid's points fall in the
bus strips, the centre and the queue and fill areas, and every placed cell,
those in the channels among them, lies within 22.8 um of a spare of each
function at the top (bar 30 um). Sign-off's seeded DRC windows held 72 of
the trial's 75 new polygons at the tile and 74 of 76 at the top; the rest
were checked only by the router's own check and sign-off's routing check
(runs/, Release 1.4 trial).
