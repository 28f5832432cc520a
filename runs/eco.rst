ECO stage and the flow against sign-off
========================================

r1 signed off at -62.1 ps (TNS -606 ps over 38 endpoints) after -26.4 ps at
its global route, so sign-off read 36 ps worse than the flow's last repair.
The frozen RTL did the same: r5 stood at -28.8 ps at global route and at
-61.9 ps on its routed database.

Cause
-----

The flow's last repair runs at global route, on parasitics estimated from
the route guides, and the tree's clock arrivals there are estimated too.
Sign-off extracts the routed layout and reads the committed constraints
again, so that the port budgets count from the extracted tree. Both read the
same Liberty, derates (5% on cells and nets, 10% on the SRAMs, which have a
typical view only) and corners, so the difference lies in the parasitics and
the clock arrivals that follow from them, not in the derates or the corner
handling.

Fix
---

The last repair before detailed routing (at global route) now keeps a
setup margin of 35 ps, the gap that r1 and r5 showed, and repairs slew and
capacitance with a fifth of the limit in hand (flow/pre_grt.tcl).

``make eco`` (flow/eco.tcl) then runs between routing and the final report,
on the routed and filled database:

- extract with the kit's rules, write the SPEF and read it into the slow and
  the fast corner each by itself, then read the committed constraints again;
- swap cells between the LVT and SLVT flavour on the failing setup paths
  (the two flavours share outline and pins, so no wire changes);
- only if a setup, hold, slew or capacitance miss is left and
  ``ECO_BUFFERED`` is 1 (it is 0, see below): repair with buffers and new
  sizes, legalize only the new and resized cells (every other
  cell is locked), take the wires off every net whose pins changed, route
  those nets globally from the flow's guides and in detail, and put the fill
  back;
- extract again and report.

``make final`` reads its result. The routed database before it stays as
5_3_fillcell.odb, so the stage can be run again on its own.

Results
-------

