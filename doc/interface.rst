Begonia-CSC interface
=====================

This note specifies what is seen at the ports and registers of
``begonia_csc`` and of its tile ``csc_tile``. The arithmetic and the
traversal that produce a result are in the specification (Begonia-CSC
specification, sections Arithmetic and Traversal).

Top ports
---------

Every link is valid/ready: a transfer happens at a rising ``clk`` edge where
both are high. A source holds valid and data until the transfer. ``rst_n``
forces ``job_ready``, ``fill_ready`` and ``res_valid`` low at once, not at
an edge, so a transfer offered in the cycle in which it asserts may or may
not take place at the pins. The reset discards what the block took in that
cycle whether or not the pins showed it: a job gives no result and no
count, and a fill word writes no bank, except that a word 2 can still
commit its segment whole. A result that does not leave at the pins is lost
(Begonia-CSC specification, section Clocks and resets).

=====================  ====  =====  ===========================================
port                   dir   clock  description
=====================  ====  =====  ===========================================
``clk``                in           compute clock, 1.25 ns (1.111 ns in the
                                    900 MHz grade)
``rst_n``              in           compute reset, active low, asynchronous
``hclk``               in           fabric clock, 2.5 ns
``hresetn``            in    hclk   fabric reset, active low, synchronous
``job_valid``          in    clk    a job is offered
``job_data[255:0]``    in    clk    the job
``job_ready``          out   clk    the block accepts a job (registered)
``res_valid``          out   clk    a result is offered
``res_data[47:0]``     out   clk    the result
``res_ready``          in    clk    the traversal unit takes the result
``fill_valid``         in    clk    a fill word is offered
``fill_addr[9:0]``     in    clk    segment address
``fill_word[1:0]``     in    clk    word number, 0 to 2 (3 is dropped)
``fill_data[127:0]``   in    clk    the word
``fill_ready``         out   clk    the block accepts a fill word (registered)
``hsel``               in    hclk   AHB-Lite slave select
``haddr[7:0]``         in    hclk   byte address
``htrans[1:0]``        in    hclk   IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``hwrite``             in    hclk   write
``hsize[2:0]``         in    hclk   transfer size
``hwdata[31:0]``       in    hclk   write data, in the data phase
``hready``             in    hclk   the bus's ready
``hreadyout``          out   hclk   the slave's ready
``hresp``              out   hclk   0 OKAY, 1 ERROR
``hrdata[31:0]``       out   hclk   read data
``scan_en``            in           scan shift enable
``test_mode``          in           test mode
``scan_in[17:0]``      in           scan chain inputs
``scan_out[17:0]``     out          scan chain outputs
=====================  ====  =====  ===========================================

Scan chains 2i and 2i + 1 are those of tile i, chain 16 holds the top's
``clk`` registers and chain 17 its ``hclk`` registers. In functional mode
``scan_en`` and ``test_mode`` are 0.

Job
---

=========  ===========  ===============================================
bits       field        format
=========  ===========  ===============================================
9:0        seg_addr     segment address
37:10      tag          returned with the result
49:38      time         unsigned Q0.12
65:50      org_x        signed
81:66      org_y        signed
97:82      org_z        signed
111:98     rot_00       signed Q2.12; rot_ij at 98 + 14*(3*i + j)
...        ...          ...
223:210    rot_22       signed Q2.12
239:224    t_min        signed
255:240    t_max        signed
=========  ===========  ===============================================

A job is accepted while ``job_ready`` is high. ``job_ready`` is low from
the assertion of ``rst_n`` until the first configuration after its release,
while CTRL.JOB_EN is 0 in the compute domain, and while 63 accepted jobs
wait for dispatch. So with dispatch stopped (TILE_EN 0) the block accepts
exactly 63 jobs, and one more after each dispatch. Jobs are dispatched in
order of acceptance.

Segment and fill
----------------

A segment is 384 bits. Control point k (0 to 3) occupies bits
``96*k + 95 : 96*k``:

