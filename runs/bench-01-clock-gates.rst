Bench 01: clock gates seen by the bench
=======================================

Sign-off's mutant check at the top had left two survivors that change only
which clock gate opens: ``u_crossbar.dispatched1_q`` stuck at 1 (drawn as 24,
and as 25 once commit b1fd742 changed the band's sources) and ``!half_leaf``
stuck at 1 in ``u_subdivide.context_child_write`` (99). Neither changes what
leaves the block, so no check at the ports can tell them from the design.

The specification now gives, for each of the 332 gates (44 in the band, 36 in
each tile), the edges at which it must be open (section Clock gating), and
the bench checks it. The expected loads come from the transfers at the ports
and the reference model's traversal, not from the gates' own enables. A
monitor bound to every gate cell counts its openings. Sign-off's design check
rejects a bench that reaches inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design:
         tb/csc_gate_monitor.sv:302 bind ICGx1_ASAP7_75t_R

so the monitor stays out of the sign-off bench's file list, and ``make
gate-check`` runs all twelve bench runs with it bound and ``+gate_check``
(about 18 s). In sign-off's bench the expected side is inert.

Each mutant was run through the twelve clock gate runs on sign-off's own
mutated RTL (``+signoff_mutant=N``):

=======================================  ===============  ==================================================
mutant                                   runs that fail   first message
=======================================  ===============  ==================================================
none                                     0 of 12
25, ``dispatched1_q`` stuck at 1         12 of 12         high half copy and tail 2 gate opened with no job
                                                          in flight
99, ``!half_leaf`` stuck at 1            7 of 12          stack entry 1 gates opened 1779 times, the jobs
                                                          load them 1754 to 1758 times
94, far-z root term                      0 of 12          (proved equivalent)
96, conflict wait count                  0 of 12          (proved equivalent)
=======================================  ===============  ==================================================

Mutant 99 is caught with a thin margin, because it only opens gates in
context 2 of one tile, and results with more than one allowed outcome widen
the range of expected loads; the workload run alone does not catch it.
Mutants 94 and 96 stay listed as survivors: a proof with Yosys showed each
equal to the design (94 gives the same root result for every input; 96
counts 0, 3, 2, 1, 4 where the design counts 0, 1, 2, 3, 4 and still forces
the commit after four losses), and a check that drops another term or
inverts another bit fails the same proof. These proofs were run once by
hand and are not part of the repository.

After the change, sign-off's bench passed 16 of 16 at the top and the tile,
the top's mutants caught 29 of 30 (survivor 25) with 18 of 20 controls
(99 set aside by the tool's own rule), and the tile's caught 30 of 30 with
20 of 20 controls.

``make gate-check-bad`` forces the crossbar's high half gate open (the check
fails at cycle 23 with the first message above), then opens a halving gate of
tile 3 only while a job is in flight, which only the counts can see (it fails
with 5,389 openings against 3,995 to 3,996 loads), and runs the same bench
with nothing forced, which passes.

Weaknesses: the dispatch gate has only a lower bound and the no-job rule,
the fabric-side gates only upper bounds, and the check does not run on
netlists, whose gate cells the gate-level runs flatten.
