Clock tree and routing, run r1
==============================

Run r1 took the placed database of the placement run (commit ``e0cfa33``)
through the clock tree, timing repair and routing at 8 threads, with the
committed constraints read again after the tree. It is the first run past
placement.

Free test inputs at the clock tree
----------------------------------

The first attempt read the flow's constraints with ``scan_en`` given ten clk
cycles. The multicycle also reached the pclk registers, and hold repair after
the tree saw every SE pin there 80 ns short::

   0 |  0 |  0 | 0 | +0.0% | -80805.656 | -7215120.000 | u_bridge.access_wdata[30]$_DFFE_PP_/SE

The multicycle now ends at clk registers, and paths from the test inputs to
pclk registers are false in the flow only. The clock tree was started again
(commit ``418740f``). Sign-off did not time these paths then, since both of
its modes held the test inputs by case analysis. From run r14 the shift mode
leaves them free and times them at 10 ns on both clocks (run record Frame
start layout, run r14).

Clock tree
----------

The tree builder found 15 clock nets: the root of each clock and one net per
clock gate, with 1,582 flops behind the array gate, 1,518 behind the
sequencer's and 1,140 behind the requantizer's. The gated branches arrive
about 430 ps after the root at SS, and the clock-gate enable paths carry
that skew::

   432.25 source latency u_core.u_requant.wr_valid$_SDFF_PP0_/CLK ^
  -110.66 target latency u_core.u_gate_requant.u_icg/CLK ^
   333.05 setup skew

Setup repair after the tree ended at WNS -0.018 ps on one endpoint. Hold
repair found 2,054 endpoints and inserted 4,398 buffers, most of them on scan
shift paths from a flop behind one gate to a flop behind another, up to
98.5 ps short at the fast corner.

Scan chains by clock gate
-------------------------

The chains were stitched in placement order alone, so they stepped between
gated branches at every few flops. ``flow/scan_stitch.tcl`` now keeps each
gate's flops together. Run r2 took that change from synthesis to the clock
tree and was then stopped to free the cores:

.. list-table::
   :header-rows: 1

   * - 
     - r1
     - r2
   * - Endpoints with hold violations after the tree
     - 2,054
     - 1,463
   * - Hold buffers after the tree
     - 4,398
     - 2,550
   * - Setup WNS after the tree (ps)
     - -0.018
     - -3.5

Global route
------------

Global route on M2 to M7 needed 30 extra iterations and 30 minutes, and
ended with no overflow, 803 mm of wire and at most 45% of any layer used::

   M2   508221  209739  41.27%  0 / 0 / 0
   M3   665080  299501  45.03%  0 / 0 / 0
   Total 3595807 1163667 32.36% 0 / 0 / 0

Repair at global route inserted 800 more hold buffers and left setup at WNS
-26.4 ps and TNS -350 ps over 29 endpoints, in the GRU unit and the clk side
of the APB bridge. Detailed routing of r1 was stopped after its first pass to free the cores,
and resumed from the saved global-route database in the next session (below).

Run r3: clock wires estimated on M5
-----------------------------------

Run r3 (commit ``42daaa7``) started from r2's placed database, which has the
same inputs, and built the tree with clock wires estimated on M5
(``flow/set_rc.tcl``) instead of the platform's average of 51 ohm/um. Setup
after the tree and its repair ended at WNS +0.48 ps, and hold repair needed
1,884 buffers, against 2,550 in r2::

   final | 0 | 48 | 8 | 1 | 15 | +0.0% | 0.484 | ... | u_core.u_requant.value_q[32]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1884 hold buffers.

``scripts/clock_tree_share.tcl`` (``make clock-share``), run on r3's tree
database, counted the tree: on ``clk``, 20 clock gates with 46 buffers and 7 sinks above them and
589 buffers and 6,640 sinks below them; on ``pclk``, one gate with 8 buffers
and 4 sinks above it and 14 buffers and 86 sinks below. With every gate
closed, 93% of the ``clk`` tree's buffers stop::

   clk  gates  20  buffers above   46 below   589  sinks above    7 below  6640
   pclk gates   1  buffers above    8 below    14  sinks above    4 below    86

Global route ended with no overflow and 786 mm of wire, but timing with the
global routes was far worse than with placement estimates: 125 endpoints and
WNS -405 ps before repair, -151.7 ps over 45 endpoints after it, and the
incremental route after 345 more hold buffers stopped on congestion::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -405.051 | ... | 125 | u_bridge.rdata_q[12]$_SDFFE_PP0P_/D
   final | 9 | 319 | 74 | 2 | 57 | +0.0% | -151.683 | ... | 45 | u_core.u_gru.next_hidden_q[2][9]$_DFFE_PP_/D
   [ERROR GRT-0116] Global routing finished with congestion.

