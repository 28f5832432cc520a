Runs
====

Every run below is of the full design at ``COLUMNS = 8``, on ASAP7 with the
fakeram views, so slack next to a macro is an estimate. Timing is setup at
the slow corner (0.63 V, 100 C) with ideal clocks, 30 ps uncertainty and the
committed derates, in the function mode of the committed constraints. Hold,
detailed routing and DRC were not run at this point of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - Synthesis, abc over its pipe
     - synthesis, hung in abc
     - 
     - 
     - not run
     - 
     - not run
     - 
   * - Scan flops swapped in the floorplan database
     - macro placement, failed (STA-0560)
     - 
     - 
     - not run
     - 
     - not run
     - 7,930
   * - Placement, stock legalizer limits
     - detailed placement, failed (DPL-0036)
     - 
     - 
     - not run
     - 
     - not run
     - 
   * - Placement, legalizer reach 40 by 100 um
     - placement, placement checks failed
     - -2.1
     - -3.2
     - not run
     - 
     - not run
     - 
   * - Placement, one scan enable buffer a chain
     - placement, SDC check failed
     - -3.5
     - -5.3
     - not run
     - 0 (global route trial)
     - not run
     - 7,980

   * - r1, clock tree
     - clock tree and repair
     - -0.018
     - 
     - met, 4,398 buffers
     - 
     - not run
     - 
   * - r1, global route
     - global route and repair
     - -26.4
     - -350
     - met, 800 more buffers
     - 0
     - not run
     - 
   * - r2, chains by clock gate
     - clock tree and repair, then stopped
     - -3.5
     - 
     - met, 2,550 buffers
     - 
     - not run
     - 
   * - r3, clock wires on M5
     - global route, stopped on congestion after repair
     - -151.7
     - 
     - met, 1,884 + 345 buffers
     - 0 before repair
     - not run
     - 
   * - r4, ABC target 800 ps
     - synthesis, stopped (netlist equal to r3's)
     - 
     - 
     - not run
     - 
     - not run
     - 24,294 (synthesis)
   * - r5, registered response (frozen RTL)
     - global route (detailed route in a row below)
     - -28.8
     - -253.8
     - met, 1,558 + 235 buffers
     - 0
     - not run
     - 24,328 (synthesis)
   * - r1, detailed route and sign-off
     - GDS and whole sign-off run
     - -62.1
     - -606
     - met at every corner, worst +2.0 ps
     - 
     - 1 routing marker; DRC pass on 79 windows
     - 8,631
   * - Core and GRU apart in ABC, frozen RTL
     - synthesis
     - +171.7 (synthesis)
     - 
     - not run
     - 
     - not run
     - 24,425 (synthesis)
   * - r5, detailed route (frozen RTL)
     - detailed route, 2 h 52 min at 8 threads
     - -61.9 (extracted)
     - -498.8
     - +4.2 ps (extracted)
     - 0
     - 1 routing marker (M4, u_act0 and u_act1)
     - 
   * - r5c, new tree steps on r5's placement
     - tree and its repair
     - +0.84
     - 0
     - 1,211 buffers
     - 
     - not run
     - 
   * - r6, scan pins tied in synthesis, fixed outline
     - placement
     - -16.6
     - -119
     - not run
     - 
     - not run
     - 7,961 (floorplan)
   * - r7, arrays mapped early, core and GRU apart in ABC
     - global route, stopped (overflow after 26 extra passes)
     - -52.5 (after the tree)
     - -322
     - 1,446 buffers
     - 
     - not run
     - 7,934 (floorplan)
   * - r8, arrays mapped early, flat ABC
     - global route (35 ps setup margin)
     - -8.7
     - 
     - 2,008 + 229 buffers
     - 0
     - not run
     - 7,905 (floorplan)
   * - r1e, ECO stage on r1's routed database
     - ECO repair; its detailed route stopped (memory)
     - -62.1 in, +10.2 after repair
     - -606 in
     - +2.1 ps in
     - 
     - not run
     - 
   * - r5, ECO stage with the resizer's Vt swaps (void)
     - ECO; the swaps took the wires off 89 nets
     - -61.9 in, +1.9 after 25 Vt swaps (void)
     - 0 after swaps (void)
     - +2.1 ps after swaps (void)
     - 
     - not run
     - 
   * - r5e, ECO stage with its own Vt swaps (97beb41)
     - ECO, one round and a new extraction
     - -61.9 in, +10.3 after 229 swaps
     - 0 after swaps
     - +0.7 ps
     - 
     - 24 slew misses left
     - 
   * - r8, detailed route and ECO (97beb41)
     - detailed route 1 h 56 min, 0 violations; ECO
     - -20.5 in, +18.1 after 61 swaps
     - -50.8 in, 0 after
     - -1.7 in, -1.4 after (u_gru.u_sram/addr_in[1], FF)
     - 
     - 24 slew misses in, 15 after
     - 
   * - r8, sign-off (ECO of a3e59fb)
     - whole sign-off run with --record
     - +18.1 (SS)
     - 0
     - +2.3 ps (FF)
     - 0 routing markers, DRC and LVS pass
     - clock slew 142 ps at one flop; 1 pin over 320 ps at SS, 15 at FF
     - 65,640 placed
   * - r9, r8's tree with long nets split at 90 um and port buffers at their pins
     - global route (35 ps setup margin)
     - +1.5
     - 0
     - 2,008 + 250 buffers
     - 0
     - 1,038 buffers on 861 long nets; 27 port buffers moved
     - 
   * - r9, detailed route and ECO (75f1235)
     - detailed route 2 h 20 min, 0 violations; ECO
     - -11.5 in, +11.4 after 10 swaps
     - -43.9 in, 0 after
     - +2.3 ps
     - 0
     - 1 slew miss in and after (r8: 24 in)
     - 
   * - r10, r8's placement with far flops moved and SRAM gates held low (2cd4ccd)
     - global route (35 ps setup margin)
     - -27.0
     - -409.6
     - 2,226 + 285 buffers
     - 
     - 3 far flops moved; u_gru's and u_map0's gates not hung higher
     - 
   * - r11, r8's placement; SRAM gate repeaters hung higher, slew repaired after each legalization (90c29b5)
     - global route (35 ps setup margin)
     - -48.4
     - -1,507
     - 2,061 + 247 buffers
     - 0
     - 0 slew and capacitance misses (r9: 1 at 361.8 ps); every SRAM within -11.4 to +12.7 ps of its target; next_hidden_q 180 um from u_gru's logic; not routed
     - 
   * - r12, r11's tree; useful skew at global route (2906581)
     - global route (35 ps setup margin)
     - -15.4 (+2.8 at the end of timing repair)
     - -49.6
     - 2,061 + 250 buffers
     - 0
     - 3 delay buffers in front of the GRU gate's clone; 51 buffers of a slew round with no miss left
     - 
   * - r12, detailed route (14 threads) and ECO (a6db320)
     - detailed route 1 h 6 min, 0 violations; ECO
     - -64.2 in, -27.6 after 90 swaps
     - -116.2 in, -27.6 after
     - -2.6 in, +2.1 after
     - 0
     - 20 slew misses in, 14 after (one u_unpack net)
     - 
   * - r12, sign-off (ECO of a6db320)
     - whole sign-off run
     - -27.6 (SS, u_regs.access_rdata[16])
     - -27.6
     - met
     - 0 routing markers, DRC and LVS pass
     - clock items all pass; 14 pins at 321 to 324 ps at FF
     - 67,020 placed
   * - r13, r12's tree; slew round after timing repair only where a miss is left (d9ad401)
     - global route (35 ps setup margin, 1 thread)
     - -1.2
     - -1.2
     - 2,061 + 249 buffers
     - 0
     - 0 slew and capacitance misses
     - 
   * - r13, detailed route (12 threads)
     - detailed route 1 h 8 min, 0 violations
     - -36.4 (extracted)
     - -65.9
     - -0.9
     - 0
     - 0 slew and capacitance misses
     - 
   * - r13, ECO of c8c57a8 (14 threads): swaps, buffered step, swaps
     - ECO 47 min (its detailed route 29 min, 0 violations)
     - -5.6 after 75 swaps; +10.7 after the buffered step
     - 0.0
     - +0.3
     - 0
     - 1 buffer, 1 cell resized, 13 nets routed again
     - 
   * - r13, sign-off (ECO of c8c57a8)
     - whole sign-off run with --record: SIGNOFF PASS
     - +10.7 (SS); +179.7 TT, +238.6 FF
     - 0.0
     - +0.3 (FF)
     - 0 routing markers, DRC and LVS pass
     - every clock and electrical item passes; worst signal slew 263.5 ps
     - 66,968 placed
   * - release 1.0, first attempt: make signoff from a clean checkout of 7d49bb4 (14 threads)
     - stopped with the session in the ECO stage
     - -1.19 at global route, -36.4 routed, -5.6 after the first swaps (as r13)
     - -65.9 routed
     - -0.9 routed, +0.3 after the swaps
     - 0
     - synthesis netlist and slice sites byte-identical to r13's; detailed route 1 h 12 min, passes as r13's
     - 
   * - release 1.0: make signoff from a clean checkout of 832fbd6 (14 threads), then signoff run --release
     - whole flow, sign-off and own checks in 4 h 36 min: SIGNOFF PASS; --release: SIGNOFF PASS
     - -1.19 at global route, -36.4 routed, +10.7 after the ECO (SS); +179.7 TT, +238.6 FF
     - 0.0
     - +0.3 (FF)
     - 0 routing markers, DRC and LVS pass
     - every figure as r13's; routed netlist and DEF byte-identical to r13's; detailed route 59 min
     - 66,968 placed
   * - powerd (release 1.1 work): release 1.0's placement, tree D (x4 to x12 tree buffers, no dummy loads, scan order by clock arrival), ECO with leakage recovery and hold margin (8 threads)
     - routed and through the ECO and finishing steps; sign-off run in runs/power.rst
     - -13.8 at global route, -28.0 routed, +14.1 after the ECO (SS)
     - 0.0
     - -0.7 routed, +2.1 after the ECO (FF)
     - 0
     - detailed route 1 h 38 min at 8 threads, 0 violations; 2,650 cells back to LVT in the ECO
     - 
   * - gating (release 1.1 work): clock gates by enable at synthesis, tree D, scan order (6 to 9 threads)
     - global route stopped as not converging
     - -96.1 at placement (ideal clocks), +0.3 after the tree stage, -1,592 at global route before repair, -289.2 after 2,650 repair iterations
     - 
     - -4.0 after the tree stage
     - 
     - 54,075 synthesised cells (release 1.0: 62,496); 854,402 um of initial global wire
     - 57,931 placed
   * - powere (release 1.1 work): powerd with x4 leaf buffers in the tree (tree E); global route at 8 threads, detailed route and the rest at 14
     - routed and through the ECO and finishing steps; sign-off run in runs/power.rst
     - -4.96 at global route, +10.1 routed, +10.1 after the ECO (SS)
     - 0.0
     - +2.7 routed, +3.7 after the ECO (FF)
     - 0
     - detailed route 1 h 11 min at 14 threads, 0 violations; no swap needed after routing; 2,623 cells back to LVT in the ECO
     - 
   * - gating32 (release 1.1 work): gating with gates for 32 flops and up, tree E (7 threads to placement, 4 at the tree stage)
     - tree stage failed: the legalizer could not place 12 of 2,929 hold buffers (DPL-0036)
     - -113.7 at placement (ideal clocks)
     - 
     - -105.2 at the tree stage before repair
     - 
     - 55,093 synthesised cells, 45 clock gates
     - 59,102 placed
   * - powerg (release 1.1 work): powere with each scan chain's ends on port registers, at 8 threads
     - stopped in the detailed route once the global route had been read (runs/power.rst)
     - -5.6 at global route (SS)
     - 
     - 
     - 
     - 952 hold buffers at the tree stage; port registers within -14.8 to +35.7 ps of their mean at global route (powere: +99.5)
     - 
   * - 1.1 flow, run 1: clean checkout of 940fceb, make signoff at 14 threads
     - ECO stopped (STA-2204 in the leakage recovery); runs/release.rst
     - -5.6 at global route, -25.8 routed, +9.6 after the first swaps (SS)
     - 
     - -2.2 routed, +2.4 after the first swaps (FF)
     - 
     - the same tree and global route as powerg
     - 
   * - 1.1 flow, run 2: run 1's clone at 5f8180c, make signoff again (ECO on)
     - SIGNOFF FAIL: slack (hold) and rebuilt; runs/release.rst
     - +9.865 SS, +145.59 TT, +217.84 FF
     - 0.0
     - -0.947 FF (fails)
     - 
     - 40.741 mW; 65,482 cells, 8,522.5 um2; standard cells 20.408 mW over the frames
     - 65,482
   * - 1.1 flow, run 3: second clone at 7078643 with run 1's results up to the route, make signoff (ECO on)
     - 28 passed, rebuilt failed on the old views and passed once they were renewed; runs/signoff_flow11_run3.txt
     - +9.9 SS, +145.6 TT, +217.8 FF
     - 0.0
     - +2.4 FF
     - 0
     - 40.75 mW; 8,522.5 um2; SLVT 3.3%; port skew 33.1 ps
     - 65,482
   * - powerh (release 1.1 work): the 1.1 flow with the tree's delay chains rebuilt from small buffers, on run 1's placement, 14 threads
     - 29 passed, rebuilt failed on run 3's views and passed once powerh's were committed; runs/signoff_powerh.txt
     - +3.8 at global route, +5.0 routed, +11.9 after the ECO (SS); +172.3 TT, +237.4 FF
     - 0.0
     - +0.5 routed, +2.9 after the ECO (FF)
     - 0
     - 40.48 mW; 8,487.9 um2; SLVT 3.0%; port skew 27.6 ps; standard cells 20.159 mW over the frames; detailed route 50 min, 0 violations
     - 65,291
   * - release 1.1: make signoff from a clean checkout of 2dfa429 (14 threads), then signoff run --release
     - SIGNOFF PASS, 29 passed; --release 30 passed; runs/release.rst, runs/release_1.1.txt
     - +11.9 SS, +172.3 TT, +237.4 FF; every stage's output equal to powerh's
     - 0.0
     - +2.9 FF function, +6.7 FF shift
     - 0
     - 40.48 mW; standard cells 20.159 mW over the frames (11.05% under 1.0); 8,487.9 um2; SLVT 3.0%; port skew 27.6 ps; detailed route 1 h 10 min, 0 violations
     - 65,291
   * - release 1.2 candidate, tree runs 1 to 7 (spares; tree built to the 60 ps clock transition limit), one placement, 14 and 12 threads
     - tree stage; runs 1 to 3 and 5 stopped on errors, 4 and 6 by hand, 7 went on to global routing; runs/release_1.2.rst
     - 
     - 
     - 852 tree-stage hold buffers in release 1.1 against 3,585 (run 5) and 1,636 (run 7)
     - 
     - not run
     - 84.0 um2 of spare cells (680 cells in 40 clusters)
   * - release 1.2 candidate, run 7's tree routed globally with and without double spacing on trunk and branch nets (12 and 8 threads)
     - global route; with the rule GRT-0116 after 30 extra iterations, without it clean after 12; runs/release_1.2.rst
     - 
     - 
     - 
     - 4 (M4, M5) with the rule, 0 without
     - not run
     - wire 854.8 mm with the rule, 776.8 mm without (release 1.1: 753.4 mm)
   * - r14, the frame start taken at the edge that keeps the map (``6d6303f``, release 1.1's flow), 14 threads
     - sign-off; SIGNOFF PASS with ``ff0c527``'s configuration; the clock report fails (112 tree pins over 60 ps at SS); runs/r14.rst
     - +15.7 SS, +161.6 TT, +226.7 FF
     - 0.0
     - +3.5 FF
     - 0
     - 40.24 mW; standard cells 19.97 mW over the frames; 8,439.2 um2; SLVT 1.1%; port skew 25.1 ps; detailed route 32 min, 0 violations
     - 65,380
   * - r15, tree built to the 60 ps clock transition limit (``0b00d23`` with the ECO clock slew repair), 14 threads
     - sign-off; SIGNOFF FAIL (hold FF, port skew, views); the clock report fails on ``u_act0.u_sram/clk`` (83.8 ps SS); runs/r16.rst
     - +15.7 SS, +165.3 TT, +230.4 FF
     - 0.0
     - -3.8 FF
     - 0
     - 40.63 mW; port skew 52.4 ps in func at SS (limit 50); wire 651 mm
     - 66,157
   * - r16, row bay under the upper activation SRAM, late port registers, second ECO round (``be4284d``), 14 threads
     - sign-off; SIGNOFF FAIL (port skew 69.9 ps in func at SS, 53.8 ps at TT; views); slack passed at every corner; the clock report fails on 2 pins at every corner and mode, worst ``wire13400/A`` 119.1 ps SS; runs/r16.rst
     - +15.1 (flow's extraction, after the ECO)
     - 0.0
     - +4.0 FF (same)
     - 0
     - port register ``u_unpack.map_addr[6]`` 69.9 ps before the flop mean (sign-off, func, SS)
     - 

   * - r17, port registers on the routed extraction in the ECO (``66d60f4``), 14 threads
     - sign-off; SIGNOFF PASS; the clock report fails on 2 tree pins at every corner and mode, worst ``wire13400/A`` 119.1 ps SS; runs/r17.rst
     - +15.2 SS
     - 0.0
     - +3.1
     - 0
     - 40.98 mW; 8,670.2 um2; port register furthest from the mean 31.9 ps (clock report, func, SS); two ECO rounds
     - 

From run r1's sign-off on, timing is the sign-off command's: propagated
clocks, extracted parasitics, SS, TT and FF.

The records are :doc:`synthesis`, :doc:`placement`, :doc:`route`,
:doc:`function`, :doc:`signoff`, :doc:`netlist`, :doc:`clock_tree`,
:doc:`eco`, :doc:`slices`, :doc:`power`, :doc:`release`,
:doc:`release_1.2`, :doc:`r14`, :doc:`r16` and :doc:`r17`.