The stage's first reading agrees with sign-off. On r1's routed database
(run r1e, the same database that was signed off) it read -62.1 ps, TNS
-606.0 ps and hold +2.1 ps, against sign-off's -62.1 ps, -606 ps and
+2.0 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS
     - ECO input WNS / TNS
     - Hold at input
     - Slew misses at input
     - Repair
     - After repair (estimate)
   * - r1e (r1's routed database)
     - -26.4 ps
     - -62.1 / -606.0 ps
     - +2.1 ps
     - 107
     - 65 slew buffers, 68 cells resized (51 Vt swaps), 97 hold buffers
     - +10.2 ps
   * - r5 (frozen RTL)
     - -28.8 ps
     - -61.9 / -498.8 ps
     - +4.2 ps
     - 34
     - 56 slew buffers, 66 cells resized (56 Vt swaps), 31 hold buffers
     - +10.4 ps

The figures after repair are the repair's own, before the changed nets are
routed again (new nets are then estimated with the wire load model,
EST-0027). Both rows above are from the first version of the stage, which
went straight to buffers and new sizes.

The Vt-swap figures of the stage's second version (r5: -61.9 ps to +1.9 ps
with 25 swaps, commit e64c089) are void. That version used the resizer's own
move (``repair_timing -sequence vt_swap``), and on the routed database the
resizer took the wires off the nets around every cell that it swapped: the
database it wrote had 89 signal nets without a wire (counted with odb on
r5's 5_4_eco.odb; 5_3_fillcell.odb had none), and the extraction after it
left them out, so their paths read fast. Without the flow's guides loaded the
same command crashed (exit 139). A test on r5 showed that ``replace_cell``
keeps every wire, with or without the guides.

The stage now makes its own swaps with ``replace_cell`` (commit 97beb41):

- setup: on each path under the 10 ps margin, worst first, every LVT cell of
  the data path and the flops at both ends take their SLVT flavour, pass by
  pass until no path is under the margin or a pass changes nothing;
- slew and capacitance: the driver of each net with a miss takes its SLVT
  flavour;
- hold: on each path with a hold miss, SLVT cells whose setup slack exceeds
  twice the setup margin go back to LVT;
- after each round the layout is extracted again (ECO_ROUNDS, 3), and the
  stage fails if any net with two or more pins has no wire.

Extraction itself repeats exactly: two extractions of r5's routed database in
one session gave the same 604,053 RC segments and the same file apart from
its date line, and one swap changed neither.

On r5 (run r5e, the frozen RTL's routed database of the previous flow)::

  ECO before
  worst slack max -61.9
  tns max -498.8
  worst slack min 4.2
  ECO before: 34 slew and 0 capacitance violations
  ECO setup pass 1: 57 endpoints under 10 ps, 199 cells swapped to SLVT
  ECO setup pass 2: 0 endpoints under 10 ps, 0 cells swapped to SLVT
  ECO: 30 drivers of 33 slew or capacitance misses swapped to SLVT
  ECO round 1: 229 cells swapped
  ECO after round 1
  worst slack max 10.3
  tns max 0.0
  worst slack min 0.7
  ECO after round 1: 24 slew and 0 capacitance violations

A first version that left the flops out stopped at -8.8 ps (TNS -14.5 ps)
with 20 endpoints whose data paths were SLVT throughout. The 24 slew misses
that are left lie on nets of about 200 um of routed wire (two-pin nets
between the placement's buffers, 114 to 136 um apart): routed, they were 1.5
times their HPWL with a third on M2 and M3, and even a BUFx12f in SLVT left
the worst at 362 ps against the 320 ps limit (``replace_cell`` trial of
every buffer size on r5's extraction). They need a buffer, which the stage
cannot add without a whole new detailed route (below), so the cause is taken
up before routing (r9).

On the closure runs (stage of a3e59fb, with the SRAM gate swap and the
fresh-copy write):

.. list-table::
   :header-rows: 1

   * - Run
     - In: setup / TNS / hold / slew misses
     - Swaps
     - Out: setup / hold / slew misses
     - Sign-off
   * - r8
     - -20.5 ps / -50.8 ps / -1.7 ps / 24
     - 59 setup, 2 slew drivers, 1 SRAM gate (u_gru, for hold)
     - +18.1 ps / +2.3 ps / 15
     - +18.1 ps SS, +2.3 ps FF: equal to the stage
   * - r9 (long nets split at global route)
     - -11.5 ps / -43.9 ps / +2.3 ps / 1
     - 9 setup, 1 slew driver
     - +11.4 ps / +2.3 ps / 1
     - see ``runs/signoff.rst``
   * - r12 (useful skew and slew rounds at global route)
     - -64.2 ps / -116.2 ps / -2.6 ps / 20
     - 87 setup, 1 slew driver, 1 hold, 1 SRAM gate
     - -27.6 ps / +2.1 ps / 14
     - see ``runs/signoff.rst``

On r12 the one endpoint left, ``u_regs.access_rdata[16]`` at -27.6 ps, has
every cell of its path in SLVT already, so a second pass found nothing to
swap; its path crosses the die through 18 buffers on split long nets
(``runs/route.rst``). The 14 slew misses left, 321 to 324 ps at SS, are all
loads of one net, ``net11452`` (91 loads in u_unpack around x = 17 um,
y = 98 to 105 um), whose driver ``place11453`` is a BUFx10 already in SLVT,
so round 2 swapped nothing; the global route had seen it under the limit. r12's first ECO
run crashed (signal 11 in ``sta::Path::vertex``) in the hold step, reading
the pins of path ends kept from one ``find_timing_paths`` call after the
setup and slew swaps; the hold step now takes the ends by name and finds
each path again, as the setup step does, and the second run completed.

On r8 the remaining hold miss (-1.4 ps at ``u_gru.u_sram/addr_in[1]``, FF)
had an LVT data path throughout; swapping u_gru's own SRAM gate to SLVT
clocked the SRAM earlier and took it to +2.3 ps, with setup unchanged.

Buffered step on the extraction (r13)
-------------------------------------

r12 ended the swap step at -27.6 ps with its worst path SLVT throughout,
and with 14 slew misses on one net whose driver was SLVT already. Both need
new sizes or buffers. The stage's first buffered step could not be used:
with placement estimates it saw hold misses that the extraction did not
(r5: 357 hold buffers). Read on r12's routed database with the swap step's
extraction loaded and no estimate made (run r12e, 2 threads), the resizer
keeps the extracted RC of every net that it does not change, and mended
both classes in its own view::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  ... repair_timing -setup -setup_margin 10
  [INFO RSZ-0051] Resized 9 instances: 7 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0043] Swapped pins on 4 instances.
  worst slack max 10.3
  worst slack min 2.1

Since commit ``c8c57a8`` the stage is three steps (``mk/flow.mk``):

1. Vt swaps on the routed database (flow/eco.tcl, 5_3_fillcell.odb to
   5_4_eco_swap.odb), as before;
2. only if a miss is left, the buffered step (flow/eco_route.tcl): repair
   of slew and capacitance (10% margin), setup (10 ps margin) and, where a
   miss is left, hold (2 ps margin) on the extraction; legalization of the
   new and resized cells only; the wires taken off every net whose pins
   changed; an incremental global route from the flow's guides; and a
   detailed route of the block (5_4_eco_route.odb);
3. Vt swaps again on the new routes (5_4_eco.odb), each step extracting
   again, and the database written from a fresh copy.

The detailed route in step 2 is not limited to the changed nets: on r12e
its track assignment covered every net again (306,980 vertical wires). On
the kit's gcd example, a detailed route of the routed database with one
net's wire removed changed the wires (length or shape count) of 6 of its
441 nets, and marking the other nets' wires FIXED changed nothing. Started
from the existing routes, the router's first pass leaves few violations,
so the step costs less than half of a first detailed route (below).

Run r13 (global route of ``d9ad401``, detailed route at 12 threads in
1 h 8 min, 0 violations; ECO of ``c8c57a8`` at 14 threads, 47 min)::

  step 1, in:   worst slack max -36.4  tns max -65.9  worst slack min -0.9  0 slew misses
  step 1:       75 cells to SLVT on 4 endpoints, 3 to LVT for hold, 1 SRAM gate to SLVT
  step 1, out:  worst slack max -5.6   (u_regs.access_rdata[16])  worst slack min 0.3
  step 2:       1 buffer (slew margin), 1 cell resized, pins swapped on 3,
                13 nets routed again
                detailed route: violations 181, 113, 114, 1, 0 after passes 0 to 4,
                29 min 27 s in the router, peak 28.3 GB
  step 3, in:   worst slack max 10.7   tns max 0.0   worst slack min 0.3   0 slew misses
  step 3:       0 swaps

Step 2's route moved the resized path end from -5.6 ps to +10.7 ps in the
extraction after it, 0.3 ps more than the resizer's own +10.4 ps.

Open
----

- The buffered step's detailed route goes over the whole block again
  (r13: 29 min at 14 threads, peak 28.3 GB), and a few nets that the step
  did not touch come out of it with other wires: on r13, 78 of 68,412 nets
  differ in wire length or shape count between 5_4_eco_swap.odb and
  5_4_eco_route.odb (counted with odb), 13 of them the nets whose pins
  changed, and one net is new. The swap step after it, on a new extraction,
  is what checks the result. Nets that the resizer creates are timed on the
  wire load model until they are routed (EST-0027).
- An earlier form of the buffered step used placement estimates and is
  gone: it saw 406 hold misses where the extraction saw none and added 357
  hold buffers (r5), and with the flow's guides loaded as parasitics it
  stopped with RSZ-0074.
- A hold miss whose data path is LVT throughout cannot be mended by a swap.
  r5e ended at +0.7 ps; in the stage's second version a re-extraction after
  the (void) resizer swaps had read -0.3 ps at u_wmem3.u_sram/we_in, on such
  a path.
