Clock tree
==========

The block has two clocks. ``clk`` reaches 20 clock gates and 7 free-running
flops (the reset and request synchronisers and ``u_unpack.valid_seen_q``),
``pclk`` one gate and 4 free flops. Each SRAM is clocked through a gate of its
own in its wrapper. The tree builder puts every gate on a macro tree of its
own and the free flops on a register tree behind a chain of delay buffers,
which it sizes from its estimate of the gated branches.

Cause
-----

On r1 (signoff run) the free flops arrived late and the SRAMs later still:

- ``u_unpack.valid_seen_q`` arrived 56.5 ps after the mean of the port
  registers at SS, against 50 ps, and had the worst clock slew at TT
  (63.1 ps against 60 ps). The free group's mean was 372.5 ps against a mean
  of 323.2 ps over all ``clk`` sinks (make clock-report on r1).
- The four weight SRAMs were clocked at 357 to 360 ps while the flops taking
  their read data averaged 306 ps, so each read path lost about 52 ps. The
  worst setup path of r1 starts at ``u_wmem0``.

Two causes were found on r5's tree. The macro tree delays each SRAM's gate to
the latency of a gated branch with buffer levels below it, which an SRAM's
single clock pin does not have, and the x2 gate from the RTL takes 80 to 90 ps
to drive the macro's 25 fF clock pin. The register tree's delay chain came out
one buffer (27 ps) longer than the gated branches.

A tree built as one, without the macro and register split
(``-no_insertion_delay``), was also tried on r5's placement: the free flops
then arrived at 110 ps against a gated maximum of 368 ps, so it was dropped.

Fix
---

- flow/pre_cts.tcl sizes every gate that drives an SRAM to x5 before the
  tree is built.
- flow/post_cts.tcl runs after the tree and before timing repair. It cuts the
  register tree's delay chain until the free flops arrive at the mean of the
  gated flops, and for each SRAM it removes the delay buffers that feed only
  its gate, then hangs a gate that is still more than 15 ps late one buffer
  higher on the tree. The SRAMs aim at 20 ps ahead of the gated mean, because
  their inputs need 50 ps of hold and their read paths are the longer ones.
- The clock wire estimate takes the layer mix of r1's routed clock nets
  (make clock-layers): 33% M2, 27% M3, 28% M4, 11% M5 and 1% M6 of 13.1 mm,
  most of M2 and M3 in the leaf stubs. It had assumed M5 throughout.
- Global routing keeps clock nets on M4 and M5.

Results
-------

