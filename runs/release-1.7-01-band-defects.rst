Release 1.7, 01: two band defects
=================================

Both defects were found after release 1.6 by working cycle-by-cycle cases
through the band's RTL. Neither showed in a test of release 1.6: a
zero-delay simulation cannot show the first, and no test counted the
conflicts of the second exactly.

Reset assertion reaching the port registers
-------------------------------------------

``reset_now_n`` is the AND of the reset synchronizer's second stage, which
``rst_n`` clears asynchronously, and the last plain stage. It forces
``job_ready``, ``fill_ready`` and ``res_valid`` low at once. Release 1.6's
fill and job ports then used the forced pins inside:

.. code-block:: text

   assign fill_accepted = fill_valid & fill_ready;   // csc_fill_stage
   assign job_accepted = job_valid & job_ready;      // csc_job_port

so the raw assertion reached the D input of ``input_valid_q`` and
``in_valid``, both ``ready_q`` and the enables of the input registers'
clock gates (``u_fill.u_input_gate``, ``u_job_port.u_data_gate``) with no
timing relation to ``clk``. An assertion inside the gates' setup window can
give a runt gated clock, so that some of the fill input flops take word 2
and others keep word 1; the commit register then loads the mixed word, and
``commit_write``, which no reset held, writes it at the second edge as the
synchronous reset lands. The bank keeps the mixed segment through the
reset. Design review DR-19 had named the hazard and called it fixed.

The fix (``csc_fill_stage``, ``csc_job_port``, ``csc_bank_array``): the
three pins alone take the forcing; the ports accept from their registered
``ready_q``; ``commit_write`` is gated by the synchronized reset
(``reset_n``), so no bank is written from the second edge after the
assertion. A word that the block takes while the pin is already low could
write a bank two edges later at the earliest, so it never does.

The check that fails before the fix is ``make reset-reach``
(``tests/reset/reset_reach.py``): the top's RTL elaborated flat, traced
from ``rst_n`` and the synchronizer's stages to the first registers, clock
gate enables, macro pins and ports.

.. code-block:: text

   release 1.6's RTL: 6 findings
     u_fill.input_valid_q, u_job_port.in_valid, u_fill.ready_q,
     u_job_port.ready_q, u_fill.u_input_gate, u_job_port.u_data_gate
   release 1.7's RTL:
     RESET REACH PASS: rst_n and the synchronizer reach only the synchronizer,
     u_control.reset_delayed_n and job_ready, fill_ready, res_valid

``make reset-reach-bad`` runs it on four edited copies (fill or job port
accepting from its pin, ``reset_n`` taken from the forced reset,
``res_valid`` without its forcing), each caught. The bench's ``resets`` run
now offers word 2 of a segment whose words 0 and 1 are staged as ``rst_n``
asserts (just after an edge, just before one, at random points) and checks
that jobs see the old segment until it is filled again. That run passes on
both RTLs, since a zero-delay simulation takes the pin's value; on a copy
whose banks take a commit write while ``reset_n`` is low it fails
(``make band-bench-bad``, case ``commit-in-reset``).

Two conflicts for one commit
----------------------------

``pending_segment`` in ``csc_bank_array`` held the job at the queue head
for every word 2 in the fill input register with the job's address, also
one accepted at the last edge. With a job on segment S accepted every
cycle, each culled at the root, and words 0, 1 and 2 of S accepted inside
the stream, the head was held once by the word 2 in the input register and
once more by the commit register: CONFLICTS rose by 2 and two dispatch
cycles were lost, where the specification gives one.

A job accepted at edge A is written into the queue at A+1 and read at A+2
at the earliest, so the jobs at the head in the two cycles after a word 2's
edge were accepted before it and may read the old segment. The fix holds a
job only for a word 2 that has waited at two edges behind a full commit
register (``word2_waited_one_q``, ``word2_waited_two_q``); the commit
register's own rule (the commit writes first) is unchanged.

The bench test ``head_commit`` runs the case at each of the eight phases of
the tile rotation and checks CONFLICTS through a SNAP read, the time of the
last result, and that the jobs accepted at and after the word 2 edge read
the new segment:

==========================  =======================  =======================
figure, each of 8 phases    release 1.6's RTL        release 1.7's RTL
==========================  =======================  =======================
CONFLICTS rise              2                        1
dispatch cycles lost        2                        1
jobs after word 2 correct   yes                      yes
==========================  =======================  =======================

In the bench's ``fills`` run (seed 3) CONFLICTS fell from 40 to 28 for 103
commits. ``make band-bench-bad`` holds a copy with the old hold
(``head-wait``), which ``head_commit`` fails on two conflicts at both
grades' periods.

What was not checked
--------------------

- The reach check reads the RTL, not the synthesized netlist, so a
  restructuring by synthesis that pulled a forced pin into internal logic
  would not be seen; sign-off's equivalence and crossing checks compare
  the netlist with the RTL.
- No simulation with delays shows the race itself; the reach check shows
  that the path no longer exists.
- The result-stream part of ``head_commit`` compares the time of the last
  result with a stream of the same phase without the fill, which the
  specification does not fix; a later change to the result merge could
  break that part of the check.
