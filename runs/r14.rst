Frame start layout, run r14
===========================

Run r14 lays out the design with the frame start taken at the edge that keeps
the map (commit ``6d6303f``). It is the first layout after release 1.1 and
uses release 1.1's flow unchanged. The same commit lets the ``shift`` mode time
``scan_en`` and ``scan_mode``, and makes the clock report fail on any tree pin
over the clock transition limit in every flow.

Cause and fix
-------------

The frame was locked, and STATUS.BUSY rose, at the edge that accepts the
384th map beat (edge ``a``). ``u_unpack`` then raised ``frame_start`` at
``a + 1`` only when ``access_busy`` was low, and that term was high for any
access in the register pipeline, refused or not. It sampled CLEAR_STATE,
the previous-map flag and the hidden-state flag at that later decision, and
``u_regs`` cleared the clear on ``frame_start``. So a STATUS read near the
frame start moved the last result beat by up to three cycles, STATUS read
0x1 or 0x5 where 0x3 was due, and a clear written while BUSY already read one
was taken by the running frame.

``u_unpack`` now takes the clear (one performed at edge ``a`` included), the
two flags and ``map_seen`` at edge ``a``, and ``u_regs`` clears CLEAR_STATE and
HIDDEN_VALID there. The frame start waits only for a weight-window access in
flight (``window_busy``, the weight chip enable or a read pending). The
``u_regs`` clock gate opens for edge ``a`` on ``take_ready``, a term of flops
alone, so no port path reaches a gate enable.

Tests:

* The locked bench's ``lock_start`` failed on the design before the mend
  (``STATUS read (BUSY 1) near the frame start delays the frame start by 3
  cycles``) and passes after it, 16 of 16 bench runs.
* The frame start bench (``make frame-start``) places seven access kinds at
  each edge from ``a - 1`` to ``a + 3`` at eight and six columns, and checks the
  clear and STATUS at the frame start. It passes 58 of 58 checks at eight
  columns and 36 of 36 at six, and failed 32 and 20 on the design before the
  mend. A window read delays the frame by 1 cycle at ``a - 1`` and 2 at ``a``.
* The mend let the mutant ``start_pending | frame_start`` stuck at 0 in the
  frame lock survive ``lock_start``. The frame start bench, run by the sign-off
  command as an extra bench, catches it, and the mutant run is back at 28 of
  30 and 19 of 20.

Test inputs in the shift mode
-----------------------------

Both sign-off modes used to hold ``scan_en`` and ``scan_mode`` by case
analysis, so no sign-off path started at them. ``shift.sdc`` now leaves both
free. The sign-off configuration gained their shift-mode budget and an entry
for the reset synchronisers, whose capture paths the free enable exposes in
shift. The first sign-off run of r14 (configuration of ``6d6303f``) failed on
exactly these two and on the views not yet committed::

   FAIL  crossings    8 of 9 items passed
        fail unlisted/shift: 3 crossings with no [[crossing]] entry: presetn (asynchronous) to u_reset_pclk.stage1_q (pclk), ...
   FAIL  sdc          20 of 21 items passed
        fail input_delay/shift: scan_en, scan_mode: no [[timing.port]] gives input_ns ...

The paths from the test inputs, read in an own OpenSTA session on the
database with sign-off's extracted parasitics and its shift-mode constraints
as written (``effective.sdc``), two decimals:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS (ns)
     - Hold FF (ns)
   * - ``scan_en`` to ``clk`` registers
     - +8.52
     - +0.03
   * - ``scan_en`` to ``pclk`` registers
     - +8.93
     - +0.15
   * - ``scan_mode`` to the SRAM chip enables and gate enables
     - +9.00
     - +0.02

The flow still leaves the paths into ``pclk`` registers untimed and
unrepaired; sign-off's shift mode now times them.

Run
---

Started on 2026-12-29 at 14:35:24 UTC from a fresh ``git clone`` of
``6d6303f`` with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