========  =========  =====================
offset    field      format
========  =========  =====================
11:0      x open     signed
23:12     y open     signed
35:24     z open     signed
47:36     r open     signed
59:48     x close    signed
71:60     y close    signed
83:72     z close    signed
95:84     r close    signed
========  =========  =====================

Word w of a segment is bits ``128*w + 127 : 128*w``. The bank of a segment
is ``seg_addr[1:0]`` and its row ``seg_addr[9:2]``.

A fill word is accepted while ``fill_ready`` is high. ``fill_ready`` is low
from the assertion of ``rst_n`` until the first configuration after its
release. It falls at the edge that accepts a word 2 while the commit
register is full or is loaded at that edge, and rises at the edge at which
that word 2 enters the commit register, or at the next edge if the staging
rules drop it. The staging rules are in the specification (section Fills
and jobs on one segment). The outcomes where requests meet:

==========================================  ================================
case                                        outcome
==========================================  ================================
words 0, 1, 2 of one segment in order       segment committed by word 2
word 1 or 2 with another address than the   word dropped, staging kept
staged word 0
word 0 while words are staged               earlier staged words discarded
word 2 without word 1 staged                word dropped
``fill_word`` 3                             accepted and dropped
word 2 accepted before or at the edge a     the job reads the new segment
job is accepted, same segment
word 2 accepted after a job, same segment   old or new segment, wholly
word 2 offered as ``rst_n`` asserts         segment written whole, or left
                                            old until it is filled again,
                                            which one is free
job and waiting commit, same bank           job first, unless the commit has
                                            waited four cycles or holds the
                                            job's segment (a bank conflict)
job on a segment whose word 2 waits behind  the job may wait until the
the full commit register                    segment is written, and must if
                                            it was accepted at or after that
                                            word 2 (a bank conflict each
                                            cycle)
two fills to one segment                    the later commit wins
==========================================  ================================

Result
------

=========  ======  =============================================
bits       field   meaning
=========  ======  =============================================
27:0       tag     the job's tag
28         hit     1 if a leaf survived
44:29      t       t_lo of the chosen leaf, or t_max on a miss
47:45      u       leaf index of the chosen leaf, 0 on a miss
=========  ======  =============================================

Every accepted job gives exactly one result. Results of different tiles
leave in any order, and the tag identifies them. ``res_valid`` is forced low
from the assertion of ``rst_n``, and results of jobs in flight at a compute
reset are lost.

AHB-Lite registers
------------------

The slave serves 32-bit word transfers at word-aligned addresses with zero
wait states. IDLE and BUSY get a zero-wait OKAY. A NONSEQ or SEQ transfer
with ``hsize`` other than 2, with ``haddr[1:0]`` not 0, to an unmapped
address, or a write to a read-only register gets the two-cycle ERROR
response and has no effect. The address phase is taken only while
``hready`` is high. ``hrdata`` carries the register in the data phase of an
OKAY read and is 0 otherwise, also for a read whose address phase falls
while ``hresetn`` is low. A read in the cycle after a write to the same
register returns the new value, which for CTRL holds the TILE_EN bits as
the write kept or took them.

=======  ==========  ====  ==============================================
address  register    kind  fields (reset value)
=======  ==========  ====  ==============================================
0x00     CTRL        RW    [0] JOB_EN (0), [15:8] TILE_EN (0xFF); a
                           write clears a TILE_EN bit only while the
                           block is drained (below)
0x04     PAD         RW    [11:0] slab padding (0)
0x08     SNAP        RW    write [0] = 1 requests a counter snapshot;
                           reads 0
0x0C     STATUS      RO    [0] compute domain in reset, [1] configuration
                           pending or in transfer, [2] snapshot pending or
                           in transfer, also in the data phase of a SNAP
                           write with bit 0 = 1, [3] IDLE: no accepted job
                           is without its result
0x10     JOBS        RO    jobs accepted
0x14     RESULTS     RO    results transferred at the result port
0x18     HITS        RO    of those, results with hit 1
0x1C     NODES       RO    subdivision nodes, all tiles
0x20     FILLS       RO    segments written into a bank
0x24     CONFLICTS   RO    dispatch cycles lost to bank conflicts
=======  ==========  ====  ==============================================