The worst path was timed on r3's tree database, once with placement
parasitics and once after a global route in the same session. The clock
latencies moved by 10 ps at both ends (launch 349.1 to 359.6 ps, capture
1,305.0 to 1,314.9 ps), so the tree is not the cause. The data arrival moved
from 1,232 to 1,588 ps: the register read multiplexer's nets in ``u_regs``
were routed much longer than their Steiner estimate (an OR3x1 output from
10.1 to 27.8 fF, slew 100 to 366 ps; an AND3x1 output from 7.3 to 25.1 fF).
The path runs from the access stage's address (``u_regs.stage_addr_q``)
through the address fan-out, the descriptor and weight-window selects and the
response multiplexer to ``u_bridge.rdata_q`` at the north edge. The second
group, the GRU writeback, starts at ``u_core.u_gru.product_op_q``, decodes the
operation and runs a 19-bit add through 15 MAJ cells to ``next_hidden_q``.

Commit ``d67d459`` registers the access response inside ``u_regs`` and
decodes the GRU writeback's selects a stage early (run r5).

Run r4 gave ABC a target of 800 ps instead of 1,000 ps. The netlist it wrote
was byte for byte the one of r3 (the speed script's mapper does not read the
target), so r4 was stopped after synthesis and the setting was not kept.

Run r5: registered response, from synthesis
-------------------------------------------

Run r5 is commit ``d67d459`` from synthesis, at 7 threads beside r1's
detailed routing. Synthesis gave 63,247 cells (24,328 um2), 466 more than
before for the response stage, and the floorplan a die of 270.918 x 135.540
um at 52.9%. After the tree and its repair, setup ended at WNS +0.08 ps with
1,558 hold buffers::

   final | 1 | 235 | 34 | 4 | 38 | +0.0% | 0.082 | ... | 0 | u_core.u_gru.next_hidden_q[0][11]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1558 hold buffers.

Global route ended with no overflow and 794 mm of wire. Before repair, 138
endpoints missed and the worst was -119.0 ps (against -405.1 ps in r3), at
the new response register; repair left -28.8 ps and TNS -253.8 ps over 17
endpoints, in the GRU writeback and the response register, and 235 more hold
buffers::

   0* | ... | -118.975 | ... | 138 | u_regs.access_rdata[23]$_DFFE_PP_/D
   final | 4 | 244 | 87 | 9 | 81 | +0.0% | -28.782 | ... | -253.8 | 17 | u_core.u_gru.next_hidden_q[1][12]$_DFFE_PP_/D

Synthesis names the response register after the port it drives
(``u_regs.access_rdata``). The GRU writeback still runs its 19-bit add
through 16 MAJ cells, a ripple carry. A likely cause, not yet tested, is that
ABC's speed script maps for the delay of the deepest cone (the array's
multiply-accumulate) and recovers area everywhere shallower, so the
writeback keeps no margin for its wires.

The run was held at the start of detailed routing until r1's detailed
routing had ended, since each takes about 22 GB, and resumed from its saved
global-route database with the flow's own steps at 8 threads. Its first two
passes left 25,339 and then 3,787 violations, close to r1's 25,168 and
3,501. Restarted from the global-route database in the next session, it took
2 h 52 min at 8 threads (with other runs beside it, 630% of a core on
average) and 24.6 GB, and ended with one marker, the same M4 spacing marker
as r1 at u_act1's lowest pin (r5 predates the gap between the stacked
SRAMs)::

   violation type: Metal Spacing
       srcs: inst:u_act0.u_sram net:u_act1.rdata\[0\]
       bbox = (60.9600, 44.1600) - (60.9840, 44.2080) on Layer M4

Runs r6, r7 and r8: new synthesis
---------------------------------

r6 took the frozen RTL through synthesis with the scan pins on ``scan_en``
and the fixed outline, to placement only. r7 added the register arrays mapped
at canonicalisation and the core and GRU mapped apart in ABC; its placement
missed by 498 ps and the partitions were taken out again (see
:doc:`synthesis`). r8 is r7 without the partitions, the candidate for the
frozen RTL's sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area at floorplan (um2)
     - Utilization (floorplan step)
     - Placement WNS / TNS (ps)
     - After the tree and repair
     - Hold buffers
   * - r5
     - 7,960.8
     - 52.9%
     - -39.6 / -508
     - +0.08 ps
     - 1,558
   * - r6
     - 7,960.8
     - 53.0%
     - -16.6 / -119
     - not run
     -
   * - r7
     - 7,934.4
     - 52.8%
     - -498.3 / -43,609
     - -52.5 ps, 15 endpoints
     - 1,446
   * - r8
     - 7,905.2
     - 52.6%
     - -40.7 / -1,853
     - +0.38 ps
     - 2,008

