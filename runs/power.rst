Power
=====

Where the standard-cell power goes, and what release 1.1 does about it.

Method
------

``make power-breakdown`` (``scripts/power_breakdown.tcl``) reads the routed
netlist with its SPEF, the TT Liberty, the final SDC and the SAIF of the
sign-off bench's busy window (back-to-back frames, 581,845 to 640,776 ns,
the window of ``make idle-ratio``, from the same simulation of the routed
netlist), and takes each cell's internal, switching and leakage power from
OpenSTA. A second pass holds every flop pin but the clock still, which
leaves each flop its clock pin's internal power; the rest of a flop's power
is its data's. The script fails unless its cells add up to the design's own
standard-cell total; it was seen to fail so while it was written, when it
took the design's total after the second pass ("the cells add up to
22.6628 mW, the design's standard cells to 20.7539 mW").

Kinds: the clock network (buffers, inverters, the tree's dummy loads and the
clock gates from each clock port to the sinks, with the switching of the
clock nets, flop clock pins' capacitance included), the flops' clock pins
(internal power only), the rest of the flops, combinational logic, hold
buffers (the resizer's ``hold*`` cells), repeaters (every other buffer) and
leakage. Units: a named register by the module in its name; a clock cell by
the unit of all the registers below it, else the shared trunk; any other
cell by the unit of most of its loads, through combinational logic, up to
the registers, SRAM pins and output ports it feeds (a cell whose fan-out
ends nowhere is listed under "no loads").

Release 1.0
-----------

Run: ``make power-breakdown`` on release 1.0's database (clean-checkout
``make signoff`` of ``832fbd6``; the busy window simulated again on its
routed netlist, 2026-12-27). Standard cells 22.663 mW, the same figure as
``make idle-ratio``'s busy window in the release run (22.66 mW); the SRAM
macros add 6.144 mW in OpenSTA from their Liberty (the sign-off command's
43.00 mW counts the macros' stated figures instead, 20.05 mW).

By kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - Share
   * - Clock network
     - 723
     - 5.642
     - 24.9%
   * - Flop clock pins
     - 6,613 flops
     - 4.579
     - 20.2%
   * - Flops, rest
     - 6,613 flops
     - 1.909
     - 8.4%
   * - Combinational logic
     - 51,245
     - 7.330
     - 32.3%
   * - Hold buffers
     - 2,310
     - 0.043
     - 0.2%
   * - Repeaters
     - 6,077
     - 3.016
     - 13.3%
   * - Leakage
     - 66,968
     - 0.145
     - 0.6%

By unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Clock network
     - Flop clock pins
     - Flops, rest
     - Combinational
     - Hold buffers
     - Repeaters
     - Leakage
     - Total
   * - Array columns
     - 22,650
     - 1.487
     - 1.693
     - 1.459
     - 5.646
     - 0.011
     - 1.427
     - 0.041
     - 11.764 (51.9%)
   * - Requantizer
     - 13,462
     - 0.986
     - 0.903
     - 0.151
     - 1.060
     - 0.012
     - 1.285
     - 0.033
     - 4.431 (19.6%)
   * - GRU
     - 6,522
     - 0.074
     - 0.033
     - 0.008
     - 0.028
     - 0.000
     - 0.019
     - 0.017
     - 0.178 (0.8%)
   * - Fetch and sequencer
     - 11,794
     - 1.618
     - 1.619
     - 0.261
     - 0.377
     - 0.009
     - 0.114
     - 0.018
     - 4.016 (17.7%)
   * - Stream units
     - 2,304
     - 0.418
     - 0.321
     - 0.029
     - 0.010
     - 0.003
     - 0.005
     - 0.004
     - 0.790 (3.5%)
   * - Registers and bridge
     - 6,964
     - 0.052
     - 0.010
     - 0.001
     - 0.179
     - 0.000
     - 0.101
     - 0.021
     - 0.363 (1.6%)
   * - SRAM wrappers
     - 2,726
     - 0.266
     - 0.000
     - 0.000
     - 0.029
     - 0.007
     - 0.061
     - 0.007
     - 0.370 (1.6%)
   * - Scan ports
     - 26
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.004 (0.0%)
   * - Clock trunk (shared)
     - 316
     - 0.742
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.745 (3.3%)
   * - No loads
     - 204
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.001 (0.0%)

Hold buffers by what they drive (a buffer driving two kinds counts in both):
897 a scan input, 90 a flop's data input, 117 an SRAM pin, 548 another hold
buffer, 714 other logic. Of the 897 that end on a scan input, 887 are on a
hop between two flops behind the same clock gate, 1 between gates and 9 not
from a flop.

What the table says
~~~~~~~~~~~~~~~~~~~

- The clock is 45% of the standard-cell power: 5.64 mW in the network and
  4.58 mW in the flops' clock pins, against 1.91 mW for everything else the
  6,613 flops do. The unit gates (21, one a unit or SRAM) stay open while a
  unit works, and inside a working unit most registers hold: fetch and
  sequencer spend 3.24 mW on their clock and 0.26 mW on their data, the
  requantizer 1.89 against 0.15, the stream units 0.74 against 0.03.
- Each of the 377 tree buffers and 32 delay buffers is a BUFx24 (the tree
  builder's choice with no list given), and the tree hangs 288 dummy loads
  on its nets to balance them, among them 10 BUFx24 and inverters up to
  CKINVDCx20.
- Leakage is small at TT: 0.145 mW for all standard cells (1.29 mW of the
  1.43 mW in the sign-off figure is the SRAMs'). Swapping SLVT cells back to
  LVT can save at most a part of that.
- Hold buffers cost 0.043 mW: they sit on paths that switch little, and a
  BUFx2 adds little. Fewer of them save cells and area, not power. Nearly
  all of those on scan inputs join two flops of one clock gate, on
  different leaves of its tree.
- 204 cells drive nothing (buffers the placement repair left without loads).

The three largest items that the flow or the synthesis can change:

1. Flop clock pins, 4.58 mW, and the leaf part of the clock network behind
   them: flops that share an enable can be clocked through a gate of their
   own, which stops their clock pins and their leaf nets while they hold,
   and drops their hold multiplexers.
2. The clock network, 5.64 mW: smaller tree buffers than BUFx24 and no
   dummy loads.
3. Repeaters, 3.02 mW, mostly in the array (1.43 mW) and the requantizer
   (1.29 mW): the placement's repair buffers on the long nets between the
   slices and the units that feed them.

Release 1.1
-----------

Run: ``make power-breakdown`` on release 1.1's database, in the clone of
the release run (clean-checkout ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` of ``2dfa429``, 2026-12-28; ``runs/release.rst``),
on the busy-window SAIF that that run's ``make idle-ratio`` had simulated
on its routed netlist: the same script, window and activity source as
release 1.0's table above. Standard cells 20.159 mW, the same figure as
``make idle-ratio`` in the release run (20.1588 mW), **11.05% under release
1.0's 22.662 mW: the target (at least 10%, at most 20.39 mW) is met with
0.23 mW to spare**. The SRAM macros add 6.144 mW in OpenSTA, as in 1.0; the
sign-off command's power falls from 43.00 to 40.48 mW. The table equals
variant powerh's line for line (``diff`` of the two tables but for the
first line's path).

By kind (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
     - Change
   * - Clock network
     - 5.642 (723 cells)
     - 3.306 (740 cells)
     - -2.336
   * - Flop clock pins
     - 4.579 (6,613 flops)
     - 4.579 (6,613 flops)
     - 0.000
   * - Flops, rest
     - 1.909
     - 1.909
     - 0.000
   * - Combinational logic
     - 7.330 (51,245)
     - 7.238 (51,244)
     - -0.092
   * - Hold buffers
     - 0.043 (2,310)
     - 0.020 (965)
     - -0.023
   * - Repeaters
     - 3.016 (6,077)
     - 3.003 (5,729)
     - -0.013
   * - Leakage
     - 0.145 (66,968 cells)
     - 0.104 (65,291 cells)
     - -0.041
   * - Standard cells
     - 22.663
     - 20.159
     - -2.504 (-11.05%)

By unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - of which clock network in 1.1 (1.0)
   * - Array columns
     - 11.764
     - 11.176
     - 1.004 (1.487)
   * - Requantizer
     - 4.431
     - 4.008
     - 0.585 (0.986)
   * - GRU
     - 0.178
     - 0.158
     - 0.061 (0.074)
   * - Fetch and sequencer
     - 4.016
     - 3.419
     - 1.036 (1.618)
   * - Stream units
     - 0.790
     - 0.628
     - 0.255 (0.418)
   * - Registers and bridge
     - 0.363
     - 0.329
     - 0.037 (0.052)
   * - SRAM wrappers
     - 0.370
     - 0.214
     - 0.110 (0.266)
   * - Scan ports
     - 0.004
     - 0.010
     - 0.000 (0.000)
   * - Clock trunk (shared)
     - 0.745 (316 cells)
     - 0.218 (26 cells)
     - 0.218 (0.742)
   * - No loads
     - 0.001 (204 cells)
     - none
     - 

Hold buffers by what they drive (1.0 in brackets): a scan input 298 (897),
a flop's data input 77 (90), an SRAM pin 31 (117), another hold buffer 120
(548), other logic 446 (714); of the 298 on scan inputs, 281 join two flops
of one clock gate (887), 13 flops of two gates (1) and 4 start at no flop
(9). The scan order after the tree took the hold buffers from 2,310 to 965.

What moved it: the clock network, 2.34 of the 2.50 mW (smaller tree
buffers, no dummy loads, the delay chains rebuilt from small buffers, and
the shared trunk from 316 cells to 26); the rest is combinational logic
(-0.09 mW), leakage (-0.04 mW, SLVT cells back to LVT in the ECO: 3.0%
SLVT against 7.7%), and hold buffers and repeaters (-0.04 mW together). The flops' own power (clock pins
4.579 mW, data 1.909 mW) did not move: no lever of this release changes
how often a flop is clocked, which is what the clock gates by enable of
variants gating and gating32 (below) would do.

Release 1.0's worst setup path (``u_regs.stage_addr_q[14]`` to
``u_regs.access_rdata[16]``, +10.7 ps at SS) moved by one bit: release
1.1's worst at SS is ``u_regs.stage_addr_q[13]`` to
``u_regs.access_rdata[16]`` at +11.9 ps (sign-off's ``slack``), the same
register-read path, not the array. At TT the worst starts at the SRAM
(``u_wmem0.u_sram/rd_out[16]`` to ``u_regs.access_rdata[16]``, +172.3 ps).

Release 1.1 flow (default from ``7078643``), run 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: the same script and window (``scripts/power_breakdown.tcl`` through
the flow's ``run`` target, as ``make power-breakdown`` calls it, on the
busy-window SAIF that run 2's ``make idle-ratio`` had just simulated on its
routed netlist) on run 2's final database (``runs/release.rst``: the
clean-checkout database of ``940fceb`` up to the detailed route, its ECO at
``5f8180c``). Run 3, whose ECO leaves the whole clock network alone and
which signs off, differs from run 2 only in the ECO's last step (2,904 against 2,908 swaps
applied, the three repair buffers on clock nets kept SLVT); its own
breakdown was not run (its idle ratio was still simulating at the end of
the session).

Standard cells 20.408 mW (``make idle-ratio`` in run 2: 20.4075 mW), 9.95%
under release 1.0's 22.663 mW: **the 10% target (at most 20.39 mW) is
missed by 0.02 mW**. 65,482 cells (release 1.0: 66,968). Variant powerh
(below), with the tree builder's delay chains rebuilt from small buffers,
reached 20.159 mW on the same placement.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (mW)
     - powere (mW)
     - 1.1 flow, run 2 (mW)
   * - Clock network
     - 5.642 (723 cells)
     - 3.534 (739 cells)
     - 3.557 (739 cells)
   * - Flop clock pins
     - 4.579
     - 4.578
     - 4.579
   * - Flops, rest
     - 1.909
     - 1.911
     - 1.919
   * - Combinational logic
     - 7.330
     - 7.241
     - 7.234
   * - Hold buffers
     - 0.043 (2,310)
     - 0.027 (1,126)
     - 0.029 (1,101)
   * - Repeaters
     - 3.016 (6,077)
     - 2.973 (5,540)
     - 2.983 (5,787)
   * - Leakage
     - 0.145
     - 0.103
     - 0.107
   * - Standard cells
     - 22.663
     - 20.366
     - 20.408

By unit, run 2 (mW; release 1.0 in brackets): array columns 11.162
(11.764), requantizer 4.006 (4.431), GRU 0.159 (0.178), fetch and
sequencer 3.422 (4.016), stream units 0.628 (0.790), registers and bridge
0.356 (0.363), SRAM wrappers 0.314 (0.370), scan ports 0.004 (0.004), shared
clock trunk 0.355 (0.745).

Hold buffers by what they drive, run 2 (release 1.0 in brackets): a scan
input 292 (897), a flop's data input 86 (90), an SRAM pin 36 (117), another
hold buffer 101 (548), other logic 596 (714); of the 292 on scan inputs,
279 join two flops of one clock gate, 10 flops of two gates, 3 start at no
flop.

What limits it: against powere (20.366 mW on the same placement, the same
tree settings), run 2 has 247 more repeaters (+0.010 mW), 0.023 mW more in
the clock network and 0.008 mW more in the flops, which is what a second
route with other chain ends moved, not a lever. The levers left were
smaller delay cells in the tree's delay chains, whose 26 BUFx24 spent
0.35 mW at the tree stage of powere (taken by variant powerh below), a
wider leakage recovery, and the clock gates by enable of variants gating
and gating32, not yet routable.

Release 1.0's worst setup path (``u_regs.stage_addr_q[14]`` to
``u_regs.access_rdata[16]``, +10.7 ps) is not the worst of run 2 or 3: the
worst at SS reads +9.9 ps in run 3 (sign-off's ``slack``).

Levers, judged before a full run
--------------------------------

Tree step trials
~~~~~~~~~~~~~~~~

Release 1.0's synthesis and placement, the tree stage of the committed flow
with one change at a time (variants run side by side, 4 threads each,
2026-12-27). Figures at the end of the tree stage (``4_cts.odb``), from one
script: cells without the SRAMs and physical cells, hold buffers, and
OpenSTA's clock group at TT on the placement's wire estimate with the busy
window's activity. New cells that the release netlist does not have take
their activity from the bench by name where a name matches and by
propagation otherwise, so the clock figures compare the trees with each
other, not with the routed table above.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Hold buffers
     - Clock cells
     - Cells
     - Clock group (mW)
   * - Release 1.0's
     - 2,061
     - 697
     - 65,025
     - 5.61
   * - A: scan chains in order of clock arrival after the tree
     - 1,316
     - 697
     - 64,039
     - 5.61
   * - B: A, tree buffers x4 to x12 below a x24 root
     - 1,041
     - 1,329
     - 64,405
     - 4.97
   * - C: A, no dummy loads
     - 1,236
     - 409
     - 63,668
     - 5.11
   * - D: B and C together
     - 1,010
     - 806
     - 63,849
     - 4.47
   * - E: D, x4 leaf buffers
     - 973
     - 712
     - 63,718
     - 3.51
   * - F: D, x6 leaf buffers
     - 1,167
     - 610
     - 63,823
     - 3.64

Setup after the tree stage's repair was met in all but F (-11.5 ps at
``u_core.u_gru.next_hidden_q[2][*]``, 26 endpoints). The scan order
took 745 hold buffers out (A against release 1.0's) for no power, as the
table above expected; smaller tree buffers and no dummy loads together take
1.14 mW off the clock group on this estimate (D), and D goes on to routing.

E and F were run later (2026-12-27, second session), after variant powerd's
routed database showed where its clock network's power went: its 650 leaf
buffers were all x8 (the tree builder's own choice of sink buffer) and
spent 1.55 mW of internal power and 1.39 mW switching their nets, for
clusters of about ten flops. E and F name the leaf buffer
(``-sink_clustering_buffer``); E's x4 leaves take another 0.96 mW off the
clock group against D, F's x6 leaves 0.83 mW. E goes on to routing as
variant powere.

Leakage recovery in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last swap step of ``flow/eco.tcl`` with ``ECO_RECOVER_VT = 1``, run on
release 1.0's database after its buffered step (``5_4_eco_route.odb``, 2
threads, 2026-12-27), with ``make power-breakdown``'s script on the result
(same activity, since a swap keeps every name):

.. list-table::
   :header-rows: 1

   * - Recovery
     - SLVT cells with 15 ps of slack
     - Back to LVT
     - Setup / hold after (SS / FF, ps)
     - Standard cells (mW)
     - Leakage (mW)
   * - None (release 1.0)
     - 
     - 
     - +10.7 / +0.3
     - 22.663
     - 0.145
   * - One cell at a time, 15 ps margin
     - 5,033
     - 4,171
     - +10.7 / +0.4
     - 22.476
     - 0.102
   * - Chunks of 500, 15 ps margin
     - 5,033
     - 3,621
     - +10.7 / +0.4
     - 22.496
     - 0.107

Both recover about 0.17 to 0.19 mW (0.8%), mostly internal power of the
swapped cells rather than leakage. A swap leaves the timer without
parasitics on the cell's nets (200 swaps there and back read -467.9 ps of
worst slack until the SPEF was read again), so the one-at-a-time run
judged each swap pessimistically; the chunked one reads the SPEF again
after each chunk. Each took about 25 minutes of the stage at 2 threads.
The hold margin stayed at +0.4 ps: the Vt swaps alone find no slower
flavour on that path (an LVT path into ``u_map1.u_sram/addr_in[6]``), so
the margin needs the buffered step (``ECO_HOLD_KEEP``, ``ECO_HOLD_MARGIN``).

Variant powerd: tree D and the ECO changes, routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's synthesis, floorplan and placement (its synthesised netlist,
floorplan and slice sites came out byte-identical when the variant ran
them again, and the variant took release 1.0's placement), tree D with the
scan order (``flow/variant_powerd.mk``), the committed global route, a
detailed route at 8 threads, and the ECO stage with the leakage recovery
(chunks of 2,000) and ``ECO_HOLD_KEEP = 2``, then the finishing steps; run
2026-12-27. The ECO and finishing steps were started by hand with the
flow's own commands (``make`` would have rebuilt the tree stage, whose
script had changed since in ways that do not touch this variant).

- Global route: 45 min 1 s; after repair -13.8 ps on the estimate at
  ``u_core.u_requant.value_q[25]`` (release 1.0: -1.2 ps), 247 buffers and
  911 cells resized (682 of them to SLVT), 243 hold buffers.
- Detailed route: 1 h 37 min 54 s at 8 threads, 21,767 violations in the
  first pass to 0 (release 1.0: 59 min at 14 threads).
- ECO: the routed database read -28.0 ps setup (SS) and -0.7 ps hold
  (FF); the first swap step took 62 cells to SLVT on 16 endpoints and 2
  SRAM gates to SLVT, and read +14.1 / +2.2 ps, so the buffered step had
  nothing to do; the last step's recovery took 2,650 of 4,631 candidates
  back to LVT (1,981 returned when their chunk took a path under the
  margin) and ended at +14.1 / +2.1 ps.
- Sign-off (``signoff run -D variant=powerd -j 4``, no views built for the
  variant): lock, placement, grid, size, structure, design, equiv, lvs,
  crossings, electrical, parasitics, slack (33 of 33), corners, routing,
  clocks (16 of 16), constrained, exceptions, sdc, power, coverage, bench,
  ir, macros, rtl, gatesim, drc, mutants and goals passed (28 in all);
  rebuilt failed (no views built for the variant) and record failed, as a
  variant's figures are not release 1.0's (power 41.807 mW against the
  recorded 43.00). Figures: setup +14.05 ps, hold +2.09 ps, 41.807 mW,
  8,608.7 um2 of cell area (release 1.0: 8,754.7), 657.6 mm of wire.
  Verdict SIGNOFF FAIL for those two items (``runs/signoff_powerd.txt``).
- Own checks on its final database: SLVT 3.1% (2,010 of 65,828 cells),
  gated flops 99.83%, slice registers 0.000 um, scan shift 8 chains pass,
  idle ratio 3.69% (0.792 mW idle against 21.430 mW over the frames).
- ``make power-breakdown``: standard cells 21.431 mW (-1.232 mW, -5.4%
  against release 1.0's 22.663), 65,828 cells (-1,140):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (mW)
     - powerd (mW)
     - Change
   * - Clock network
     - 5.642 (723 cells)
     - 4.542 (832 cells)
     - -1.100
   * - Flop clock pins
     - 4.579
     - 4.580
     - 0.000
   * - Flops, rest
     - 1.909
     - 1.914
     - +0.005
   * - Combinational logic
     - 7.330
     - 7.243
     - -0.087
   * - Hold buffers
     - 0.043 (2,310)
     - 0.019 (1,253)
     - -0.024
   * - Repeaters
     - 3.016 (6,077)
     - 3.025 (5,887)
     - +0.009
   * - Leakage
     - 0.145
     - 0.107
     - -0.038
   * - Standard cells
     - 22.663
     - 21.431
     - -1.232

  Hold buffers on scan inputs fell from 897 to 203. The clock trunk shared
  by several units fell from 0.745 to 0.362 mW, the array's clock network
  from 1.487 to 1.262 mW and fetch and sequencer's from 1.618 to
  1.343 mW. The 10% target (at most 20.39 mW) needs about 1.04 mW more;
  the flops' clock pins (4.58 mW) are untouched by any lever but the
  clock gates by enable.
- The worst setup path of release 1.0 at SS (``u_regs.stage_addr_q[14]``
  to ``u_regs.access_rdata[16]``, +10.7 ps) is not the variant's worst on
  the ECO's extraction (+14.1 ps); the sign-off figures of the variant are
  in its report under ``build/signoff/powerd``.

Variant powere: tree E, routed and signed off in part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/variant_powere.mk``: variant powerd with x4 leaf buffers (tree E),
on release 1.0's placement (taken from variant powerd, whose synthesis,
floorplan and placement hashes the variant shares); run 2026-12-27, second
session. ``make route FLOW_VARIANT=powere NUM_CORES=8`` ran the tree stage
and the global route; the detailed route was stopped a few minutes in and
started again at 14 threads with the flow's own targets (``do-5_2_route
do-5_3_fillcell do-5_route``), and ``make signoff FLOW_VARIANT=powere
NUM_CORES=14`` ran the ECO, the finishing steps, the views, the sign-off
command and the own checks.

- Tree stage: 8 min; setup +0.05 ps after repair, 973 hold buffers.
- Global route: 38 min 42 s at 8 threads; -4.96 ps on the estimate after
  repair at ``u_core.u_requant.partial_high_q`` (powerd: -13.8 ps), 153
  hold buffers; the useful skew delayed the clone of the GRU's gate by
  three buffers, as in powerd.
- Detailed route: 1 h 10 min 50 s at 14 threads, 21,834 violations in the
  first pass to 0.
- ECO: the routed database read +10.1 ps setup (SS) and +2.7 ps hold (FF),
  so no swap and no buffered step were needed; the recovery took 2,623 of
  4,590 candidates back to LVT (1,967 returned) and ended at +10.1 /
  +3.7 ps.
- Layout: ``runs/powere_final.png`` (``make image FLOW_VARIANT=powere
  IMAGE_STAGE=6_final``).
- Sign-off (``runs/signoff_powere.txt``): 27 passed; failed ``clocks``,
  ``rebuilt`` and ``record``. ``clocks``: port skew 95.5 ps at SS (limit
  50), 73.4 ps at TT and 60.5 ps at FF, one register of 341:
  ``u_core.u_gru.act_wdata[47]``, the first flop of scan chain 6 (a port
  register through ``scan_in[6]``), 377.6 ps against the port registers'
  mean of 282.2 ps. The scan order puts each chain's latest flop first, and
  that flop sat behind the GRU gate's clone that the useful skew then
  delayed by three buffers (75 ps). ``rebuilt``: the committed views are
  release 1.0's. ``record``: power 40.683 mW and cell area 8,469.3 um2
  against release 1.0's recorded 42.996 mW and 8,754.7 um2. Figures: setup
  +10.1 ps SS (``u_core.u_seq.weight_select[0]`` to
  ``u_core.u_requant.scale_q[0][30]``), +169.4 ps TT, +231.2 ps FF; hold
  +3.7 ps FF (``u_unpack.map_wdata[116]`` to ``u_map1.u_sram``); 647.7 mm
  of wire.
- Own checks (same run): idle ratio 3.75% (0.763 mW idle against
  20.366 mW over the frames), SLVT 3.1% (1,992 of 65,261 cells), gated
  flops 99.83%, slice registers 0.000 um, scan shift and xcheck pass, the
  floorplan checks pass.
- ``make power-breakdown``: standard cells 20.366 mW, 10.1% under release
  1.0's 22.663 mW (the target is at most 20.397 mW, 10% under 22.663; the
  issue's rounded 20.39 mW is also met), 65,261 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (mW)
     - powerd (mW)
     - powere (mW)
   * - Clock network
     - 5.642 (723 cells)
     - 4.542 (832 cells)
     - 3.534 (739 cells)
   * - Flop clock pins
     - 4.579
     - 4.580
     - 4.578
   * - Flops, rest
     - 1.909
     - 1.914
     - 1.911
   * - Combinational logic
     - 7.330
     - 7.243
     - 7.241
   * - Hold buffers
     - 0.043 (2,310)
     - 0.019 (1,253)
     - 0.027 (1,126)
   * - Repeaters
     - 3.016 (6,077)
     - 3.025 (5,887)
     - 2.973 (5,540)
   * - Leakage
     - 0.145
     - 0.107
     - 0.103
   * - Standard cells
     - 22.663
     - 21.431
     - 20.366

  The target is met with 0.03 mW to spare, which is within what a second
  route of the same design may move. The register-read path of release
  1.0's worst setup (``u_regs.stage_addr_q[14]`` to
  ``u_regs.access_rdata[16]``, +10.7 ps) is not powere's worst: the same
  kind of path (``stage_addr_q[13]`` to ``access_rdata[16]``) reads
  +11.5 ps, and the worst is now a requantizer path, +10.1 ps.

Scan heads at global route (for the port skew), not shipped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tried for powere's ``clocks`` miss (2026-12-27, second session): a step in
the global route, after the useful skew, by which a chain whose first flop
lies more than 20 ps from the mean clock arrival of its clock's other port
registers begins on the member nearest that mean instead (the moved flops'
scan inputs joined again in the database, the chain's input buffer moved
beside its new head, the global route updated incrementally, and the
timing repair left to repair the new hops' hold). Each trial ran the
stage's global route at 8 threads on powere's tree-stage database.

- On that database with the placement estimate, in a session of its own:
  port registers' mean 311.2 ps (``clk``) and 182.1 ps (``pclk``); six of
  the eight chains began 20.4 to 35.6 ps late (chain 6 on
  ``act_wdata[47]``, +20.4 ps before the skew), and each then began within
  3.8 ps of the mean (chain 3's head, +19.7 ps, stayed); the tails, which
  the step leaves, lay between 37.9 ps early and 0.9 ps late.
- Trial 1 measured from each chain's own mean and removed the hold buffers
  left without loads straight from the database: 4 chains moved, then the
  timing repair stopped at once with EST-0104 (inconsistent parasitics
  state). Chain 6's own mean was 347.3 ps, 65 ps after the port
  registers', so that measure would not have met the limit either.
- Trial 2 measured from the port registers' mean (317.6 ps on the global
  route's estimate; chain 6's head +94.4 ps after the skew) and removed
  the unloaded buffers through the resizer (``remove_buffers``): the
  removal itself stopped with EST-0104.
- Trial 3 left those buffers in place: the same 4 chains moved, and the
  timing repair stopped with EST-0104 again, so the database edits to the
  scan inputs under the global route's parasitics are the cause.

The step is not in the committed flow. The next attempt chooses the heads at
the tree stage, where the scan order already joins scan inputs again in the
database before the placement estimate is made afresh: among flops near the
port registers' mean and behind gates whose flops' incoming paths keep the
slack that spares them the useful skew.

Variant powerg: scan chain ends on port registers, at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/variant_powerg.mk``: variant powere with ``SCAN_ENDS_AT_PORTS = 1``
(``flow/scan_order.tcl``, commit ``6fc0ae2``). The sign-off clock check
counts among the port registers every register that a port reaches in the
function mode, the chains' first and last flops included (through
``scan_in`` and ``scan_out``): on powere's final database a script run by hand (not committed)
found 341 such registers on ``clk``, as sign-off did, 12 of them only
through the scan ports. So the scan order, run where the chains' scan
inputs are joined again anyway, now chooses each chain's ends: a chain that
holds functional port registers (those a data port reaches through logic;
scan, reset and clock ports left out) begins on the latest and ends on the
earliest of them, and adds no register to those the check counts; a chain
without one begins and ends on the members nearest its clock's
port-register mean; no chain ends on a synchroniser's first stage. The hops
next to the chosen ends may run from an early flop to a later one; the
tree stage's repair buffers them.

Run 2026-12-27, third session, on release 1.0's placement (``make route
FLOW_VARIANT=powerg NUM_CORES=8``; stopped in the detailed route once the
global route had been read, since the release run below carries the same
flow):

- Tree stage: the chains' ends (placement estimate, slow corner; port
  registers' mean 311.1 ps on ``clk``, 183.9 ps on ``pclk``): chains 0, 6
  and 7 begin and end on port registers, chains 1 and 3 begin on one and end
  nearest the mean, chains 2, 4 and 5 hold none and begin and end within
  3.7 ps of the mean. Shift nets 41,956 um of half-perimeter (powere
  41,205), and 952 hold buffers (powere 973).
- Global route: the useful skew again delayed the clone of the GRU's gate
  by three buffers (its 225 flops' incoming paths -113.0 ps, launched
  +405.6 ps); -5.6 ps after repair at ``u_core.u_requant.partial_high_q[40]``
  (powere -4.96 ps), 149 hold buffers.
- Port registers on the global route's database (the same uncommitted script, with
  the placement estimate, slow corner): on ``clk`` 336 registers from
  -14.8 to +35.7 ps of their mean 310.9 ps, the latest
  ``u_unpack.map_error`` (a functional port register, chain 0's head). The
  same script on powere's global-route database read -37.9 to +99.5 ps
  (``u_core.u_gru.act_wdata[47]``), against sign-off's 95.5 ps on its final
  database.

Variant powerh: delay chains of small buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of the 1.1 flow's run 2 above puts 0.355 mW in the clock
trunk's shared cells: the tree builder's delay chains, 26 BUFx24 (its root
buffer) in series, which toggle with the clock. They delay the register
trees of ``clk`` (seven in series, about 190 ps) and ``pclk`` (two), and the
branches of several clock gates (the SRAM gates, ``u_act0``, ``u_core``'s
array gate and ``u_regs``' two gates). A BUFx24 stage there takes 25 to
30 ps at SS (placement estimate on run 1's tree-stage database, by a script
run by hand, not committed), and powere's tree-stage breakdown gave the 26
of them 0.277 mW of internal power at TT, about 10.7 uW each; the same
script with every chain stage made a BUFx2 read at least 22.8 ps for a
stage that drives the next.

``flow/variant_powerh.mk`` (commit ``4d35189``) sets ``DELAY_CHAIN_CELLS``,
and the tree stage (``flow/post_cts.tcl``, DELAY CHAINS, after the chain
trims and the SRAM gates' moves) rebuilds each chain from those cells,
segment by segment (a segment ends on a stage that clocks a pin other than
the next stage): each stage first takes the weakest cell that keeps the
slew at the pins it drives under ``DELAY_CHAIN_MAX_SLEW`` (30 ps), weak
stages go in or out while that brings the segment nearer the delay that
it had from its chain's driver to its pins, and then one stage at a time
takes the next stronger or weaker cell while that brings it nearer, to
within ``DELAY_CHAIN_TOLERANCE`` (3 ps). All estimates are at SS on
placement parasitics. The delay counts from the pin that drives the
chain, since lighter chain inputs make the whole tree earlier.

Run 2026-12-28 on run 1's placement (the base flow's, copied from its
clone; ``make route FLOW_VARIANT=powerh NUM_CORES=14``). An earlier,
uncommitted form of the step, stopped in the tree stage, had strengthened
stages until a segment was no longer late and left two segments 25 and
27 ps late with BUFx24 stages (slower than BUFx12f at that load); the step
as committed keeps a change only where it brings the segment nearer its
delay.

.. list-table:: Tree stage, on the same placement (``make power-breakdown``'s script on ``4_cts.odb`` with placement parasitics and run 2's busy-window activity, 2 threads)
   :header-rows: 1

   * - Figure
     - 1.1 flow, run 1
     - powerh
   * - Delay chain stages
     - 26 BUFx24
     - 27: 14 BUFx2, 7 BUFx3, 2 BUFx4f, 2 BUFx6f, 2 BUFx24
   * - Standard cells (mW)
     - 19.615
     - 19.364
   * - Clock network (mW)
     - 3.511
     - 3.270
   * - Clock trunk, shared cells (mW)
     - 0.349
     - (in the clock network)
   * - Hold buffers at the tree stage
     - 952
     - 852
   * - ``clk`` port registers against their mean (ps; uncommitted script, placement estimate, SS)
     - -14.7 / +35.8
     - -15.3 / +35.2

The step's own report (``4_1_cts.log``): of 12 segments, 8 ended within
the 3 ps tolerance; ``delaybuf_7_clk``'s (a leaf buffer) -3.2 ps,
``delaybuf_6_clk``'s two lower segments (``u_regs``' gates) -3.6 ps each,
and ``delaybuf_1_clk``'s (the gates of ``u_wmem2`` and ``u_wmem3``) -7.4 ps
early, where a further stage would have made it worse. Three
gates (``u_wmem1``, ``u_map0``, the bridge's) read 66.8 ps of slew at
their clock pins, over the step's 30 ps, as they did before the rebuild
(the same uncommitted script on run 1's database: 65.8, 60.4 and 66.8 ps,
wire-dominated); that segment kept a BUFx24 at its end.

Then, from the same run:

- Global route: 34 min 46 s; useful skew again three buffers ahead of the
  clone of the GRU's gate; after repair +3.8 ps (run 1: -5.6 ps), 280
  buffers, 113 hold buffers (run 1: 149); no overflow.
- Detailed route: 49 min 57 s at 14 threads, 0 violations after pass 5.
- ECO: the routed database read +5.0 ps setup (SS) and +0.5 ps hold
  (FF); the first swap step took 10 cells and one SRAM gate to SLVT and
  read +11.9 / +2.9 ps, so the buffered step had nothing to do; the last
  step's recovery took 2,678 of 4,626 candidates back to LVT, and
  +11.9 / +2.9 ps stood.
- Sign-off (``make signoff FLOW_VARIANT=powerh NUM_CORES=14``;
  ``runs/signoff_powerh.txt``): 29 passed, ``rebuilt`` failed since the
  committed views were the base flow's run 3's. Setup +11.9 / +172.3 /
  +237.4 ps (SS / TT / FF), hold at FF +2.9 ps in function and +6.7 ps in
  shift, port skew 27.6 ps, clock slew 46.8 ps at TT, 40.48 mW at TT
  (run 3: 40.75 mW), 65,291 cells, 8,487.9 um2, 644.2 mm of wire.
- Worst setup path at SS: ``u_regs.stage_addr_q[13]`` to
  ``u_regs.access_rdata[16]`` (+11.9 ps), the same register-read path as
  release 1.0's (``stage_addr_q[14]``, +10.7 ps); neither the leakage
  recovery nor the rebuilt chains moved it off the register bank.

``make idle-ratio`` in the same ``make signoff`` (own checks): **standard
cells 20.1588 mW over the frames**, 11.05% under release 1.0's 22.663 mW,
so the 10% target (at most 20.39 mW) is met with 0.23 mW to spare; idle
ratio 2.63% (0.5297 mW idle). Its slice check first failed for want of
``slice_sites.txt``, a placement output that had not been copied with the
placement; with it copied, ``make slice-check FLOW_VARIANT=powerh`` passed
(0.000 um, none missing). SLVT 3.0% (1,987 of 65,291 cells), gated flops
99.83%, the Liberty comparison, scan, cross-check and floorplan checks
passed.

Breakdown (``scripts/power_breakdown.tcl`` through the flow's ``run``
target on the final database with its SPEF and the busy-window SAIF that
that ``make idle-ratio`` simulated, copied to a folder of its own, 2
threads):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (mW)
     - 1.1 flow, run 2 (mW)
     - powerh (mW)
   * - Clock network
     - 5.642
     - 3.557 (739 cells)
     - 3.306 (740 cells; shared trunk 0.218, run 2 0.355)
   * - Flop clock pins
     - 4.579
     - 4.579
     - 4.579
   * - Flops, rest
     - 1.909
     - 1.919
     - 1.909
   * - Combinational logic
     - 7.330
     - 7.234
     - 7.238
   * - Hold buffers
     - 0.043 (2,310)
     - 0.029 (1,101)
     - 0.020 (965)
   * - Repeaters
     - 3.016 (6,077)
     - 2.983 (5,787)
     - 3.003 (5,729)
   * - Leakage
     - 0.145
     - 0.107
     - 0.104
   * - Standard cells
     - 22.663
     - 20.408
     - 20.159

The clock network accounts for the difference (0.25 mW, as at the tree
stage); the rest moves within a few hundredths of a milliwatt, as a
second route does.

By unit (mW; run 2 in brackets): array columns 11.176 (11.162),
requantizer 4.008 (4.006), GRU 0.158 (0.159), fetch and sequencer 3.419
(3.422), stream units 0.628 (0.628), registers and bridge 0.329 (0.356),
SRAM wrappers 0.214 (0.314), scan ports 0.010 (0.004), shared clock trunk
0.218 (0.355). Hold buffers by what they drive: a scan input 298, a flop's
data input 77, an SRAM pin 31, another hold buffer 120, other logic 446;
of the 298 on scan inputs, 281 join two flops of one clock gate.

The base flow takes these settings from commit ``008ac86`` on
(``flow/config.mk``, CLOCK TREE), with the committed Liberty models
renewed from this run; release 1.1 (the clean-checkout ``make signoff`` of
``2dfa429``, section "Release 1.1" above) repeats this run's database and
figures.

Variant gating: clock gates by enable, stopped at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/variant_gating.mk``: Yosys's ``clockgate`` before the flops are
mapped (``ICGx1`` for each set of at least 8 flops that share a clock and an
enable), tree D, the scan order and the ECO changes; run 2026-12-27.

- Synthesis: 144 new gates; 54,075 cells against 62,496 (-8,421: the hold
  multiplexers go), 23,567.5 against 24,278.4 um2 of chip area with the
  SRAMs. The bench passed on the synthesised netlist from three random
  starts and from all ones (``signoff run --only gatesim,size``: 12 of 13
  items, the 13th the final netlist, which did not exist yet).
- Placement: 57,931 cells and 7,434.3 um2 of standard cells against
  66,111 and 8,133.5 um2 (-8.6% of area); worst setup with ideal clocks
  -96.1 ps against -40.7 ps, on the array's accumulators.
- Tree stage: the tree builder gave each unit gate a register tree of its
  own beside the new gates (the stage's trimming, written for the ports'
  register trees, met a gate on its way up and stopped with an error until
  it learned to leave those trees as built); the worst setup path
  launched from a requantizer flop clocked 613 ps after the port at SS on
  the placement estimate (release 1.0's mean insertion: 286 ps, routed); setup after
  repair +0.3 ps; hold -81 ps before repair and -4.0 ps after 413 hold
  buffers.
- Global route: 854,402 um of initial global wire (powerd: 774,537 um);
  16 slew misses left after three repair rounds; before timing repair
  -1,592 ps at ``u_regs.access_rdata[25]``, with 35 gates' flops given
  useful skew and incoming paths as far as -1,664 ps; after 2,650
  iterations still -289.2 ps at ``u_regs.access_rdata[16]`` with 790
  endpoints failing. The run was stopped there as not converging
  (excerpt in ``runs/gating_grt.txt``). The register-read paths end on
  ``access_rdata``, whose sources are the registers that now sit behind
  gates of their own.
- Read afterwards on the tree stage's database with the placement
  estimate: the same kind of path, ``u_regs.stage_addr_q[13]`` to
  ``u_regs.access_rdata[25]``, met by +37.1 ps. Both ends are clocked
  through the same chain: the port, nine delay buffers at the root
  (about 230 ps), a leaf, the registers' unit gate, the tree below it, a
  new ICGx1, and two more BUFx24 levels, about 620 ps in all; each new
  ICGx1 drives a BUFx24 input.
- Cause of the global route's miss (found 2026-12-27, second session):
  the clock nets are not it. ``global_route`` alone on the tree stage's
  database (the flow's layer adjustments and clock layers, 4 threads,
  27 min 36 s), then ``estimate_parasitics -global_routing``: the path
  to ``access_rdata[25]`` now reads -14.0 ps with its capture clock
  within 1 ps of the placement estimate's arrival, and the worst path
  (-1,816.7 ps, ``u_wmem0.u_sram/rd_out[119]`` to
  ``u_regs.access_rdata[23]``) spends 2,107.5 ps on one SRAM output
  net of 126.2 fF. Its guides leave the pin (x = 110.6 um) southward,
  run west along the die's bottom edge on M2 to x = 0.6 um, north along
  its west edge on M3, and round to the loads at x = 251.4 um: a few
  hundred micrometres of M2 and M3 for a net whose pins lie about 145 um
  apart. ``rd_out[26]`` takes the same detour. Such nets are not new:
  the placement has 810 SRAM output nets longer than 90 um (powerd's:
  755), and powerd's global route took ``rd_out[119]`` to its load at
  x = 253.9 um straight over the SRAMs. But this variant's global route
  needed 27 extra passes to clear overflow (powerd: 12) and filled M2,
  M3 and M5 to 46.8%, 52.9% and 37.7% (powerd: 42.4%, 43.8% and 27.1%),
  and the passes cleared it partly by sending SRAM nets round the die.
  The repair at global route holds SRAM nets as they are (their slews
  passed), so nothing shortens them. A second ``global_route`` with
  ``-critical_nets_percentage 10`` (critical nets keep their routes while
  the passes clear overflow) was stopped after about 70 minutes, still in
  its passes, to free the cores for variant powere's detailed route; it
  was not judged.
- Standard-cell power at the tree stage: the busy window simulated on the
  variant's own tree-stage netlist (``make`` target
  ``build/own/gating_cts/power/busy.saif`` with that database), then
  ``scripts/power_breakdown.tcl`` with the placement estimate: 18.325 mW
  against 20.565 mW for tree D on release 1.0's netlist with the same
  script and estimate. The flops' clock pins fall from 4.580 to 2.152 mW
  (requantizer 0.903 to 0.164, fetch and sequencer 1.620 to 0.477), the
  clock network rises from 4.468 to 4.760 mW (each gate's own tree below
  a x24 root), and the hold buffers grow from 1,010 to 3,768, 918 of
  those on scan inputs between flops of different gates.

Variant gating32: fewer clock gates, stopped at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/variant_gating32.mk``: as variant gating, with a gate only for sets
of at least 32 flops and x4 leaf buffers (tree E); run 2026-12-27, second
session. Of gating's 144 gates, the 76 under 16 flops covered 724 of the
5,422 gated flops, and the 45 gates of 32 and more cover 4,278.

- Synthesis: 45 gates; 55,093 cells, 23,656.4 um2 of chip area with the
  SRAMs.
- Placement: 59,102 cells and 7,542.2 um2 of standard cells; worst setup
  with ideal clocks -113.7 ps.
- Tree stage: hold before repair -105.2 ps at ``u_act1.u_sram/wd_in[39]``
  with 1,587 endpoints failing (gating: -81.0 ps, 2,199); the repair put
  in 2,929 hold buffers, and the legalizer then failed to place 12 of them
  (DPL-0036), which ended the stage. Not run further.

Neither gating variant reached a routed database. The lever is the largest
in the table (about 2.2 mW at the tree stage), but its gated trees move
clock arrivals within the units enough to multiply the hold buffers, and
its placement crowds global routing; both need work of their own before a
full run.