A write to CTRL takes JOB_EN as written and sets every TILE_EN bit that it
writes as 1. It clears a TILE_EN bit that it writes as 0 only if the block
is drained at the ``hclk`` edge that ends the write's data phase, judged on
the state before the write:

- JOB_EN, as last written, is 0.
- No configuration round is pending, in transfer or in its two-cycle tail.
  This is STATUS[1] as it stood before the write. A read in the write's
  data phase shows bit 1 set, since the write itself starts a round.
- IDLE is 1, as a read ending its address phase at that edge would show it.

Otherwise the bit keeps its value. A refused clear is silent. The write
gets OKAY, takes JOB_EN and the bits written as 1, and starts a round like
any other CTRL write. A zero-wait slave answers a write before ``hwdata``
arrives, so it cannot answer ERROR. Software that clears TILE_EN bits
follows the procedure of section Clearing tile enables below.

Bits not listed read 0 and ignore writes. The counters are 32 bits, wrap,
and are cleared by ``rst_n``. A counter read returns the value of the last
completed snapshot, and 0 after ``hresetn``; it never waits for the compute
domain. A snapshot requested while the compute domain is in reset completes
after the reset ends, with the counters as they stand then.

Each counter counts its event at one ``clk`` edge, and its count holds the
event a fixed number of ``clk`` cycles after that edge:

==========  ================================================  ======
counter     event, at the ``clk`` edge                        delay
==========  ================================================  ======
JOBS        that accepts a job at the job port                2
RESULTS     that transfers a result at the result port        2
HITS        that transfers a result with hit 1                2
NODES       that ends a node's stack read, in any tile        3
FILLS       that writes a segment into its bank               2
CONFLICTS   that ends a dispatch cycle lost to a bank         2
            conflict
==========  ================================================  ======

A snapshot copies all six counts at one ``clk`` edge, so it holds exactly
the events whose edges lie more than their delay before that edge. A bank
conflict is a cycle in which the job at the queue head has a tile to go to
and waits for a segment's write (section Segment and fill). A job can wait
several cycles for one segment whose word 2 waits behind the full commit
register, so CONFLICTS can exceed FILLS.

Configuration written to CTRL or PAD takes effect in the compute domain
within the time in the table of section Draining the block after the
``hclk`` edge that ends the write's data phase. Jobs dispatched before then
use the old values. TILE_EN stops dispatch to a tile, which finishes the
jobs it holds. The slab padding of a job is the one current at its
dispatch. Writes to CTRL or PAD during a transfer are sent in the next
round, and the last written values always arrive. AHB-Lite writes never
wait. STATUS[1] is set from the write that starts a round until two
``hclk`` cycles after the round has ended. It reads 0 within the time in
that table after the last CTRL or PAD write, and STATUS[2] after the last
SNAP write with bit 0 = 1.

JOB_EN resets to 0, because after power-up the curve banks hold whatever
the SRAMs wake with, and a job accepted before L1 has filled its segment
would be answered from that content. Software sets JOB_EN after the first
fill. What ``job_ready`` does after a reset depends on which reset it was:

=====================  =====================================================
reset                  ``job_ready`` afterwards
=====================  =====================================================
both (power-up)        low until a write of JOB_EN = 1 has taken effect in
                       the compute domain
``hresetn`` alone      JOB_EN reads 0 at once. The compute side keeps the
                       old JOB_EN until the round that the reset starts, so
                       ``job_ready`` falls within the bound of the table
                       below after the last ``hclk`` edge that samples
                       ``hresetn`` low. Jobs accepted before then are
                       answered.
``rst_n`` alone        the live registers are sent again after the reset,
                       so ``job_ready`` follows the live JOB_EN
=====================  =====================================================

