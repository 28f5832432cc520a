Clock transition limit, runs r15 and r16
========================================

Runs r15 and r16 build the design of ``6d6303f`` (main's RTL, run r14's
netlist inputs) with flows that build the clock tree to the SDC's 60 ps
clock transition limit. Both ran to the end of ``make signoff``, and
neither is signed off: r15 failed sign-off on hold at FF, port skew and the
views, r16 on port skew and the views. The last signed-off layout stays run
r14 (``runs/r14.rst``). Timing figures are the flow's own (OpenSTA on the
flow's extraction at SS and FF) unless sign-off is named.

Run r15
-------

Flow of ``0b00d23`` (tree slew repair after the tree builder and after the
balancing steps, clock report at SS, TT and FF) with the ECO clock slew
repair that ``be4284d`` commits, 14 threads. Synthesis, floorplan and
placement from one make run, the tree stage onward from a second and a
third of the same inputs (2026-12-30).

* Tree stage: 99 tree cells resized after the tree builder, 2 drivers left
  over the 48 ps target after the balancing steps (estimate, SS); 1,638
  hold buffers (r14: 915).
* Global route: no overflow, 764.1 mm; setup +35.2 ps after repair, 391
  hold buffers.
* ECO: setup +27.6 ps and hold +3.6 ps after the first swap step; the
  buffered step upsized ``clkbuf_leaf_4_clk`` (BUFx4f to BUFx24) and
  ``max_length13336`` (BUFx6f to BUFx12f) for clock slew, added one buffer
  for signal slew and routed again; after it hold was -3.8 ps at FF
  (``u_gru.u_sram/wd_in[35]``, 11.5 ps before that route).

Sign-off (``signoff run`` inside ``make signoff``)::

   FAIL  slack        fail hold/func/FF: -0.0038 ns ... u_core.u_gru.mem_wdata[35]$_DFFE_PP_/QN to u_gru.u_sram/wd_in[35]
   FAIL  clocks       fail port_skew/func/SS/clk: 0.052436 ns (at most 0.05), u_unpack.start_pending$_SDFFE_PP0P_/CLK at 0.3802, mean 0.3278
   FAIL  rebuilt      the committed views are r14's
   SIGNOFF FAIL balclutha_npu (not signed off): 26 passed; failed: slack, clocks, rebuilt

Setup +15.7 ps SS, power 40.63 mW at TT (clock 3.65 mW). The clock report
failed on one pin at every corner and mode, ``u_act0.u_sram/clk``: 83.8 ps
SS, 80.7 ps TT, 79.1 ps FF (run r14: 112 pins over at SS). That SRAM's
clock pin lies 0.4 um below its top edge on its pin side, 42 um down the
pin channel between ``u_map2`` and the activation stack, where the
channel's rows are 0.3 um stubs; its split buffer (BUFx24) stood at the
channel's open end. The three port registers over the skew limit
(``u_unpack.start_pending``, ``hidden_zero``, ``map_seen``) stood 85 um
from their gate behind five repeaters.

Run r16
-------

Flow of ``be4284d``: the activation SRAMs 5.4 um apart, which leaves five
17 um rows beside ``u_act0``'s clock pin; the array slice region from the
first row over the weight macros; late port registers lose the repeaters
that drive their leaf alone; a second ECO round where a miss is left.
Synthesis was not run again (same inputs as r15's). 14 threads.

.. list-table:: Stages (times UTC, 2026-12-30, from the results' file times)
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Floorplan (``make cts``)
     - 14:51:32
     - 5 rows (46.17 to 47.52 um) between the activation SRAMs
   * - Placement with the slice script
     - 15:25:20
     - 
   * - Clock tree
     - 15:41:35
     - ``u_act0.u_sram/clk`` 22.2 ps from a BUFx24 in the new rows
       (estimate, SS); late port registers 20.1 ps after the mean, one
       repeater removed; 2,204 hold buffers
   * - Global route (``make route``)
     - 16:02:56
     - no overflow after extra iterations, 793.3 mm; setup +35.2 ps after
       repair, 62 hold buffers
   * - Detailed route (14 threads)
     - 16:33:30 (30 min 38 s)
     - 22,488, 3,126, 2,214, 49, 9, 9 and 0 violations after passes 0 to
       6; 681.3 mm, 748,865 vias
   * - ECO, first swap step (``make signoff ... --record``, started 19:23)
     - 19:27:24
     - before: setup -16.3 ps, hold -3.1 ps, 4 slew misses; after: setup
       +25.0 ps, hold +2.3 ps, no slew miss
   * - ECO, buffered step and last swap step
     - about 19:56
     - clock slew on the extraction: ``delaynet_0_clk`` 155.9 ps,
       ``delaynet_2_clk`` 105.2 ps, ``u_act0.sram_clk`` 55.1 ps; drivers
       upsized (``delaybuf_0_clk`` BUFx4f to BUFx24, ``delaybuf_2_clk``
       BUFx12f to BUFx24, ``u_act0.u_gate.u_icg`` ICGx5 to ICGx6p67DC),
       still over on the same routes: 115.1 and 101.0 ps; 6 buffers for
       slew and hold, 19 nets routed again

``delaybuf_0_clk`` and ``delaybuf_2_clk`` (the root delay chain of
``clk``) stand at x = 190.4 um in the pin channel between ``u_wmem2`` and
``u_wmem3`` and drive ``wire13399`` and ``wire13400`` at x = 229.6 um,
39 um east across ``u_wmem3``. Clock nets are held to M4 and M5; M4 is the
horizontal layer and the macros block it, so these nets go round the
macro. The layout picture is the routed database before the ECO
(``runs/r16_routed.png``).

The buffered step's route ended with 0 violations, and the last swap step
gave setup +15.1 ps and hold +4.0 ps with no slew or capacitance miss, so
no second round ran. The clock report script, run by hand on
``5_4_eco.odb`` with ``5_4_eco.spef`` (func, SS only), failed::

   [ERROR CHK-0010] FAIL 2 clock pins slew past 60.0 ps in func at slow, worst 119.1 ps at wire13400/A
   | func | slow | clk | 6535 | 21 | 380.8 | 444.0 | 133.1 | -69.9 (u_unpack.map_addr[6]$_DFFE_PP_) | 119.1 (wire13400/A) |

The clock's flop mean is 380.8 ps (r15: 327.8 ps), and the earliest port
register, ``u_unpack.map_addr[6]``, lies 69.9 ps before it, past the
sign-off port skew limit of 50 ps.

The same ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` then ran the
final stage, the sign-off command and the own checks (ended about 20:45)::

   PASS  slack        36 of 36 items passed
   FAIL  clocks       fail port_skew/func/SS/clk: 0.06993 ns (at most 0.05), u_unpack.map_addr[6]$_DFFE_PP_/CLK at 0.3109, mean 0.3809; 19 of 340 port registers over
                      fail port_skew/func/TT/clk: 0.053773 ns (at most 0.05), ... 12 of 340 port registers over
   FAIL  rebuilt      the committed views are r14's
   SIGNOFF FAIL balclutha_npu (not signed off): 27 passed; failed: clocks, rebuilt

The clock report failed at every corner and mode on 2 pins, worst
``wire13400/A``: 119.1 ps SS, 116.6 ps TT, 116.1 ps FF. The figures that
``--record`` wrote to ``runs/signoff.csv`` were not kept, since r16 is not
signed off.
