Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean checkout with ``build/``
empty, at a pinned thread count. It was made from commit ``832fbd6`` and
gives SIGNOFF PASS, every own check passing, and the same figures as run r13
throughout.

Release run
-----------

Started on 2026-12-26 at 19:51:17 UTC from a fresh ``git clone`` of commit
``832fbd6`` (the flow's stage inputs are those of ``c8c57a8``, on which r13
was made), with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

No other flow or sign-off job ran on the machine until its sign-off run had
ended.
Verdict of its sign-off run (``build/flow/signoff_base.log``)::

   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The make target ended at 00:27:06 with exit status 0: 4 h 35 min 49 s in
all. Its own checks (``own-checks``, ``clock-report``, ``clock-layers``,
``xcheck``, ``check-floorplan`` and, through the views, ``liberty-check``)
all passed, and ``make slice-share slice-image`` on the same database
afterwards (37 s) gave the region share below. The whole log was kept
outside the checkout and is not committed; the lines quoted here are from
it.

.. list-table:: Stages (times UTC, from the results' file times and the logs)
   :header-rows: 1

   * - Stage
     - Time
     - Compared with r13
   * - Synthesis
     - 19:51 to 19:57:41 (Yosys 5 min 40 s)
     - ``1_2_yosys.v`` byte-identical to r8's, which r13 uses (``cmp``)
   * - Floorplan
     - to 20:01:28
     - 
   * - Placement with the slice script
     - to 20:31:27 (global placement 21 min 12 s)
     - ``slice_sites.txt`` byte-identical (1,536 registers)
   * - Clock tree
     - to 20:41:14 (7 min 57 s in OpenROAD)
     - 
   * - Global route
     - to 21:26:49 (45 min 34 s)
     - every ``final`` line of the repair tables, the via count and the
       congestion lines equal r13's; 249 hold buffers
   * - Detailed route (14 threads)
     - to 22:25:52 (59 min 8 s), peak 26,759,008 KB
     - 21,477, 2,690, 1,910, 42, 5, 5 and 0 violations after passes 0 to 6,
       as r13's (12 threads)
   * - ECO: swaps, buffered step, swaps
     - 22:26:22 to 23:10:58 (the buffered step's detailed route 26 min
       56 s, peak 27,584 MB)
     - -36.4 ps, hold -0.9 ps extracted; 75 cells to SLVT, 3 to LVT, 1 SRAM
       gate; -5.6 ps; 1 buffer in 2 nets, pins swapped on 3, +10.4 ps at the
       resizer; 181, 113, 114, 1, 0 violations; +10.7 ps, hold +0.3 ps, no
       further swap: every line as r13's
   * - Fill, final report, GDS
     - to 23:19:47
     - ``6_final.v`` and ``6_final.def`` byte-identical to r13's; the SPEF
       differs only in its date line, the SDC in the order of two derate
       lines
   * - Views
     - to 23:26:51
     - the LEF and both Liberty models equal the committed ones (sign-off
       item ``rebuilt``, 3 of 3)
   * - Sign-off command, with ``--record``
     - 23:26:51 to 23:49:18 (22 min 27 s)
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` rewritten with the same
       20 figures (the clone's tree stayed clean)
   * - Own checks, 4 at a time beside it
     - 23:26:51 to 00:27:06 (the idle ratio last; from 23:56 the
       release-bar run below ran beside them)
     - all pass (table below)

Figures beside the README's
---------------------------

Every figure that the README gives for r13 came out the same in the
release run; there is no difference to explain.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (r13)
     - Release 1.0
   * - Setup SS / TT / FF, function
     - +10.7 / +179.7 / +238.6 ps
     - +10.651 / +179.71 / +238.60 ps (worst at SS:
       ``u_regs.stage_addr_q[14]`` to ``u_regs.access_rdata[16]``)
   * - Shift mode setup, SS
     - +5.56 ns
     - +5.561 ns
   * - Hold, worst
     - +0.3 ps FF function, +6.5 ps FF shift
     - +0.276 ps (``u_map1.u_sram/addr_in[6]``), +6.5 ps (``paddr[4]``)
   * - Clock port skew at SS / clock slew at TT
     - 37.2 ps / 35.8 ps
     - 37.241 ps (``u_unpack.valid_seen_q``) / 35.773 ps
       (``u_core.u_gru.slot_q[0]``)
   * - Worst signal slew (SS / FF)
     - 259.9 / 263.5 ps
     - 259.9 / 263.5 ps at ``_081904_/B``, 0 pins over
   * - Power at TT / static IR drop
     - 43.00 mW / 0.93%
     - 42.996 mW / 0.932% (6.53 mV, VSS)
   * - Cells synthesised / wire / vias
     - 62,486 / 651 mm / 722,508
     - 62,486 / 651,218 um / 722,508
   * - DRC, routing, LVS, gatesim, equiv, rtl, coverage, mutants
     - pass; 99.4% lines, 99.0% branches; 28 of 30, 19 of 20
     - pass; 99.39% lines, 98.99% branches; 28 of 30, 19 of 20
   * - SLVT share / gated flops
     - 7.7% / 99.83%
     - 7.7% (5,188 of 66,968) / 99.83% (6,602 of 6,613)
   * - Slice placement
     - 1,536 registers, 0.000 um
     - 1,536 registers, 0.000 um, 0 missing
   * - Clock report, ``clk`` at SS (FF)
     - mean 286.3 ps, skew 124.5 ps (191.8, 81.5)
     - 286.3, 124.5 ps (191.8, 81.5); port register +37.2 ps
   * - Clock wire layers
     - M2 30.7%, M3 26.6%, M4 30.0%, M5 12.1%, M6 0.6%
     - the same
   * - Liberty against the flat block
     - 2.35 ps SS, 1.60 ps FF
     - 2.35 ps SS (``map_tlast`` hold), 1.60 ps FF
   * - Idle ratio
     - 4.51%
     - 4.51% (standard cells 1.0229 mW idle against 22.6620 mW over the
       frames; the same windows)
   * - Array logic inside its region
     - 86.4% of cells, 88.6% of area
     - 86.4% of cells (20,817 of 24,088), 88.6% of area (2,687.5 of
       3,032.2 um2)
   * - Scan, four-state reset, floorplan checks
     - pass
     - pass (8 chains; XCHECK PASS; utilisation 52.7%, aspect 1.999)

Release bars
------------

With nothing open (``signoff/pending`` empty), the release run was
followed in the same clone, on the same database, by::

   signoff run signoff/balclutha_npu.toml -D variant=base --release --out build/signoff/release

from 23:56:25 to 00:20:31 UTC (exit 0), whose last line is::

   SIGNOFF PASS balclutha_npu: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` the ``record`` check compares the figures with
``runs/signoff.csv`` and passed, 22 of 22 items; ``report.json`` gives
``release: true`` and nothing left out.

What the release does not show
------------------------------

- The release run and r13 ran on one machine; the flow was not run on
  another host or another version of the tools.
- Thread counts differed from r13's (14 against 12 at the detailed route,
  14 against 1 at the global route) and gave the same result; that is one
  sample of each, not a proof that the result never depends on them.
