Port register skew on the routed extraction, run r17
====================================================

Run r17 builds the design of ``6d6303f`` (main's RTL) with the flow of
``66d60f4``: r16's flow (``be4284d``) with the ECO stage's port register
step (``flow/port_skew.tcl``). Synthesis, floorplan, placement, clock tree
and routing have the same inputs as r16's. ``make route NUM_CORES=14``
from an empty ``build/``, then ``make eco``, ``make views``, ``make
update-views`` and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``, on
2026-12-31. Timing figures are the flow's own (OpenSTA on the flow's
extraction at SS and FF) unless sign-off is named.

.. list-table:: Stages (times UTC, 2026-12-31, from the results' file times)
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis
     - 06:35:30
     -
   * - Floorplan and placement with the slice script
     - 06:52:05
     -
   * - Clock tree
     - 07:22:27
     - late port registers 20.1 ps after the mean, one repeater removed;
       2,204 hold buffers (as r16)
   * - Global route
     - 07:58:29
     - no overflow after extra iterations, 793.3 mm; 62 hold buffers (as
       r16)
   * - Detailed route (14 threads)
     - about 09:05 (57 min 47 s)
     - 22,488, 3,126, 2,214, 49, 9, 9 and 0 violations after passes 0 to
       6; 748,865 vias (as r16, whose route took 30 min 38 s on another
       machine)
   * - ECO, first swap step
     - 09:13:57
     - before: setup -16.3 ps, hold -3.1 ps, 4 slew misses; after: setup
       +25.0 ps, hold +2.3 ps, no slew miss (as r16). Port registers on
       this step's extraction: 426, worst ``u_unpack.map_addr[6]``
       69.5 ps before its clock's mean, 145 more than 35 ps from it
   * - ECO, buffered step
     - 10:12:20 (detailed route 41 min 27 s, 549, 173, 157, 1 and 0
       violations)
     - 33 BUFx2 delay buffers ahead of 17 leaf groups of early port
       registers (worst group from -69.5 to -12.8 ps on the step's own
       view, where the new nets have no wires yet), then the clock slew
       upsizing of r16 (``delaybuf_0_clk``, ``delaybuf_2_clk`` to BUFx24,
       ``u_act0.u_gate.u_icg`` to ICGx6p67DC); 82 cells added, 3 resized,
       155 nets routed again
   * - ECO, last swap step
     - about 10:33
     - before: setup +24.9 ps, hold -1.3 ps; leakage recovery 2,271 cells
       back to LVT; after: setup +15.1 ps, hold -1.3 ps, no slew miss;
       port registers: worst ``u_pack.busy`` 35.0 ps before the mean, none
       more than 45 ps, so only the hold miss marked ``5_4_eco.misses``
   * - ECO, second buffered step
     - 11:23:09 (detailed route 40 min 29 s, 231, 106, 97, 8, 8 and 0
       violations)
     - one more buffer ahead of ``u_pack.busy`` (-35.0 to -16.0 ps on the
       step's view); the clock slew repair upsized 10 of the first
       round's delay buffers, whose extracted nets (11 to 15 flops each)
       slewed 56.9 to 85.6 ps behind a BUFx2 (BUFx2 to BUFx3, one to
       BUFx4f); hold +3.1 ps on the resizer's view; 1 cell added, 10
       resized, 22 nets routed again
   * - ECO, second last swap step
     - about 11:25
     - setup +15.2 ps, hold +3.1 ps, no slew or capacitance miss; port
       registers: worst ``u_reset_clk.stage1_q`` 31.9 ps before the mean,
       none more than 35 ps
   * - Final, views, update-views, sign-off with the own checks
     - sign-off's output read at 13:26
     - see below

Sign-off (``runs/signoff_r17.txt``)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rebuilt      3 of 3 items passed
   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures written to ``runs/signoff.csv``: setup +15.2 ps, hold +3.1 ps,
power 40.98 mW, cell area 8,670.2 um2, wire 681,459 um. The own checks in
``make signoff`` passed except the clock report, which failed on 2 of
8,351 tree pins at every corner and mode (worst ``wire13400/A`` 119.1 ps
SS, 116.6 ps TT, 116.1 ps FF), the same two nets as r16's. Its function
mode puts the furthest port register at 31.9 ps SS, 30.0 ps TT, 31.1 ps FF
(``u_reset_clk.stage1_q``), against r16's 69.9 ps.

Weak points seen in this run:

* The first round's BUFx2 delay buffers drive leaf groups of 11 to 15
  flops; on the extraction ten of them slewed 56.9 to 85.6 ps, and only the
  second round (brought by a hold miss of -1.3 ps) upsized them. The swap
  step's miss marker does not count clock slew, so without that hold miss
  they would have stood.
* The clock report's shift mode lists ``u_regs.staging_q[172]`` 66.6 ps
  before the mean at SS (the test inputs free there); the sign-off
  command's clocks check passes the shift mode, and the ECO step does not
  judge that set.
* The detailed routes took 57 min 47 s (flow) and 41 and 40 min (ECO) on
  this machine at 14 threads.
