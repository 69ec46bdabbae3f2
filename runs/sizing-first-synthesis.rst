Sizing at the first synthesis
=============================

The complete tile was synthesized at SS with LVT logic at both allowed
context counts, with the tool's layout estimate for timing.

========  =======  =========  ==========  ===================================
contexts  cells    registers  area (um2)  timing by estimate
========  =======  =========  ==========  ===================================
2         20,058   5,340      3,004       meets 1.25 ns by 23 ps
3         21,517   6,173      3,319       -99 ps in a first trial, met after
                                          the multiplier was split
========  =======  =========  ==========  ===================================

Both counts lie below the planned 25,000 cells, and 3 comes nearer, so
``JOBS_PER_TILE`` is 3 and the planned tile size is corrected to about 21,500
cells. The worst path at 3 contexts in the first trial was the projection's
17 x 14 multiply in one stage (``u_project.product_q``, -99 ps). The multiply
was then split into partial products across its two stages, which met the
clock at both counts.

The band synthesized to 11,774 cells with control, against the planned 18,000,
before hold and repair buffers.