- The weak points listed in the README stand: hold at +0.3 ps at FF after
  the last route, the ECO's second detailed route over the whole block, and
  CI over its 20-minute aim.

First attempt (stopped)
-----------------------

Started on 2026-12-26 at 15:59:37 UTC, after r13 had passed its stages'
checks but before its sign-off run, from a clean clone of commit
``7d49bb4`` with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

It ran beside r13's sign-off run and own checks, and was stopped with the
session in its ECO stage, so it gives no verdict. What it had made by then
equals r13 wherever it was compared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Compared with r13
   * - Synthesis
     - 15:59 to 16:04
     - ``1_2_yosys.v`` byte-identical to r8's, which r13 uses (``cmp``)
   * - Floorplan, placement, slice placement
     - 16:04 to 16:37 (global placement 17 min 12 s)
     - the same slice region line and a byte-identical ``slice_sites.txt``
       (1,536 registers)
   * - Clock tree
     - 8 min 17 s
     - not compared
   * - Global route
     - 47 min 31 s
     - WNS -1.19 ps, TNS -1.19 ps, the same useful-skew and slew-round lines
       (r13: -1.2 ps, one thread)
   * - Detailed route (14 threads)
     - 1 h 12 min 29 s (17:33 to 18:46), peak 26.5 GB
     - 21,477, 2,690, 1,910, 42, 5, 5 and 0 violations after passes 0 to 6,
       as r13's (12 threads)
   * - ECO, first swap step
     - 18:46 to 18:52
     - extracted -36.4 ps, TNS -65.9 ps, hold -0.9 ps, no slew miss; 75
       cells to SLVT, 3 to LVT, 1 SRAM gate; then -5.6 ps, hold +0.3 ps:
       every line as r13's
   * - ECO, buffered step
     - from 18:52; still in its detailed route at 19:17
     - 1 buffer, 1 cell resized, pins swapped on 3, the same 13 nets, the
       resizer's +10.4 ps, and 181 violations after the route's first pass:
       as r13's

