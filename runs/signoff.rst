Sign-off, release 1.0
=====================

The release run (``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean checkout of ``832fbd6``, 2026-12-26) ran the whole sign-off command
with ``--record`` (22 min 27 s) and then ``signoff run --release`` on the
same database (24 min 6 s)::

   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS balclutha_npu: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals r13's below; ``runs/signoff.csv`` was rewritten with the
same 20 values. ``runs/release.rst`` has the stages and the comparison,
``runs/release_1.0.txt`` both runs' output.

Sign-off, run r13
=================

Run r13 is r12's tree database (r8's placement, tree step of ``90c29b5``)
with the global route of ``d9ad401`` (one thread), a detailed route at 12
threads through the flow's own target, and ``make eco`` of ``c8c57a8`` at
14 threads (``runs/route.rst``, ``runs/eco.rst``); ``make final`` and
``make update-views`` followed, and make found every stage's inputs equal
to those of ``c8c57a8``. The run, beside the own checks, took 29 minutes::

   signoff run signoff/balclutha_npu.toml -D variant=r13 --record

   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check line is in ``runs/signoff_r13.txt``, and the 20 figures it
wrote are the committed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup, function, SS / TT / FF
     - -27.6 / +168.3 / +233.9 ps
     - +10.7 / +179.7 / +238.6 ps (SS: ``u_regs.stage_addr_q[14]`` to ``u_regs.access_rdata[16]``)
   * - Setup, shift, SS
     - 
     - +5.56 ns
   * - Hold, worst corner
     - +2.1 ps (FF)
     - +0.3 ps (FF, ``u_core.u_fetch.map_addr[6]`` to ``u_map1.u_sram/addr_in[6]``); shift +6.5 ps (FF, ``paddr[4]``)
   * - Port skew (clk, SS)
     - 37.2 ps
     - 37.2 ps (``u_unpack.valid_seen_q``)
   * - Clock slew (TT)
     - worst 36.5 ps
     - worst 35.8 ps (``u_core.u_gru.slot_q[0]``)
   * - Signal slew (limit 320 ps)
     - 14 pins at FF, 321 to 324 ps
     - none over; worst 263.5 ps at FF (``_081904_/B``)
   * - Placed cells / wire / vias
     - 67,020 / 651 mm
     - 66,968 / 651 mm / 722,508
   * - Power at TT / IR drop
     - 43.03 mW / 0.93%
     - 43.00 mW (macros 20.05 mW) / 0.93% (6.53 mV)
   * - DRC, LVS, routing, gate-level bench, equivalence, clocks
     - pass (clocks failed on its pending row only)
     - pass

The hold figure of +0.3 ps at an SRAM address pin at FF is a thin margin:
the ECO's swap step repairs hold only below zero, and nothing in the flow
keeps a hold margin after the last route. A top that times this block flat,
with other parasitics around it, may read it differently.

Own checks on r13 (``make <target> FLOW_VARIANT=r13``), all pass: SLVT share
7.7% (5,188 of 66,968), clock-gate coverage 99.83% (6,602 of 6,613), slice
check 1,536 registers at 0.000 um with none missing, scan shift on all 8
chains, both Liberty models within 5 ps of the flat block (worst 2.35 ps at
SS, 1.60 ps at FF), XCHECK PASS, floorplan and scan target checks (six
floorplan items, utilisation 52.7%). The clock report (``make
clock-report``): ``clk`` 286.3 ps mean insertion, 124.5 ps skew over 21 gate
groups at SS (191.8 / 81.5 ps at FF), port register furthest from the mean
+37.2 ps (``u_unpack.valid_seen_q``); ``pclk`` 159.4 ps, 22.8 ps. The clock
layer measurement (``make clock-layers``): 13.3 mm of clock wire, 30.7% on
M2, 26.6% on M3, 30.0% on M4, 12.1% on M5, 0.6% on M6. The idle ratio (``make idle-ratio``, routed netlist with r13's SPEF at TT,
activity from two netlist simulations of the testbench's workload, one per
window, whose bounds come from an RTL run of the same workload; about 2 hours
beside the sign-off run and the other own checks):
4.51%, standard cells 1.0229 mW in the idle stretch (641,250 to 647,250 ns)
against 22.6620 mW over the back-to-back frames (581,845 to 640,776 ns),
limit 15% (r9: 4.10%). The
layout picture is ``runs/r13_final.png``.

