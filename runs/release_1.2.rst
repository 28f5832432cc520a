Toward release 1.2 and 1.2.1
============================

Release 1.2 is release 1.1 with spare cells in its base layers, its clock
tree built to the new clock transition limit, double spacing on the tree's
trunk and branch nets and a slew margin in the ECO's leakage recovery.
Release 1.2.1 adds IRQ_STATUS.OVERRUN to it in metal alone. Neither is made
yet. The release 1.2 candidate is flow variant ``r12``
(``flow/variant_r12.mk``), so that the default flow still builds release
1.1. Every run below was on 2026-12-28 on one machine.

Spare cells
-----------

``flow/spares.tcl`` ran in the global placement stage of the candidate's
first run (commit ``1e6b5a6`` with the fixes below, the spares then in the default flow)::

   Spares: 40 clusters, 84.0 um2 against 7946.7 um2 of placed cells (1.06%)
   Scan: 5 synchroniser first stages kept off chain ends

The 1.06% is against the cells at global placement. Against release 1.1's
8,487.9 um2 of routed cell area it is 0.99%.

.. list-table::
   :header-rows: 1

   * - Unit of the cluster's flops
     - Clusters
     - Clock of the spare flops
   * - ``u_regs``
     - 13
     - ``u_regs.regs_clk``
   * - ``u_core.u_requant``
     - 7
     - ``u_core.requant_clk``
   * - ``u_core.u_fetch``
     - 6
     - ``u_core.seq_clk``
   * - ``u_core.u_seq``
     - 5
     - ``u_core.seq_clk``
   * - ``u_unpack``, ``u_pack``, ``u_core.u_gru``, ``u_core.u_array``
     - 2 each
     - their units' gated clocks
   * - ``u_bridge``
     - 1
     - ``u_bridge.pclk_gated``

Two faults of the first version were found in that run and fixed:

- The flops' clock pins have the pin type CLOCK, which the tie loop
  skipped, so scan stitching stopped on an unclocked spare flop
  (``spare30_sdfhx1_0 has no clock port``). Fixed in ``bbf0619``.
- ``global_connect`` skips dont_touch cells, so the placement check found
  600 spare cells without supplies (1,200 pins). The spares are now
  connected before they are marked. In that run the placed database was
  mended by hand (dont_touch lifted, ``global_connect``, dont_touch set
  again: 600 cells) and its placement check then passed every item; the
  placement itself is that of the fixed script.

``make spare-list`` on that placed database listed 680 cells in 40
clusters: 640 free, 40 tie cells, none used. On release 1.1's placed
database it failed as it should (``FAIL 0 spare cells in the database, 680
placed by the flow``).

Clock transition
----------------

The clock report now holds every pin of the tree to the SDC's 60 ps. Run on
release 1.1's final layout (``make clock-report`` on the release run's
database) it failed::

   CLOCK TRANSITION
   8105 pins of the tree, limit 60.0 ps, 80 over
   u_gru.u_gate.u_icg/CLK                                              142.1
   clkbuf_leaf_26_u_core.requant_clk/A                                 112.6
   [ERROR CHK-0010] FAIL 80 clock pins slew past 60.0 ps in func at slow, worst 142.1 ps at u_gru.u_gate.u_icg/CLK

With the limit in the SDC, the sign-off command's ``electrical`` and
``clocks`` checks on the same database still passed (13 of 13 and 16 of 16
items), so the limit is the clock report's to judge.

The tree stage of the candidate was run six times on the same placement,
each change following from the one before:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree step
     - Outcome
   * - 1
     - tree builder characterized for 60 ps, then each tree cell whose loads
       slew past 54 ps at SS takes the next size
     - 32 cells resized, 13 drivers still over (worst 185.4 ps, BUFx24 on a
       requantizer branch); then EST-0104 in ``remove_buffers``, because
       the resizing left the parasitics stale
   * - 2
     - as 1, with an estimate after each pass
     - 42 resized, 24 over (worst 184.2 ps); the delay-chain step stopped on
       a chain whose last stage drove nothing after an SRAM gate was hung
       elsewhere
   * - 3
     - a net still over behind the strongest cell is split behind new
       buffers; chain stages that drive nothing are removed
     - stopped on a wrong database call in the new step
   * - 4
     - as 3
     - 110 splits and 393 resizes, 49 drivers still over after ten passes
       (worst 115.2 ps); stopped by hand, since the wire and not the driver
       set the slew
   * - 5
     - repeaters on tree wires over 70 um (``repair_clock_nets``) first
     - 12 wires repeated; ten passes ended with 57 drivers over, the second
       call found none. Timing repair then needed 3,585 hold buffers
       (release 1.1: 852), and the legalizer could not place two split
       buffers that stood inside the macro band
   * - 6
     - tree builder repeaters every 70 um, split buffers outside the
       macros, 40 passes
     - 843 splits, most of them of one buffer again and again, because a
       buffer pushed out of the macro band lands beside its driver; stopped
       by hand
   * - 7
     - as 6, a net split once and a split buffer never split again (flow
       variant ``r12``, commit ``81fadab``, on the same placement)
     - 16 repeaters in 12 nets, 35 splits, 222 cells resized, 54 drivers
       still over (worst 245.9 ps, at a split buffer whose half of a branch
       still spans a long wire); the second call reported none over, a
       figure that the routed clock report must confirm. Timing repair
       needed 1,636 hold buffers (release 1.1: 852). The run went on to
       global routing