The flow thus repeated r13 through the detailed route and the ECO's first
step, and into the buffered step, at other thread counts. Whether the rest
(the end of the buffered step, the second swap step, the sign-off run and
the own checks) repeats is what the next attempt decides. ``make signoff`` now runs the sign-off command beside the own
checks (commit ``a165b13``); one after the other, as in this attempt, they
would have taken an estimated 2 h 10 min after the views (r13: 29 min for
the sign-off command; the own checks, run beside it there, are put at about
100 min in a row, 41 min of it the idle ratio's model build at 2 jobs).

Release 1.1
===========

Release 1.1 is one ``make signoff`` from a clean checkout with ``build/``
empty, at a pinned thread count, of the flow that takes power and area out
of release 1.0 at the same clock, outline, pins, SRAMs and function
(``runs/power.rst``). It was made from commit ``2dfa429`` and gives SIGNOFF
PASS, every own check passing, the release bars passing, and standard cells
at 20.159 mW over the frames, 11.05% under release 1.0's 22.662 mW (the
target was at most 20.39 mW).

Release run
-----------

Started on 2026-12-28 at 05:40:09 UTC from a fresh ``git clone`` of commit
``2dfa429``, with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

No other flow or sign-off job ran on the machine until its sign-off run had
ended. Verdict of its sign-off run (``build/flow/signoff_base.log``)::

   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The make target ended at 09:47:56 with exit status 0: 4 h 7 min 47 s in
all. Its own checks (``own-checks``, ``clock-report``, ``clock-layers``,
``xcheck``, ``check-floorplan`` and, through the views, ``liberty-check``)
all passed, and ``make slice-share slice-image``, ``make power-breakdown``
and ``make image IMAGE_STAGE=6_final`` on the same database afterwards gave
the region share, the breakdown in ``runs/power.rst`` and
``runs/release_1.1_final.png``. The whole log was kept outside the checkout
and is not committed; the lines quoted here and in ``runs/release_1.1.txt``
are from it.

