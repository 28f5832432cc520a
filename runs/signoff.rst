Sign-off, run r1
================

The first whole ``signoff run`` of a routed, filled GDS of the full design.
Run r1 is the placed database of commit ``e0cfa33`` (chains in placement
order), the tree and global route of ``418740f``, and detailed routing, fill
cells, the final report and the GDS resumed from the saved global-route
database at 8 threads in a later session with the flow of ``42daaa7``. The
RTL, testbench and constraints of ``42daaa7`` are those of ``e0cfa33``, and the
run was made from a checkout of ``42daaa7``::

   signoff run signoff/balclutha_npu.toml -D variant=r1 -j 5

It took 71 minutes (gate-level simulation and DRC the longest). The check
lines and their failures are in ``runs/signoff_r1.txt``, cut from the run's
output by ``grep``. The layout picture is ``runs/r1_final.png``
(``make image FLOW_VARIANT=r1 IMAGE_STAGE=6_final``).

.. image:: r1_final.png

Verdict
-------

::

   SIGNOFF FAIL balclutha_npu (not signed off): 16 passed; failed: equiv, rtl,
   structure, routing, power, ir, drc, lvs, clocks, electrical, record;
   open: gatesim, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Four of the failures are pending rows for checks that now pass (power, ir,
drc, lvs): the command fails a row under which nothing fails, and the rows
were removed.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result on r1
   * - Project
     - lock, goals, record
     - lock and goals pass (67,336 cycles x columns against 80,000); record
       has no row, since the run was not made with ``--record``
   * - Function
     - design, bench, coverage, mutants, gatesim
     - all pass but gatesim: the bench passes on the final netlist in all
       12 runs from every start, and fails on the synthesised netlist from
       every start during reset (``res_tvalid 1`` at clk cycle 3), because
       synthesis leaves the scan flops' SE and SI unconnected until the
       chains are stitched
   * - Logic
     - size, equiv, rtl, structure, crossings
     - size and crossings pass (62,771 cells synthesised; 7 of 7 crossings).
       equiv fails on 6,661 of 6,671 registers from the same unconnected SE;
       rtl fails on 191 of 6,859 registers (``u_bridge.rdata_q`` and others,
       not yet analysed); structure fails only on ``paddr[1:0]``, which the
       interface ignores and which is now listed under ``[[allow]]``
   * - Layout
     - placement, macros, grid, routing, antenna, power, ir
     - all pass but routing, which has one M4 spacing marker between
       ``u_act0``'s macro and the wire of ``u_act1.rdata[0]``; antenna is not
       applicable (the kit has no antenna rules). Power 42.45 mW at TT over
       the back-to-back frames (20.11 mW of it the macros' stated figures),
       IR drop 0.91% (6.36 mV) fed over the 13 M9 pin shapes of each rail
   * - Decks
     - drc, lvs
     - pass: DRC on 79 of the die's 392 windows drawn by the command (36,220
       markers in 18 rules that stock blocks also break, not judged); LVS
       traced the metal to the cells' pins (the kit has no LVS deck)
   * - Timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - setup at SS in the function mode -62.1 ps, TNS -606 ps over 38 of
       15,042 endpoints (worst ``u_wmem0.u_sram/rd_out[238]`` to
       ``u_bridge.rdata_q[14]``); TT +76.2 ps, FF +149.6 ps; the shift mode
       +5.58 ns. Hold met in both modes at every corner, worst +2.0 ps (TT).
       Clocks: port skew 56.5 ps (limit 50) and clock slew 63.1 ps at TT
       (limit 60) at ``u_unpack.valid_seen_q``. Electrical: 67 pins over the
       320 ps slew limit at SS, worst 404 ps on a placement buffer's input.
       sdc, constrained, exceptions, corners and parasitics pass

Report lines
------------

::

   OPEN  slack        32 of 33 items passed, 654 s
           fail setup/func/SS: -0.062144 ns (at least 0), u_wmem0.u_sram/rd_out[238] to u_bridge.rdata_q[14]$_SDFFE_PP0P_/D; 38 of 15042 endpoints miss, by 0.606 ns in all
   FAIL  clocks       13 of 16 items passed, 984 s
           fail port_skew/func/SS/clk: 0.056466 ns (at most 0.05), u_unpack.valid_seen_q$_DFF_P_/CLK at 0.3796, mean 0.3231; 1 of 341 port registers over
   FAIL  routing      5 of 6 items passed, 1922 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_act0.u_sram and u_act1.rdata[0] at 60.972 44.184 um
   FAIL  equiv        5 of 6 items passed, 1996 s
           fail registers: 6661 of 6671 registers' next states differ from the synthesised netlist
   figures: ... die_area_um2=36691 core_area_um2=34955 cell_area_um2=8631.1 wire_length_um=6.7026e+05
            power_mw=42.453 setup_slack_ns=-0.062144 hold_slack_ns=0.001994 frame_cycles_times_columns=67336

Detailed routing
----------------

Detailed routing of r1 took 2 h 16 min at 8 threads (peak 25.6 GB): 25,168
violations after the first pass, 3,501 after the second, 2,836 after the
third, then 78, 25, 24, 24 and 6, and one from the ninth pass to the last,
the marker above. Its
wire is 670 mm on M2 to M7 with 760,458 vias.

Own checks on r1's final database
---------------------------------

From the same checkout (``make <target> FLOW_VARIANT=r1``):

* ``slvt-share``: ``PASS SLVT share 6.0% (4079 of 68054 cells), limit 32%``.
* ``gate-coverage``: ``PASS clock-gate coverage 99.83% (6650 of 6661 flops
  behind a gate), limit 95%``.
* ``slice-check``: ``PASS largest distance 0.000 um ..., limit 2.0 um, 0
  registers beyond it, 0 missing``.
* ``scan-shift``: ``SCAN PASS``, all 8 chains on the final netlist.
* ``idle-ratio``: ``PASS idle ratio 4.26% (standard cells 0.9427 mW idle,
  22.1248 mW over the frames), limit 15%``, on the routed netlist with the
  final SPEF at TT; each window was simulated on the netlist in a run of its
  own (about 35 and 45 minutes, side by side).
* ``xcheck`` is a simulation of the RTL and passes (``XCHECK PASS``).
* ``check-floorplan`` ran on the placement of ``e0cfa33``, r1's own
  (``runs/placement.rst``), and on run r5's placement at ``d67d459``: all
  seven items pass, utilisation 53.0%, aspect 1.999.

What the run did not cover
--------------------------

* r1 predates the response stage of ``d67d459``, so it is not the frozen RTL.
  Run r5 is; it had reached detailed routing when this record was written.
* DRC was judged on the 79 windows that the command drew, not on the whole
  die.
* The SRAM views are the kit's fakeram abstractions with typical-only timing,
  so slack at their pins and their power are estimates.