The wire alone slews about 2.2 x 0.5 r c L^2 on the flow's clock estimate
(33 ohm/um, 0.176 fF/um), 40 ps at 80 um, and an SRAM's clock pin can lie
deep in the 84 um macro band, where no buffer can stand. That is the limit
of the approach: where the legal spot nearest a clock pin is further than
about 80 um of wire, no cell size meets 60 ps at SS. Splitting a branch's
loads in halves does not shorten its wire when those loads are spread, as
they are on the requantizer's branches. The next step is a tree whose
branches the tree builder itself keeps short (smaller sink clusters and
a cluster diameter, so that it balances what it builds), rather than
repair after it, and clocks of the SRAM gates placed near their macros'
pins.

Global route and the trunk and branch spacing
---------------------------------------------

Run 7 went on to global routing with the double-spacing rule on the
tree's 164 trunk and branch nets (``Clock wiring: CTS_NDR_6 on 164 trunk
and branch nets``). Global routing used all 30 of its extra iterations and
stopped with overflow (GRT-0116), 29 min 18 s at 12 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release run)
     - Run 7, trunk and branch spacing
   * - Extra iterations
     - 10 of 30
     - 30 of 30
   * - Overflow
     - 0
     - 4 (M4 2, M5 2)
   * - Wire
     - 753.4 mm
     - 854.8 mm
   * - Usage M2 / M3 / M4 / M5
     - 42.1 / 43.2 / 36.9 / 25.4%
     - 46.1 / 53.5 / 44.0 / 35.1%
   * - Clock nets
     - 739
     - 820
   * - Placement HPWL after the tree stage
     - 529.4 mm
     - 533.7 mm

The placement wire differs by 0.8%, so the extra wire and the overflow
arose in global routing itself. The same tree-stage database routed
globally without the rule (variant ``r12nondr``, 8 threads) ended clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 with the rule
     - Run 7 without it
   * - Extra iterations
     - 30 of 30
     - 12 of 30
   * - Overflow
     - 4 (M4 2, M5 2)
     - 0
   * - Wire
     - 854.8 mm
     - 776.8 mm
   * - Usage M2 / M3 / M4 / M5
     - 46.1 / 53.5 / 44.0 / 35.1%
     - 42.7 / 43.8 / 37.3 / 26.9%

The clock nets are held to M4 and M5, and with double spacing the 164
trunk and branch nets took more of those layers than global routing could
give, so it detoured signal nets by 78 mm and still overflowed. The rule is
therefore not used: variant ``r12`` sets ``CLOCK_NDR = 0``, and the step
stays in ``flow/pre_grt.tcl`` for a tree whose trunks may use more layers.

The run without the rule went on through the global-route stage's repairs
(43 min 17 s): setup repair ended at -14.3 ps (endpoint
``u_core.u_array.g_column[4].drain_q[28]``, release 1.1: +3.8 ps), with 193
hold buffers (release 1.1: 113) and no slew or capacitance miss after its
first repair round. It was not routed in detail.

Release 1.2.1 sources
---------------------

- ``make eco-src`` applies ``eco/overrun_model.patch``,
  ``eco/overrun_rtl.patch`` and ``eco/overrun_tb.patch`` to a copy of the
  sources. ``make eco-test``: 52 model tests passed, the smoke bench passed,
  XCHECK PASS. ``make eco-bench``: design 14 of 14, bench 16 of 16, frame
  cycles 8,417.
- ``make eco-synth`` synthesised the patched RTL as variant ``r121``.
- ``scripts/eco_patch.py map`` on the base netlist written from the
  candidate's placed database and that synthesis found 8 changed
  endpoints (both gate enables, ``u_regs.access_rdata[3]``, ``u_regs.irq``
  and the four new registers), tapped 50 base nets (7 through an
  inverter), and placed the rest on 57 spare gates (NOR2 17, NAND2 16, INV
  11, AO21 7, OA21 6) and 4 spare flops (two on ``u_regs.regs_clk``, two on
  the unpacker's gate) in 19 clusters, with no cell added, removed, moved
  or resized. ``eco_patch.py check`` proved the edited netlist equal to
  the patched synthesis at all 8,416 endpoints (ABC ``cec``). A swapped pin
  of one AO21 and a register input moved to the wrong net were both caught
  by the proof; random simulation alone missed the first.
- The plan estimated 16 to 20 gates in about three clusters. Flat synthesis
  rebuilt the read-back multiplexer of ``access_rdata[3]`` and the hold
  decision so that no base net matches their inner signals, and each took
  18 gates. New loads stand up to about 85 um from the nets they tap
  (half-perimeter), and their timing has not been read.

Not run
-------

- No candidate run has a routed database, an ECO, a sign-off verdict or a
  power figure.
- The metal-only stage of release 1.2.1 (routing the changed nets with the
  other layers held) is not written, and its sign-off configuration
  (``signoff/balclutha_npu_r121.toml``) has not run beyond ``design`` and
  ``bench``.