On r5's placement, after the tree and the flow's repair, at placement
parasitics (r5c is r5's placement with the new tree steps):

.. list-table::
   :header-rows: 1

   * - Run
     - Free ``clk`` flops against gated mean
     - SRAM clocks against gated mean
     - Hold buffers
     - Setup WNS after repair
   * - r5 (stock tree)
     - +25.0 ps
     - +15 to +36 ps
     - 1,558
     - +0.08 ps
   * - r5c (gates x5, chains cut, SRAMs moved up)
     - 0.0 ps
     - -39 to -5 ps
     - 1,211
     - +0.84 ps
   * - r8 (new netlist, clock wires at the routed layer mix)
     - +8.1 ps (less than half a delay buffer, none cut)
     - -37 to -13 ps
     - 2,008
     - +0.38 ps

The lines from r5c's tree step::

  Register tree of clk: 25.0 ps after the gated mean, 1 of 9 delay buffers of 27.0 ps removed, now 0.0 ps
  SRAM clock u_wmem0.u_sram/clk: 35.9 ps after the gated mean, 1 of 1 delay buffers of 26.7 ps removed, now 10.9 ps
  SRAM clock u_wmem0.u_sram/clk: gate moved ahead of delaybuf_15_clk, -9.1 ps to -34.2 ps after the gated mean
  Register tree of pclk: -18.4 ps after the gated mean, 0 of 2 delay buffers of 31.6 ps removed, now -18.4 ps

In r5c the first two figures of each SRAM line are against the 20 ps lead
target and the last against the gated mean; the script has since printed
every figure against its own target. r5c moved a gate up while it was more
than 10 ps late, which took ``u_act1``'s gate two levels up (-39 ps), and the
limit is now 15 ps.

In r8 the move upwards once passed two buffers that placement's repair had
put on a long clock wire (``wire14341``, ``max_length14342``) and that
first made the gate later (+19.8 to +45.5 ps against its target); two more
moves brought it to -7.3 ps. r8 needed 2,008 hold buffers against r5c's
1,211; r8 differs in its netlist and in the clock wire estimate (33 instead
of 19 ohm/um). Read on r8's tree database (4_cts.odb), by what each hold
buffer drives: 792 drive a flop's scan input directly and 473 another hold
buffer (chains), 101 a flop's D, 95 SRAM pins and about 550 logic on the
way to these. Most are on the shift paths between flops of different gate
groups, as expected with the gated groups spread by up to 37 ps; the
netlist-for-netlist comparison with r5c was not made.

Routed and signed off, r8's tree showed two faults of this tree step and of
the tree builder (sign-off of r8, function mode):

- ``u_gru.u_gate.u_icg/CLK`` slewed 338 ps at SS (limit 320 ps): the step
  had hung u_gru's gate on ``clknet_leaf_4_clk``, whose driver stands 118 um
  from the gate (net 163 x 66 um, 5 sinks), and the SRAM was then clocked
  84 ps after the flops that drive it at FF (236.5 ps at the gate against
  166.1 ps at ``u_core.u_gru.mem_addr[1]``'s clock pin), which cost a hold
  miss of 1.4 ps at its address pin before the ECO swapped the gate to SLVT.
- ``u_core.u_requant.scale_q[1][57]/CLK`` slewed 142 ps at TT (limit 60 ps):
  the tree builder had put that flop on a leaf buffer 152 um west of it,
  whose 11 other flops stood within 20 um.

Both are fixed in the tree step (commit 2cd4ccd): a flop more than
CLOCK_SINK_MAX_DISTANCE (50 um) from its leaf buffer moves to the nearest
leaf below the same gate, and a gate move is undone when the estimated slew
at the gate's clock input passes SRAM_GATE_MAX_SLEW (80 ps at SS). On r8's
placement (run r10)::

  Far sink u_core.u_fetch.patch_q\[10\]$_DFFE_PP_: 55.3 um from clkbuf_leaf_57_u_core.seq_clk, moved to clkbuf_leaf_59_u_core.seq_clk at 4.8 um
  Far sink u_core.u_requant.scale_q\[1\]\[57\]$_DFFE_PP_: 151.6 um from clkbuf_leaf_52_u_core.requant_clk, moved to clkbuf_leaf_51_u_core.requant_clk at 5.0 um
  Far sink u_core.u_requant.round_channel_q\[0\]$_DFFE_PP_: 60.2 um from clkbuf_leaf_8_u_core.requant_clk, moved to clkbuf_leaf_7_u_core.requant_clk at 16.2 um
  SRAM clock u_gru.u_sram/clk: not moved ahead of wire14341, its clock input would slew 233.1 ps; 19.8 ps after its target
  SRAM clock u_map0.u_sram/clk: not moved ahead of delaybuf_14_clk, its clock input would slew 89.1 ps; 23.6 ps after its target

The tree's repair then met setup (+0.38 ps) with 2,226 hold buffers. r10
has not been routed: its global route read -27.0 ps (r9: +1.5 ps), worst at
``u_core.u_gru.next_hidden_q``, since u_gru's SRAM was then clocked 19.8 ps
after its target instead of r9's -7.3 ps.

u_gru's gate stands at (243.2, 38.9) um and takes its clock from
``delaybuf_12_clk`` at (121.8, 88.3) um through two repeaters that the tree's
repair put on the long wire (``max_length14342`` and ``wire14341``,
BUFx12f). Hung directly on the tree, its clock input slews, whichever net
it takes; the repeaters keep the wire driven. The tree step (commit
``90c29b5``) therefore hangs the first repeater of a gate's own chain
higher, under the same slew limit, and a gate still more than 15 ps late is
then tried on each tree net within SRAM_GATE_MAX_DISTANCE (80 um) that is
behind no other clock gate and early enough to help, keeping the one that
brings its SRAM nearest the target. On r8's placement (run r11)::

  SRAM clock u_gru.u_sram/clk: max_length14342/A moved ahead of delaybuf_12_clk, 19.8 ps to -10.1 ps after its target, input slew 19.0 ps
  SRAM clock u_map0.u_sram/clk: u_map0.u_gate.u_icg/CLK not moved ahead of delaybuf_14_clk, its input would slew 89.1 ps; 23.6 ps after its target
  SRAM clock u_map0.u_sram/clk: gate hung on clknet_leaf_0_clk (6 tree nets tried), -0.2 ps after its target, clock input slew 19.4 ps; removed nothing

Every SRAM then stands between -11.4 and +12.7 ps of its target (estimated
at placement parasitics, SS). A first version tried the gated leaf nets
too (73 within 80 um of u_gru's gate); hung there the SRAM would be clocked
only when both gates are open, so only nets whose clock comes from the same
source as the gate's own (the port, through no gate) are tried.

Open
----

- ``pclk``'s free flops arrive 30 ps before its gated flops in r8.

  There is no delay buffer to cut, and nothing is added (r5c: 18 ps).
- Global routing now adds useful skew in front of a gate whose flops'
  incoming paths miss (``runs/route.rst``); in r12 three delay buffers (about 26 ps
  each at SS) clock the 225 flops behind the clone of the GRU's gate later;
  that gate's clock input then stood at 302.8 ps (global-route estimate).
- r12's routed clock wire (make clock-layers): 13.3 mm on 437 nets, 31.0%
  on M2, 26.5% on M3, 29.8% on M4, 12.1% on M5, 0.5% on M6, although the
  global route is set to M4 and M5 for clock nets; the wire estimate takes
  r1's routed mix, which this matches (33 / 27 / 28 / 11%). r13 (signed
  off) gives the same: 13.3 mm, 30.7 / 26.6 / 30.0 / 12.1 / 0.6% on M2 to
  M6.
- r13's clock report (``make clock-report``, final database): ``clk``
  286.3 ps mean insertion and 124.5 ps skew over 21 gate groups at SS
  (191.8 / 81.5 ps at FF), port register furthest from the mean +37.2 ps
  (``u_unpack.valid_seen_q``); sign-off's port skew 37.2 ps (limit 50 ps)
  and clock slew 35.8 ps at TT (limit 60 ps).