r8 was placed in a separate checkout of the same commit content (run a of
the bisection of r7) and its results taken over as r8; the stage hashes,
which cover file contents only, matched.

Layer adjustments
-----------------

The stock adjustment is 0.25 on every layer. r5 at that setting needed 12
extra passes to remove global-route overflow. r7 with 0.50 on M2, 0.40 on M3
and 0.20 above was still removing overflow after 26 of its 30 extra passes
(over 90 minutes) and was stopped, since its netlist had been dropped.
r8 takes 0.35 on M2, 0.30 on M3 and 0.20 above, and repairs with a 35 ps
setup margin and a fifth of the slew and capacitance limits in hand. Its
global route needed 12 extra passes, as r5's did, and ended with no overflow
and 778 mm of wire (r5: 794 mm), with 13% less demand on M2 (180,862 against
208,950 tracks) and more on M4 and M6. Repair left setup at -8.7 ps, 53
endpoints short of the margin, in the GRU writeback (r5: -28.8 ps), and
added 229 hold buffers. The step took 44 minutes at 8 threads, most of it in
repair with the margin::

   final | 0 | 1044 | 302 | 24 | 263 | +0.2% | -8.690 | ... | -10.1 | 53 | u_core.u_gru.next_hidden_q[1][10]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 229 hold buffers.
   M2   429610   180862   42.10%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 777802 um

r8's first detailed-route pass left 21,147 violations after 27 minutes at 8
threads, against r5's 25,339 after 38 minutes (both with other runs beside
them), 17% fewer::

   [INFO DRT-0199]   Number of violations = 21147.
   [INFO DRT-0267] cpu time = 03:25:57, elapsed time = 00:27:04, memory = 20063.06 (MB), peak = 21371.28 (MB)

That route was lost with the end of its session. Routed again from the
same global-route database (same flow, 8 threads, with a global route of
r9 and some ECO tests beside it), r8's detailed route took 1 h 56 min for
the step (1 h 47 min in the router) and ended with no violation after 8
passes; r5 took 2 h 52 min and ended with the one M4 marker that the
floorplan's stack gap has since removed. Peak memory 24.2 GB::

   [INFO DRT-0199]   Number of violations = 21147.   (pass 0, 31 min)
   [INFO DRT-0199]   Number of violations = 2879.    (pass 1, 38 min)
   [INFO DRT-0199]   Number of violations = 2044.    (pass 2, 23 min)
   [INFO DRT-0199]   Number of violations = 68.      (pass 3, 11 min)
   [INFO DRT-0199]   Number of violations = 0.       (pass 7)
   Elapsed time: 1:55:41[h:]min:sec. ... Peak memory: 24151840KB.

.. list-table:: Detailed route before and after the layer adjustments
   :header-rows: 1

   * - Run
     - Adjustments (M2 / M3 / above)
     - First pass
     - Passes
     - Step time
     - Violations left
   * - r5
     - 0.25 / 0.25 / 0.25 (stock)
     - 25,339 in 38 min
     - 49
     - 2 h 52 min
     - 1 (M4, SRAM stack)
   * - r8
     - 0.35 / 0.30 / 0.20
     - 21,147 in 31 min
     - 8
     - 1 h 56 min
     - 0

Runs r11 and r12: slew after legalization and useful skew
---------------------------------------------------------

r9's one signal slew miss at sign-off, ``wire17167/A`` at 339 ps (SS, limit
320 ps), was already over at r9's global route (361.8 ps in
``5_global_route.rpt``). The long-net repair had put that BUFx12 on a net
across the SRAM band, the legalizer lifted it into the channel between
``u_wmem2`` and ``u_wmem3``, 71 um from its driver (a BUFx3), and nothing
repaired slew after that legalization. Since commit ``90c29b5`` each
legalization at global route is followed by routing the moved nets again,
a count of slew and capacitance misses at the limit, and another repair
while any remain (at most GRT_REPAIR_ROUNDS = 3), after the first repair and
again after timing repair. Run r11 (r8's placement, the tree step of
``90c29b5``) at global route::

  Repair round 1: 7 slew and 0 capacitance misses after legalization
  Repair round 2: 1 slew and 0 capacitance misses after legalization
  Repair round 3: 0 slew and 0 capacitance misses after legalization
  ... timing repair ...
  Repair round 1: 0 slew and 0 capacitance misses after legalization
  max slew violation count 0
  max cap violation count 0

