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

Open
----

- The buffered step (ECO_BUFFERED, off) is not fit for use. A detailed
  route of a routed database routes every net again from its guide, not only
  the changed ones: on the kit's gcd example, routed by the flow, a detailed
  route with no change made rewrote the wires of 431 of its 441 nets, and
  with the guides of the untouched nets cleared its violations rose from 4
  to 74 before it was stopped. On this block that is a whole detailed route
  (about 2 to 3 hours and 24 GB). Its repair also replaces the extraction:
  with the flow's guides loaded the resizer estimates every net it looks at
  from them (r5: 34 slew misses became 1 before any change, then it stopped
  with RSZ-0074 on a net whose guide the router had left); with placement
  estimates it saw 406 hold misses where the extraction saw none and added
  357 hold buffers. Slew misses on long nets are therefore taken up at global
  route, before the detailed route.
- A hold miss whose data path is LVT throughout cannot be mended by a swap.
  r5e ended at +0.7 ps; in the stage's second version a re-extraction after
  the (void) resizer swaps had read -0.3 ps at u_wmem3.u_sram/we_in, on such
  a path.