.. list-table:: Stages (times UTC, from the results' file times and the logs)
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis
     - 14:37:54
     - 62,981 cells
   * - Floorplan
     - 14:39:36
     - 
   * - Placement with the slice script
     - 14:50:58
     - 
   * - Clock tree
     - 15:00:08
     - 915 hold buffers (release 1.1: 852)
   * - Global route
     - 15:17:29
     - 11 extra iterations, 767.2 mm; worst setup +29.9 ps after repair,
       389 hold buffers (release 1.1: +3.8 ps, 113)
   * - Detailed route (14 threads)
     - 15:52:58 (32 min 24 s)
     - 20,953, 2,783, 2,119, 43, 8, 8 and 0 violations after passes 0 to 6
   * - ECO
     - 16:05:57
     - setup +26.4 ps, hold +3.6 ps on the extraction; one slew miss swapped
       to SLVT, no routing changed
   * - Fill, final report, GDS
     - 16:12:45
     - 
   * - Views, sign-off and own checks
     - 17:02:36
     - make exit 2: sign-off failed as above, the clock report and the
       spare list failed (below)

The spare list stopped on a ``return`` at the top level of its script on a
flow without spares; the script now exits cleanly there (``make spare-list``
on r14: "Spare cells: none placed by this flow", exit 0). With that, the
configuration entries above and the r14 views committed (``ff0c527`` and
``2facee1``), the sign-off command was run again on the same database::

   signoff run signoff/balclutha_npu.toml -D variant=base --record
   SIGNOFF PASS balclutha_npu: 29 passed; not applicable: frozen, antenna, levels, faults, record

from 18:06:23 to 18:28:05 (``runs/signoff_r14.txt``, ``runs/signoff.csv``).
The own checks were not run again after the first run; their scripts did not
change but for the spare list.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``2dfa429``)
     - r14 (``6d6303f``, sign-off with ``ff0c527``'s configuration)
   * - Setup SS / TT / FF, function
     - +11.9 / +172.3 / +237.4 ps
     - +15.7 / +161.6 / +226.7 ps
   * - Worst setup path at SS
     - ``u_regs.stage_addr_q[13]`` to ``u_regs.access_rdata[16]``
     - ``u_core.u_array.g_column[6].g_row[3].u_pe.weight_q[3]`` to
       ``product[14]``
   * - Shift setup, SS
     - +5.55 ns
     - +5.61 ns
   * - Hold FF, function and shift
     - +2.9 ps (at an SRAM input, an estimate)
     - +3.5 ps, ``u_pack.word_index_q[0]`` to ``u_core.u_gru.mult_b_q[6]/SI``
   * - Clock port skew SS / clock slew TT
     - 27.6 / 46.8 ps
     - 25.1 / 44.2 ps
   * - Tree pins over 60 ps (clock report), SS / FF
     - 80 of 8,105 / not recorded
     - 112 of 8,113, worst 142.3 ps / 76, worst 144.0 ps
   * - Clock report, ``clk`` at SS: mean insertion, skew over 21 gate groups
     - 257.7, 139.2 ps
     - 292.4, 92.6 ps
   * - Clock wire
     - 14.6 mm
     - 14.5 mm: M2 32.1%, M3 22.8%, M4 31.1%, M5 13.3%, M6 0.6%, M7 0.1%
   * - Worst signal slew SS / FF (limit 320 ps)
     - 293.3 / 295.3 ps
     - 315.2 / 296.5 ps
   * - Power at TT (sign-off; macros are an estimate)
     - 40.48 mW
     - 40.24 mW (macros 20.10, clock 3.28, leakage 1.38)
   * - Standard cells over the frames (``make idle-ratio``)
     - 20.16 mW
     - 19.97 mW
   * - Idle ratio
     - 2.63%
     - 2.34%
   * - Static IR drop (an estimate)
     - 0.82%
     - 0.92% (6.41 mV, VDD)
   * - Cells / cell area
     - 65,291 / 8,487.9 um2
     - 65,380 / 8,439.2 um2
   * - Wire / vias
     - 644 mm / 713,760
     - 652 mm / 722,994
   * - SLVT share / gated flops
     - 3.0% / 99.83%
     - 1.1% (727) / 99.83%
   * - Slice registers
     - 0.000 um
     - 0.000 um (1,536)
   * - Liberty against the flat block
     - 1.45 ps SS, 1.01 ps FF
     - 1.15 ps SS, 1.11 ps FF
   * - Coverage, mutants
     - 99.4% / 99.0%; 28 of 30, 19 of 20
     - 99.4% / 99.0%; 28 of 30, 19 of 20 (locked bench alone 27 of 30)

Clock transition
----------------

The clock report now fails on every flow. On r14 it failed in both modes at
both corners::

   [ERROR CHK-0010] FAIL 112 clock pins slew past 60.0 ps in func at slow, worst 142.3 ps at clkbuf_leaf_72_u_core.requant_clk/A
   [ERROR CHK-0010] FAIL 76 clock pins slew past 60.0 ps in func at fast, worst 144.0 ps at clkbuf_leaf_72_u_core.requant_clk/A

The default flow does not build its tree to the limit. The tree runs of flow
variant ``r12`` that did (run record Toward release 1.2 and 1.2.1) met it
only with a large hold repair, so r14 keeps release 1.1's tree step and the
miss stands in ``signoff/pending`` with its figure. ``make signoff`` fails
on it.

Not checked
-----------

* The own checks ran on the configuration of ``6d6303f``; only the sign-off
  command and the spare list were run again.
* The test-input figures above come from an own session, not from a
  sign-off report, which gives only the worst path of each mode.
* ``make power-breakdown`` was not run on r14.