Every stage's output was compared with variant powerh's (``runs/power.rst``:
the same flow settings in a variant, run 1's placement copied, 2026-12-28),
whose database is the one the power target was first met on:

.. list-table:: Stages (times UTC, from the results' file times and the logs)
   :header-rows: 1

   * - Stage
     - Time
     - Compared with variant powerh
   * - Synthesis
     - 05:40 to 05:43:59 (Yosys 3 min 40 s)
     - ``1_2_yosys.v`` byte-identical (``cmp``), as release 1.0's
   * - Floorplan
     - to 05:46:11
     - 
   * - Placement with the slice script
     - to 05:59:58 (global placement 6 min 40 s)
     - ``3_place.odb`` and ``slice_sites.txt`` byte-identical (1,536
       registers)
   * - Clock tree
     - to 06:20:45 (18 min 43 s in OpenROAD)
     - the log equal but for the lines of elapsed seconds: every delay
       chain, SRAM clock, scan-end and repair line the same; 852 hold
       buffers
   * - Global route
     - to 07:08:44 (47 min 59 s)
     - the log equal but for elapsed seconds and paths: WNS +3.785 ps
       after repair at ``u_core.u_requant.partial_high_q[40]``, 113 hold
       buffers
   * - Detailed route (14 threads)
     - to 08:18:31 (1 h 9 min 50 s), peak 26,084,924 KB
     - 21,466, 2,776, 2,086, 50, 7, 7 and 0 violations after passes 0 to 6,
       as powerh's (there 49 min 57 s)
   * - ECO: swap step, route step, leakage recovery
     - 08:19:03 to 08:39:59
     - the logs equal but for paths: 11 swaps and no miss left, so no
       routing changed and no second detailed route; 2,678 cells back to
       LVT in the recovery, no slew or capacitance miss after it
   * - Fill, final report, GDS
     - to 08:40:44
     - ``6_final.v`` and ``6_final.def`` byte-identical
   * - Views
     - to 08:50:23
     - the LEF and both Liberty models equal the committed ones (sign-off
       item ``rebuilt``, 3 of 3)
   * - Sign-off command, with ``--record``
     - from 08:50 to 09:14:41 (about 24 min)
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` rewritten with release
       1.1's figures (the clone's only change), which are powerh's
   * - Own checks, 4 at a time beside it
     - 08:50 to 09:47:56 (the idle ratio last; from 09:18 the release-bar
       run below ran beside them)
     - all pass (table below)

The release thus repeats variant powerh through every stage, at the same
thread count, from a clean checkout.

Figures beside release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``832fbd6``)
     - Release 1.1 (``2dfa429``)
   * - Setup SS / TT / FF, function
     - +10.651 / +179.71 / +238.60 ps (worst at SS:
       ``u_regs.stage_addr_q[14]`` to ``u_regs.access_rdata[16]``)
     - +11.922 / +172.30 / +237.42 ps (worst at SS:
       ``u_regs.stage_addr_q[13]`` to ``u_regs.access_rdata[16]``)
   * - Shift mode setup, SS
     - +5.561 ns
     - +5.553 ns
   * - Hold, worst
     - +0.276 ps FF function (``u_map1.u_sram/addr_in[6]``), +6.5 ps FF
       shift (``paddr[4]``)
     - +2.931 ps FF function (``u_core.u_requant.wr_data[61]`` to
       ``u_act1.u_sram/wd_in[61]``), +6.734 ps FF shift (``paddr[6]``)
   * - Clock port skew at SS / clock slew at TT
     - 37.241 ps (``u_unpack.valid_seen_q``) / 35.773 ps
       (``u_core.u_gru.slot_q[0]``)
     - 27.599 ps / 46.825 ps (both ``u_unpack.map_error``)
   * - Worst signal slew (SS / FF)
     - 259.9 / 263.5 ps, 0 pins over
     - 293.3 (``_094118_/A2``) / 295.3 ps (``_094060_/A``), 0 pins over
   * - Power at TT / static IR drop
     - 42.996 mW / 0.932% (6.53 mV, VSS)
     - 40.476 mW / 0.817% (5.72 mV, VDD)
   * - Power at TT by group (sign-off): macros, clock, sequential,
       combinational, leakage
     - 20.05, 5.65, -, -, 1.43 mW
     - 20.04, 3.31, 6.50, 10.62, 1.39 mW; 2,385 nJ over the 58,931 ns
       window (1.0: 2,534 nJ)
   * - Standard cells over the frames (``make idle-ratio``)
     - 22.6620 mW
     - 20.1588 mW, 11.05% lower (target: at least 10%, at most 20.39 mW)
   * - Idle ratio
     - 4.51% (1.0229 mW idle)
     - 2.63% (0.5297 mW idle)
   * - Cells synthesised / placed / cell area
     - 62,486 / 66,968 / 8,754.7 um2
     - 62,486 / 65,291 / 8,487.9 um2
   * - Wire / vias
     - 651,218 um / 722,508
     - 644,208 um / 713,760
   * - DRC, routing, LVS, gatesim, equiv, rtl, coverage, mutants
     - pass; 99.39% lines, 98.99% branches; 28 of 30, 19 of 20
     - the same
   * - SLVT share / gated flops
     - 7.7% (5,188 of 66,968) / 99.83% (6,602 of 6,613)
     - 3.0% (1,987 of 65,291) / 99.83% (6,602 of 6,613)
   * - Slice placement
     - 1,536 registers, 0.000 um, 0 missing
     - 1,536 registers, 0.000 um, 0 missing
   * - Clock report, ``clk`` at SS (FF)
     - mean 286.3, skew 124.5 ps (191.8, 81.5); port register +37.2 ps
     - mean 257.7, skew 139.2 ps (160.9, 89.0); port register +27.6 ps
   * - Clock wire layers
     - 13.3 mm: M2 30.7%, M3 26.6%, M4 30.0%, M5 12.1%, M6 0.6%
     - 14.6 mm: M2 30.5%, M3 23.0%, M4 33.0%, M5 12.7%, M6 0.6%, M7 0.2%
   * - Liberty against the flat block
     - 2.35 ps SS (``map_tlast`` hold), 1.60 ps FF
     - 1.45 ps SS (``psel``, APB setup), 1.01 ps FF
   * - Array logic inside its region
     - 86.4% of cells (20,817 of 24,088), 88.6% of area
     - 86.5% of cells (20,879 of 24,137), 88.7% of area (2,674.5 of
       3,016.7 um2)
   * - Scan, four-state reset, floorplan checks
     - pass (8 chains; XCHECK PASS; utilisation 52.7%, aspect 1.999)
     - pass (8 chains; XCHECK PASS; utilisation 52.7%, aspect 1.999)

Release bars
------------

With nothing open (``signoff/pending`` empty), the release run was
followed in the same clone, on the same database, by::

   signoff run signoff/balclutha_npu.toml -D variant=base --release --out build/signoff/release

from 09:18:12 to 09:39:08 UTC (exit 0), beside the own checks, whose last
line is::

   SIGNOFF PASS balclutha_npu: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` the ``record`` check compares the figures with the
``runs/signoff.csv`` that the release run had just written, and passed, 22
of 22 items.

What the release does not show
------------------------------

- The release run and variant powerh ran on one machine at the same thread
  count; the flow was not run on another host or another version of the
  tools. Detailed routing took 1 h 10 min here against 50 min for powerh,
  with the same passes and counts.
- The weak points listed in the README stand: four delay-chain segments
  3.2 to 7.4 ps early, three gates' 66.8 ps clock slew estimate at the tree
  stage, less signal slew margin after the leakage recovery (295.3 ps at FF
  against a limit of 320 ps), and CI over its 20-minute aim.
- ``rtl`` (final netlist against the RTL) rests 2 of 21,918 compare points
  on 20,000 random cycles, as in release 1.0.

Runs toward release 1.1
=======================

Release 1.1 is the flow of ``flow/config.mk`` from commit ``008ac86`` on
(the release 1.0 flow with the tree, scan order and ECO changes of
``runs/power.rst``, each scan chain's ends on port registers, and the tree
builder's delay chains rebuilt from small buffers as in variant powerh).
Runs 1 to 3 below ran the flow of ``7078643``, without the delay chains.
Before the release run above, no single ``make signoff`` from a clean
checkout of the final flow had run through. The runs before it, on
2026-12-27 and 2026-12-28, each at ``NUM_CORES=14``:

.. list-table::
   :header-rows: 1

   * - Run
     - How
     - Outcome
   * - 1
     - ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh
       clone of ``940fceb`` (the default flow switched to variant powerg's
       settings), ``build/`` a link to an empty folder, from 17:50:11 UTC
     - synthesis, floorplan, placement, tree stage, global and detailed
       route ran through (route done at 20:07); the ECO stage stopped at
       20:21 in its leakage recovery with STA-2204 (a hold path's clock
       port named every cell on its net); fixed in ``5f8180c``
   * - 2
     - ``make signoff`` again in the same clone at ``5f8180c``, from
       20:44:56: make found every stage up to the route unchanged and ran
       the ECO, the finishing steps, the views, the sign-off command and
       the own checks
     - SIGNOFF FAIL, 27 passed; failed ``slack`` (hold -0.95 ps at FF,
       ``u_pack.word_index_q[0]`` to ``u_gru.u_sram/addr_in[0]``) and
       ``rebuilt`` (committed views are release 1.0's); the recovery had
       taken two repair buffers on the clock net of u_gru's SRAM gate back
       to LVT (``max_length14343``, ``wire14341``), which clocked that SRAM
       later; fixed in ``7078643``
   * - 3
     - a second clone at ``7078643``, its ``build/`` holding run 1's
       results up to the route and their stage stamps (copied), then
       ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from 21:24:24:
       the ECO onwards
     - 28 sign-off checks passed and ``rebuilt`` failed (the committed
       Liberty models were release 1.0's); after ``make update-views``,
       ``signoff run ... --only rebuilt --out build/signoff/rebuilt``
       passed 3 of 3 (``runs/signoff_flow11_run3.txt``); the ECO's
       extraction read +9.9 ps setup and +2.4 ps hold, 739 clock network
       cells left out of the recovery, 2,904 cells back to LVT
   * - powerh
     - variant powerh (``4d35189``) in the main checkout, its ``build/``
       holding run 1's results up to placement (copied), ``make route
       FLOW_VARIANT=powerh NUM_CORES=14`` from 01:12:38 on 2026-12-28, then
       ``make signoff FLOW_VARIANT=powerh NUM_CORES=14`` from 02:53:23 to
       04:12:58
     - 29 sign-off checks passed and ``rebuilt`` failed on run 3's
       committed Liberty models, and passed 3 of 3 with powerh's
       (``runs/signoff_powerh.txt``); standard cells 20.159 mW over the
       frames (``runs/power.rst``); its slice check failed for want of a
       placement output that had not been copied, and passed once it was

Run 1 and run 2 thus made the clean-checkout database up to the detailed
route, and the stages after it ran at later commits, so none of the three
is the one clean-checkout run that the release needs; powerh reused run 1's
placement and is a variant run, not a release run either.

The default flow with powerh's settings was then run in a fresh clone of
``169630d`` (``build/`` a link to an empty folder, run 1's results up to
placement and their stage stamps copied, which make accepted as unchanged):
``make cts NUM_CORES=14`` from 04:21 to 04:36 UTC on 2026-12-28 and ``make
route NUM_CORES=14`` from 04:36, stopped in the detailed route at 05:14.
Every delay-chain, chain-trim, SRAM-clock, scan-end and repair ``final``
line of its tree stage, and every repair, useful-skew and buffer line of
its global route (36 min 42 s), equal powerh's; the detailed route and
later stages of the default flow have not run.

Stages of run 1 (times UTC, from its log):

- Synthesis to placement: 17:50 to 18:37 (the placement equal to release
  1.0's: the tree stage found the same 328 functional port registers, mean
  311.1 ps on ``clk``, as variant powerg on release 1.0's placement).
- Tree stage: 952 hold buffers; every chain's ends as in variant powerg.
- Global route: -5.6 ps after repair at
  ``u_core.u_requant.partial_high_q[40]``, 149 hold buffers: every
  useful-skew and repair ``final`` line as variant powerg's at 8 threads.
- Detailed route (14 threads): to 20:07.
- ECO, first swap step: extracted -25.8 ps setup, hold -2.2 ps; 82 cells
  swapped in its first round (setup passes to SLVT, 8 cells on hold paths
  to LVT, 3 SRAM gates to SLVT), then +9.6 ps and +2.4 ps, and no buffered
  step needed.

Figures of run 2's sign-off (``build/flow/signoff_base.log`` of its clone),
beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 2
   * - Setup SS / TT / FF, function
     - +10.651 / +179.71 / +238.60 ps
     - +9.865 / +145.59 / +217.84 ps
   * - Hold FF, function / shift
     - +0.276 / +6.5 ps
     - -0.947 (fails) / +8.2 ps
   * - Clock port skew / clock slew
     - 37.2 ps / 35.8 ps
     - 33.1 ps / 48.1 ps (``clocks`` passes, 16 of 16)
   * - Power at TT
     - 42.996 mW
     - 40.741 mW
   * - Cell area / cells
     - 8,754.7 um2 / 66,968
     - 8,522.5 um2 / 65,482
   * - SLVT share / gated flops
     - 7.7% / 99.83%
     - 3.3% (2,142) / 99.83%
