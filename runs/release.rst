Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean checkout with ``build/``
empty, at a pinned thread count. It is not made yet.

First attempt (stopped)
-----------------------

Started on 2026-12-26 at 15:59:37 UTC, after r13 had passed its stages'
checks but before its sign-off run, from a clean clone of commit
``7d49bb4`` with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

It ran beside r13's sign-off run and own checks, and was stopped with the
session in its ECO stage, so it gives no verdict. What it had made by then
equals r13 wherever it was compared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Compared with r13
   * - Synthesis
     - 15:59 to 16:04
     - ``1_2_yosys.v`` byte-identical to r8's, which r13 uses (``cmp``)
   * - Floorplan, placement, slice placement
     - 16:04 to 16:37 (global placement 17 min 12 s)
     - the same slice region line and a byte-identical ``slice_sites.txt``
       (1,536 registers)
   * - Clock tree
     - 8 min 17 s
     - not compared
   * - Global route
     - 47 min 31 s
     - WNS -1.19 ps, TNS -1.19 ps, the same useful-skew and slew-round lines
       (r13: -1.2 ps, one thread)
   * - Detailed route (14 threads)
     - 1 h 12 min 29 s (17:33 to 18:46), peak 26.5 GB
     - 21,477, 2,690, 1,910, 42, 5, 5 and 0 violations after passes 0 to 6,
       as r13's (12 threads)
   * - ECO, first swap step
     - 18:46 to 18:52
     - extracted -36.4 ps, TNS -65.9 ps, hold -0.9 ps, no slew miss; 75
       cells to SLVT, 3 to LVT, 1 SRAM gate; then -5.6 ps, hold +0.3 ps:
       every line as r13's
   * - ECO, buffered step
     - from 18:52; still in its detailed route at 19:17
     - 1 buffer, 1 cell resized, pins swapped on 3, the same 13 nets, the
       resizer's +10.4 ps, and 181 violations after the route's first pass:
       as r13's

The flow thus repeated r13 through the detailed route and the ECO's first
step, and into the buffered step, at other thread counts. Whether the rest
(the end of the buffered step, the second swap step, the sign-off run and
the own checks) repeats is what the next attempt decides. ``make signoff`` now runs the sign-off command beside the own
checks (commit ``a165b13``); one after the other, as in this attempt, they
would have taken an estimated 2 h 10 min after the views (r13: 29 min for
the sign-off command; the own checks, run beside it there, are put at about
100 min in a row, 41 min of it the idle ratio's model build at 2 jobs).