Sign-off, run r12
=================

Run r12 is r8's placement with the tree step of ``90c29b5``, the global
route of ``2906581`` (slew repaired after each legalization, useful skew
before timing repair), a detailed route at 14 threads and the ECO stage of
``a6db320`` (``runs/route.rst``, ``runs/eco.rst``); its views were renewed
before the run::

   signoff run signoff/balclutha_npu.toml -D variant=r12 --record

It took about 30 minutes beside the own checks. The 20 figures that it
wrote to ``runs/signoff.csv`` were not kept: the file holds r9's, the best
routed database. The check lines and failing items are in
``runs/signoff_r12.txt``::

   SIGNOFF FAIL balclutha_npu (not signed off): 26 passed; failed: slack, clocks;
   open: electrical; not applicable: frozen, antenna, levels, faults, record

``clocks`` failed only because nothing failed under its pending row any
more: every clock pin is within 36.5 ps of slew at TT (limit 60 ps), and the
row has been removed. ``slack`` fails at one endpoint and ``electrical`` on
one net:

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r12
   * - Setup, function, SS / TT / FF
     - +11.4 / +156.5 / +227.6 ps
     - **-27.6** / +168.3 / +233.9 ps (SS: ``u_regs.stage_addr_q[14]`` to ``u_regs.access_rdata[16]``)
   * - Hold, worst corner
     - +2.3 ps (FF)
     - +2.1 ps (FF, ``u_map1.u_sram/addr_in[6]``)
   * - Port skew (clk, SS)
     - 38.5 ps
     - 37.2 ps
   * - Clock slew over 60 ps (TT)
     - 1 pin, 172.5 ps
     - none (worst 36.5 ps)
   * - Signal slew over 320 ps
     - 1 pin at SS (``wire17167/A``, 339 ps)
     - 14 pins at FF, 321 to 324 ps, all on ``net11452`` in u_unpack
   * - Placed cells / wire
     - 66,590 / 657 mm
     - 67,020 / 651 mm
   * - Power at TT / IR drop
     - 42.85 mW / 0.93%
     - 43.03 mW / 0.93%
   * - DRC, LVS, routing, gate-level bench, equivalence
     - pass
     - pass

Own checks on r12 (``make <target> FLOW_VARIANT=r12``): SLVT share 7.7%
(5,189 of 67,020), clock-gate coverage 99.83%, slice check 0.000 um with
none missing, scan shift passes on all 8 chains, both Liberty models within
5 ps of the flat block, XCHECK PASS. The scan chain report of r8's
placement had to be copied into r12's report folder first, since r12's
earlier stages were copied from r11 without their reports. The clock report
(``make clock-report``): ``clk`` 285.3 ps mean insertion, 127.8 ps skew over
21 gate groups at SS (r9: 294.1 / 120.4 ps), port register furthest from the
mean +37.2 ps (``u_unpack.valid_seen_q``). The idle ratio was not measured
on r12. The layout picture is ``runs/r12_final.png``.

Sign-off, run r9
================

Run r9 is r8's placement and tree with the global route of ``75f1235`` (nets
longer than 90 um split, output port buffers next to their pins), routed
again, and the ECO stage, final report and GDS of the same commit; its views
were renewed with ``make update-views`` before the run::

   signoff run signoff/balclutha_npu.toml -D variant=r9 --record

It took about 26 minutes beside other runs, and wrote ``runs/signoff.csv``.
The check lines and the open items are in ``runs/signoff_r9.txt``.

::

   SIGNOFF OPEN balclutha_npu (not signed off): 27 passed; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
     - r9
   * - Setup, function, SS / TT / FF
     - +18.1 / +164.5 / +217.0 ps
     - +11.4 / +156.5 / +227.6 ps
   * - Hold, worst corner
     - +2.3 ps (FF)
     - +2.3 ps (FF)
   * - Port skew / clock skew
     - 39.2 / 102.4 ps
     - 38.5 / 120.4 ps
   * - Clock slew over 60 ps (TT)
     - 1 pin, 142.0 ps
     - 1 pin, 172.5 ps (the same flop)
   * - Signal slew over 320 ps
     - 1 pin at SS and TT, 15 at FF
     - 1 pin at SS (``wire17167/A``, 339 ps)
   * - Placed cells / wire
     - 65,640 / 653 mm
     - 66,590 / 657 mm
   * - Power at TT / IR drop
     - 42.55 mW / 0.91%
     - 42.85 mW / 0.93%