IDLE (STATUS[3]) is 1 when every job accepted at the job port has had its
result transferred at the result port. A result held back by ``res_ready``
low still counts as in flight. The compute domain counts accepted jobs less
transferred results, and the count reaches the fabric side through a
synchronizer, so IDLE lags the transfers. A read returns the state as it
stood before the ``hclk`` edge that ends the read's address phase, by at
least the least lag and at most the greatest lag of the table below. IDLE
never reads 1 while an accepted job lacks its result, beyond that lag. A
compute reset empties the block, so IDLE reads 1 during ``rst_n`` and after
it until a job is accepted (the results of jobs in flight are lost). The
reset reaches the count through the reset synchronizer, so a read shows it
once its address phase ends the time in the table after ``rst_n`` asserts.
A job offered as ``rst_n`` asserts can be taken inside the block although
``job_ready`` shows no transfer (section Top ports). On an idle block it
then holds IDLE at 0 for one or two ``clk`` cycles before the reset sets
it, so a read that ends within the time in the table ("IDLE shows
``rst_n``") can show 0 before it shows the reset. This happens only while
the compute side's JOB_EN is 1.
After power-up IDLE reads 1. ``hresetn`` does not change IDLE, which after it shows the compute
domain's state.

Draining the block
~~~~~~~~~~~~~~~~~~

Before a compute reset, a change of PAD, a clear of TILE_EN bits, or a fill
of segments that jobs may read, software drains the block:

1. Read CTRL and write it back with JOB_EN = 0 and TILE_EN unchanged.
2. Read STATUS until bit 1 reads 0.
3. Read STATUS until bit 3 reads 1.

From the read that ends step 3, no job is accepted and none is in flight,
at every phase of the two clocks. Step 1 keeps TILE_EN as it was, since a
tile that is not enabled gets no dispatch and the jobs queued for it would
never finish. A write of CTRL = 0 in mid-traffic does not hang step 3. It
clears JOB_EN, but its clear of TILE_EN is refused, so the tiles stay
enabled and the queued jobs finish. On a block that is already drained (a
drain run twice, or before the first fill) the same write is taken as
written and disables every tile. The restart must then write the TILE_EN
bits that it wants together with JOB_EN = 1, since a read-modify-write of
CTRL would keep them at 0.

The guarantee rests on the order of two crossings. JOB_EN = 0 takes effect
at a ``clk`` edge, and the last job can be accepted one ``clk`` cycle later.
That job shows in IDLE before STATUS[1] can read 0 (the round's last three
crossings at their fastest, and the two-cycle tail), with the margin of the
table below whenever every crossing is within its bound of one ``clk``
period.

The figures depend on the grade's ``clk`` period. The specification derives
each of them (Begonia-CSC specification, section Crossings):

===============================================  ===============================================  ========  ========
figure                                           counted from                                     800 MHz   900 MHz
===============================================  ===============================================  ========  ========
configuration in the compute domain, latest      the ``hclk`` edge that ends a CTRL or PAD        41.25 ns  38.89 ns
                                                 write's data phase
STATUS[1] reads 0, read ending after             that edge of the last CTRL or PAD write          75.00 ns  71.67 ns
STATUS[2] reads 0, read ending after             that edge of the last SNAP write with bit 0 = 1  70.00 ns  66.67 ns
IDLE lag, least                                  a job's acceptance or a result's transfer        6.25 ns   6.11 ns
IDLE lag, greatest                               a job's acceptance or a result's transfer        12.50 ns  12.22 ns
STATUS[0] shows ``rst_n``, read ending after     the assertion of ``rst_n``                       13.75 ns  13.33 ns
IDLE shows ``rst_n``, read ending after          the assertion of ``rst_n``                       15.00 ns  14.44 ns
clear of TILE_EN after ``rst_n``, latest         the assertion of ``rst_n``                       13.75 ns  13.33 ns
STATUS[0] shows its release, read ending after   the release of ``rst_n``                         16.25 ns  15.56 ns
``job_ready`` and ``fill_ready`` rise, latest    the release of ``rst_n``                         8.75 ns   8.33 ns
``job_ready`` low after ``hresetn`` alone        the last ``hclk`` edge that samples ``hresetn``  20.00 ns  19.17 ns
                                                 low
last job of a drain accepted                     the ``clk`` edge at which JOB_EN = 0 takes       1.25 ns   1.11 ns
                                                 effect
that job in IDLE, latest                         that edge                                        13.75 ns  13.33 ns
STATUS[1] reads 0, earliest                      that edge                                        17.50 ns  17.22 ns
drain margin                                     the two rows above                               3.75 ns   3.89 ns
===============================================  ===============================================  ========  ========

A read ending after a time is one whose address phase ends at that time or
later. The figures after a write hold while neither reset is asserted. The
rise of ``job_ready`` and ``fill_ready`` holds for a compute reset of at
least its minimum length with ``hresetn`` high, and ``job_ready`` rises
then only if JOB_EN = 1 was written and had taken effect before ``rst_n``
asserted. At 800 MHz the ``hresetn`` figure is 16 ``clk`` cycles.

Clearing tile enables
~~~~~~~~~~~~~~~~~~~~~

A TILE_EN bit can be set at any time, and the write takes it. Software
clears TILE_EN bits as follows:

1. Drain the block (section Draining the block) and read STATUS until one
   read shows bit 1 = 0 and bit 3 = 1.
2. With no CTRL or PAD write since that read, write CTRL with the new
   TILE_EN. The same write may set JOB_EN = 1 to restart the block.
3. Read CTRL back. If a bit that was written as 0 reads 1, the clear was
   refused. Software then goes back to step 1, since the refused write has
   started a round of its own.

A clear is refused in these cases:

- JOB_EN is 1.
- A configuration round is pending, in transfer or in its tail. This
  covers every write after ``hresetn`` until the round that the reset
  starts has ended with its tail. It covers every write during and after a
  compute reset, from the time the fabric side has seen the reset (at the
  latest the time in the table above after ``rst_n`` asserts) until the
  round after the reset has ended with its tail. It covers every write
  inside the round of an earlier CTRL or PAD write, from the cycle after
  that write's data phase, so a retry faster than a round is refused too.
- IDLE is 0, because a job has been accepted and lacks its result. A result
  held back by ``res_ready`` low counts.

With JOB_EN = 0 and no round pending, a write whose data phase ends between
the assertion of ``rst_n`` and the time in the table above can find IDLE
already showing the reset before the reset has made a round pending, so its
clear can be taken although jobs were in flight when the reset asserted.
Those jobs are lost by the reset either way, and whether such a clear is
taken is free.

Tile ports
----------

All tile ports are on the edge that faces the band. Every input goes into a
register at that edge and every output leaves from one.

======================  ====  ==============================================
port                    dir   description
======================  ====  ==============================================
``clk``                 in    compute clock
``rst_n``               in    reset, active low, synchronous to ``clk``
``beat_valid``          in    a beat is present
``beat_index[1:0]``     in    beat number, 0 to 3
``beat_data[191:0]``    in    beat
``beat_credit``         out   one pulse per freed input buffer
``result_valid``        out   one pulse per result
``result_data[47:0]``   out   result, as at the top
``result_credit``       in    one pulse per freed band FIFO entry
``node_done``           out   one pulse per subdivision node
``scan_en``             in    scan shift enable
``test_mode``           in    test mode
``scan_in[1:0]``        in    scan chain inputs
``scan_out[1:0]``       out   scan chain outputs
======================  ====  ==============================================

A job is four beats in consecutive cycles, index 0 to 3, sent only while the
band holds a credit for the tile. The tile starts with two beat credits and
four result credits after reset.

=====  ========  ==========================================================
beat   bits      contents
=====  ========  ==========================================================
0      47:0      origin (x, y, z)
0      173:48    rotation, as in the job
0      185:174   time
0      191:186   0
1      191:0     segment bits 191:0 (control points 0 and 1)
2      191:0     segment bits 383:192 (control points 2 and 3)
3      27:0      tag
3      43:28     t_min
3      59:44     t_max
3      71:60     slab padding
3      191:72    0
=====  ========  ==========================================================