The three rounds added 1,010, 305 and 108 buffers, and 48 after timing
repair (the repair works with a fifth of margin, so a round also takes nets
below the limit). r11's setup at global route was -48.4 ps (TNS -1,507 ps;
r9: +1.5 ps, r10: -27.0 ps), worst from ``u_core.u_gru.product_tanh_q`` to
``u_core.u_gru.next_hidden_q[0][5]``: the add and saturation of u_gru's
logic at x = 247 um, then 180 um of wire through four buffers to the 225
flops that the placer set at x = 67 um behind ``clone_1_u_core.u_gate_gru``,
a clone of the GRU's clock gate on the west half of the tree. Read on r11's
global-route database with placement parasitics, each gate's flops by their
worst incoming (D) and launched (QN) paths::

  GROUP clone_1_u_core.u_gate_gru.u_icg  n= 225 end  -45.2 start  361.2 gate(66,98) flops(67,99)
  GROUP u_core.u_gate_gru.u_icg          n= 742 end   41.8 start  -45.2 gate(246,61) flops(247,52)
  GROUP u_core.u_gate_requant.u_icg      n=1139 end   -3.6 start   -3.6
  GROUP u_regs.u_regs_gate.u_icg         n= 698 end  -79.7 start  -79.7

r9 had met this path by accident: its tree step had hung u_gru's SRAM gate
directly on ``clknet_leaf_4_clk``, whose long wire then loaded the leaf
buffer that also clocks the clone gate, so next_hidden_q was clocked later.
That hang was what slewed 338 ps at r8's sign-off.

r11 was not detailed-routed. Its global route log holds, up to 09:40, lines
of a second global route of the same variant from a tree step of the
previous commit, left running when that run's make was stopped and then
killed; the figures above are from the run that finished (its report file
and the lines after 09:40).

The global route step now clocks such a group later on purpose (commit
``2906581``): in front of each clock gate whose flops' worst incoming path
misses while the paths they launch keep SKEW_START_MARGIN (60 ps), it puts
whole delay buffers of the tree's kind (BUFx24, about 26 ps at SS; at most
SKEW_MAX_BUFFERS = 3) to bring the incoming paths to SKEW_TARGET (10 ps),
before timing repair, so that hold is repaired after it. Tried on r11's
global-route database with placement parasitics::

  Useful skew: clone_1_u_core.u_gate_gru.u_icg, 225 flops, incoming -45.2 ps, launched 361.2 ps: 2 delay buffers
  Useful skew: u_core.u_gate_requant.u_icg, 1139 flops, incoming -3.6 ps, launched -3.6 ps: 0 delay buffers
  Useful skew: u_regs.u_regs_gate.u_icg, 698 flops, incoming -79.7 ps, launched -79.7 ps: 0 delay buffers
  Useful skew: clone_1_u_core.u_gate_gru.u_icg now at 285.5 ps, incoming 2.9 ps, launched 307.2 ps

Run r12 is r11's tree database with this global route.

Run r12 (r11's tree, global route of ``2906581``, 8 threads, 46 min): no
overflow after 10 extra iterations (M2 41.9%, M3 43.9% of their tracks),
760 mm of wire, the same slew rounds as r11 (7, 1, 0 misses), then::

  Useful skew: clone_1_u_core.u_gate_gru.u_icg, 225 flops, incoming -79.2 ps, launched 409.8 ps: 3 delay buffers
  Useful skew: u_core.u_gate_array.u_icg, 1582 flops, incoming -119.9 ps, launched -26.5 ps: 0 delay buffers
  Useful skew: u_core.u_gate_gru.u_icg, 742 flops, incoming -12.6 ps, launched -79.2 ps: 0 delay buffers
  Useful skew: u_core.u_gate_requant.u_icg, 1139 flops, incoming -171.4 ps, launched -38.7 ps: 0 delay buffers
  Useful skew: u_regs.u_regs_gate.u_icg, 698 flops, incoming -278.2 ps, launched -278.2 ps: 0 delay buffers
  Useful skew: clone_1_u_core.u_gate_gru.u_icg now at 302.8 ps, incoming -9.9 ps, launched 331.8 ps

(global-route parasitics, before timing repair). Timing repair then ended
at +2.8 ps with 250 hold buffers, in 12 min (r11: -40.1 ps after 17 min).
The slew round after it found no miss at the limit but, working with a
fifth of margin and splitting long nets, still put 51 buffers on 48 nets,
one of them ``wire18451`` (numbered after the last hold buffer) on the new
worst path, and the stage ended at -15.4 ps, TNS -49.6 ps, worst
``u_regs.stage_addr_q[14]`` to ``u_regs.access_rdata[16]``, with no slew or
capacitance miss. The round after timing repair now runs only where a miss
is left at the limit (commit ``d9ad401``).

r12 was detailed-routed from this database at 14 threads (r8 and r9: 8) to
fit the session.

r12's detailed route (14 threads, the flow's do-5_2_route target run by
hand; the stage stamp set from the same content afterwards) took 1 h 6 min
for the step, 1 h 0 min in the router, peak 26.3 GB, and ended with no
violation after 8 passes::

   [INFO DRT-0199]   Number of violations = 21026.   (pass 0, 17 min)
   [INFO DRT-0199]   Number of violations = 2945.    (pass 1, 20 min)
   [INFO DRT-0199]   Number of violations = 1972.    (pass 2)
   [INFO DRT-0199]   Number of violations = 37.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.       (pass 7)