Idle ratio on r9
----------------

Measured in the session after r9's sign-off, from the same checkout content
(``make -j2 idle-ratio FLOW_VARIANT=r9 CHECK_THREADS=2`` at ``78b9d08``,
about 41 minutes): r9's routed netlist with its final SPEF at TT, activity
from two netlist simulations of the testbench's workload, one per window,
whose bounds come from an RTL run of the same workload::

   busy 581845 640776     (ns; the back-to-back frames)
   idle 641250 647250     (ns; the idle stretch after them)
   busy: total 28.6346 mW, macros 6.1441 mW, standard cells 22.4905 mW
   idle: total 2.2122 mW, macros 1.2890 mW, standard cells 0.9232 mW
   PASS idle ratio 4.10% (standard cells 0.9232 mW idle, 22.4905 mW over the frames), limit 15%

Every one of the 235,134 pin activities was annotated from the SAIF in both
windows. 99.83% of the flops are behind a clock gate (``make
gate-coverage``, r9). The macros' figures are the kit's typical views and
are left out of the ratio, as the specification counts standard-cell power.

Sign-off, run r8
================

The frozen RTL (``d67d459``) with every closure change of synthesis, floor
plan, tree and global route (run r8: placed and tree built at the content of
``6457651``, detailed route in a later session), the ECO stage of
``a3e59fb`` and the final report and GDS of the same commit::

   signoff run signoff/balclutha_npu.toml -D variant=r8 --out build/signoff/r8rec --record

It took about 35 minutes beside other runs. The check lines and the failing
items are in ``runs/signoff_r8.txt``; ``runs/signoff.csv`` holds its 20
recorded figures.

::

   SIGNOFF FAIL balclutha_npu (not signed off): 21 passed; failed: gatesim,
   equiv, rtl, routing, slack, rebuilt, record; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults

gatesim, equiv, rtl, routing, slack and record failed only on their pending
rows ("nothing fails under the pending row"): every item under them passed,
and the rows were removed. Against r1:

.. list-table::
   :header-rows: 1

   * - Class
     - r1
     - r8
   * - Setup, function, SS / TT / FF
     - -62.1 ps (TNS -606 ps) / +76.2 / +149.6 ps
     - +18.1 / +164.5 / +217.0 ps
   * - Hold, worst corner
     - +2.0 ps
     - +2.3 ps (FF)
   * - Gate-level bench, synthesised and final netlists
     - final passes, synthesised unknown from every start
     - both pass
   * - Equivalence (final = synthesised, final = RTL)
     - 6,661 and 191 registers differ
     - pass
   * - Routing rules / DRC / LVS
     - 1 M4 marker / pass / pass
     - 0 / pass (0 markers) / pass
   * - Port skew / clock slew
     - 56.5 ps / 63.1 ps
     - 39.2 ps / 142.0 ps at one flop (``u_core.u_requant.scale_q[1][57]``)
   * - Signal slew over 320 ps
     - 67 pins at SS
     - 1 at SS and TT (``u_gru.u_gate.u_icg/CLK``, 340 ps), 15 at FF
   * - Power at TT / IR drop
     - 42.45 mW / 0.91%
     - 42.55 mW / 0.91%

The two slew faults come from the tree (``runs/clock_tree.rst``): a flop on a
leaf buffer 152 um away, and an SRAM gate hung on a leaf net whose driver
stands 118 um off. The first run of this sign-off read a database whose wires
the ECO stage had written after its extraction, and found 15,310 M2
minimum-area and 27,144 V1 enclosure markers and an LVS item failing; the
stage now writes a fresh copy of the routed database with only the swaps
(``runs/eco.rst``), and the figures above are from that database. The
committed LEF and Liberty views were r1's, so ``rebuilt`` failed.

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