Extracted, setup read -64.2 ps (TNS -116.2 ps over 8 endpoints) against
-15.4 ps at global route, at the same endpoint, ``u_regs.access_rdata[16]``:
49 ps between the global route's estimate and the extraction, where r8 and
r9 lost 12 and 13 ps. That path runs from ``u_regs.stage_addr_q[14]``
through 18 buffers on split long nets (``wire*``, ``place*``,
``max_length*``, 20 to 50 ps each) and the read-back multiplexer; after the
ECO's swaps every cell on it is SLVT and it stands at -27.6 ps
(``runs/eco.rst``). One net of u_unpack with 91 loads, ``net11452``, which
the global route saw under the slew limit, slewed 321 to 324 ps at SS at 14
of them.

Where the estimate and the extraction part on that path was read on r12's
own databases (run r12e: the global-route database with global-route
parasitics and ``flow/set_rc.tcl``, against the routed database before the
ECO with the ECO's extraction; same cells on both)::

                                  global route   routed, extracted
  launch clock at stage_addr_q[14]/CLK   355.5          342.8 ps
  data path, CLK to D                    943.5          991.6 ps
  capture clock at access_rdata[16]     1302.1         1289.9 ps
  slack                                  -15.3          -64.2 ps

The two clock arrivals moved together (12.7 and 12.2 ps earlier), so the
49 ps are the data path's: 48.1 ps over its 30 stages, most of it in the
stages that drive the long nets between the split-net buffers, whose
extracted capacitance was 18 to 39% over the estimate: ``wire17280``'s net
16.9 to 20.0 fF (``place11756`` 33.7 to 43.9 ps), ``wire16537``'s 13.7 to
19.0 fF (``wire17444`` 31.3 to 38.7 ps), ``max_length17071``'s 13.6 to
18.7 fF (``wire17070`` 30.3 to 36.6 ps). ``net11452`` read less wire
capacitance extracted than estimated (14.7 against 18.0 fF), so its slew
miss is not a capacitance error. The layers and detours of those nets were
not read. Instead of a larger margin at global route, the ECO stage now
repairs such misses on the extraction itself (``runs/eco.rst``).

Run r13 is r12's tree again with the global route of ``d9ad401`` (run at
one thread beside r12's detailed route, in 1 h 55 min, 44 min of it pin
access): the same slew rounds and useful skew as r12, timing repair again
at +2.8 ps, then::

  Before repair: 0 slew and 0 capacitance misses

and the stage ended at -1.2 ps, TNS -1.2 ps, with no slew or capacitance
miss (r12: -15.4 ps).

r13's detailed route (12 threads, the flow's do-5_2_route target run by
hand, its stage stamp set from the same content afterwards) took 1 h 8 min
and ended with no violation after 7 passes::

   [INFO DRT-0199]   Number of violations = 21477.   (pass 0, 19 min)
   [INFO DRT-0199]   Number of violations = 2690.    (pass 1)
   [INFO DRT-0199]   Number of violations = 1910.    (pass 2)
   [INFO DRT-0199]   Number of violations = 42.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)

Extracted, setup read -36.4 ps (TNS -65.9 ps) against -1.2 ps at global
route, hold -0.9 ps, with no slew or capacitance miss; the ECO stage took it
to +10.7 ps and hold +0.3 ps (``runs/eco.rst``), and r13 signed off
(``runs/signoff.rst``).
